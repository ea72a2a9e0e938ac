# Kannur-CSB

Kannur-CSB is one client clock synthesizer bank of an OTN demapper. It takes the
bytes of up to 40 clients from a gapped 256-bit ingress bus, packs them into
words in SEC-DED protected elastic stores, and sends each client out again at a
smoothed rate, one turn per core cycle, with a 7-bit phase code for the client's
transmit clock. A bank of proportional-integral rate loops steers each client's
step. The block is one flat level, `kannur_csb`, in ASAP7 at 1.0625 GHz
(941 ps), with 20 register-file macros, built from RTL to GDS on
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout of kannur_csb](doc/images/kannur_csb_route.png)

The picture is the routed layout of run r22 after its ECO's cleanup, on
the RTL of 4f100d2 (322.92 x 161.46 um, signal layers M2 to M7, made by
`make final-image`): the elastic store's 15 macros in the middle, the
context and leftover macros along the south, and the empty keep-out at
the north-east corner.

## Status

**The full outline is signed off on the frozen RTL of commit 4f100d2:
SIGNOFF PASS with the release bars (run r22, release run from commit
d8caa75).** That commit changed the RTL after the earlier freeze: the
elastic store forms its write address in 10 bits, so that a client whose
store map breaks the rules can no longer overwrite a legal client's words,
and every functional assertion is held off while `scan_en` is high. The
freeze is declared again on it (below). **The reduced outline is not
signed off on it**: its global routing stands (run r22-reduced), and its
detailed routing, ECO and sign-off are in progress (run r23-reduced).

Run r22 (runs/r22_whole_run.rst) laid the full outline out on that RTL
from an empty build folder at 12 threads: global routing with no overflow
(33.02% of capacity), detailed routing to one marker at the keep-out's
edge in 5 h 0 min (peak 40.8 GB), then the ECO. The ECO is the flow's last
stage (flow/eco.tcl, flow/eco_route.tcl, flow/eco_clean.tcl,
eco/vt_eco.tcl): it repairs slew over the limits, hold and setup on the
routed database and puts a delay cell ahead of each hold endpoint that
the repair leaves, routes the changed nets, removes the wires of every net
that the router's last markers name and routes them again, and last swaps
clock buffers to other threshold voltages to hold the port registers'
clocks to the mean of all the clock's registers. On r22 it ended with no
router marker, setup +6.10 ps and hold +5.15 ps in its own view. Its
first sign-off run failed on port skew alone (60.0 ps against 47.05 ps),
which the threshold-voltage step then brought to 41.2 ps. The release
sign-off run on the result (record, section 4):
SIGNOFF PASS with the release bars, 29 checks passed (the record 18 of
18 against the figures that the first run wrote, the lock compared),
frozen, antenna, rebuilt, levels and faults not applicable; setup +6.10
ps at func SS, hold +5.54 ps at FF, port skew 41.2 ps at SS
(`u_regs.cal_client[2]`, 47.05 ps allowed), drop 2.01%, 222.0 mW.

The ECO steps of run r22 ran as they were written (`make eco`, then
`make eco-clean-now` and `make eco-vt-now`), so the ECO's stamp does not
match the committed flow: the next `make eco OUTLINE=full` or `make
signoff` runs the whole ECO again on the kept routed database, which is
expected, not seen, to give the same block at 12 threads.

Run r22-reduced took the reduced outline to global routing beside the
full outline's router: no overflow at 31.63% of capacity, setup +28.69 ps
and hold +5.05 ps. Its first detailed routing (run r22-reduced-route,
runs/r22_reduced.rst, section 2) went from 50,724 violations to 97 in 10
passes and 4 h 31 min and was stopped, with most markers at the
keep-out's south-west corner on nets that carried the clock tree's
double-spacing rule. Run r23-reduced (runs/r23_reduced.rst) routes the
same global routing with those rules taken off first: 41,438 violations
after pass 0, 183 after pass 3 and one from pass 5 on, in 43 min 33 s
(peak 33.6 GB, 12 threads). That marker was a V2 on the last M3 track
beside the keep-out's west edge, whose M2 enclosure came 13 nm from the
keep-out's obstruction. Four tries of the ECO's cleanup stage on the
routed block either put such a via back on that edge or made more
markers (record, section 3), so the reduced outline's detailed routing
now also keeps vias off that track while it runs (record, section 4).
That routing, its ECO and its sign-off are the reduced outline's open
steps.

r21-reduced had the full outline's scan chain order, and a partial
sign-off passed `[frozen]` there and failed on one slew (0.3219 ns
against 0.32 ns) and one hold miss (-0.83 ps at SS on scan_in[14]). The
reduced outline's ECO (eco/vt_eco.tcl) now also swaps the driver of each
pin over its slew limit to its faster twin and holds port registers to
the mean of all the clock's registers; whether that closes those misses
has not been seen.

The earlier sign-offs (runs r15 and r18 of the full outline, release 1.0)
and the reduced runs r17-reduced to r21-reduced are of the RTL before
4f100d2, so they no longer stand for the block; the reduced outline's
table below still holds r20-reduced's figures, marked so.

What stands against closure:

- The reduced outline on the RTL of 4f100d2: detailed routing with the
  tree's rules off and vias kept off the keep-out's west edge (about 45
  min), the ECO, `make signoff-reduced SIGNOFF_ARGS=--record`, the pin
  comparison against run r22's final layout, its views and the release
  run. Its detailed routing cannot run beside the full outline's router
  or a sign-off run here (33 to 41 GB of the machine's 47).
- No single `make signoff` of both outlines has ended from a clean
  checkout.
- The ECO router meets DRT-1231 at untouched scan-enable pins: twice in
  every ECO of run r22, at the same two pins, each time restarted with
  that net's wires removed; on the reduced outline it failed the stage
  (run r19-reduced, runs/r19_reduced.rst). It also came at the same two
  pins when the cleanup stage rerouted one net of the route-stage
  database, with no cell changed. Its cause is not known. The
  rerouted net then carried most of the router's last markers, which the
  cleanup stage removed in run r22.
- The ECO's view of port skew differs from sign-off's by a few ps either
  way, and two port registers stay between 35 and 42 ps from the mean in
  that view, since swaps higher in the tree would take a worst slack
  under its 5 ps floor (record, section 4). The worst slew at SS is
  0.3193 ns against 0.32 ns, at the scan input of
  `u_packer.g_client[11].stored[155]`, a long scan link.

**RTL freeze** is declared on the RTL of commit 4f100d2 (rtl/ and sim/
are unchanged since, as are design.json's files and clocks). From here an
RTL change needs a reason from a report, a review or a failing test. The
outline derived from the frozen netlist (`make derive-outline` on run
r22's floorplan: 18,106 um2 of cells with 27,583 scan flops, 51.01% of the
core less the keep-out) is 322.92 x 161.46 um, with a reduced-outline strip
of 8.64 um (doc/spec.rst, sections 10 and 12; doc/floorplan.rst, section
2).

The figures below come from the runs named, whose commits are in the run
table (runs/runs.csv). "r22 release" is the release sign-off run on run
r22's block after its ECO (`make signoff-now SIGNOFF_REDUCED=no
SIGNOFF_ARGS=--release`, commit d8caa75; record, section 4), on the
frozen RTL of 4f100d2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs, BENCH PASS, under 40 s | 16 of 16 items pass, 25.5 s of RTL simulation | r22 release (bench) |
| Gate-level simulation | every run on both netlists, three random starts and all ones | 24 of 24 | r22 release (gatesim) |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 19 of 20; survivors listed below | r22 release (mutants) |
| Coverage | 90% of lines and branches | 100% of lines, 99.27% of branches | r22 release (coverage) |
| Turns per 1000 cycles | at least 1000 | 1000 | r22 release, bench |
| Egress bytes per 1000 cycles | at least 23,530, with all 40 slots in use at the line rate of 23.53 bytes a cycle | 23,559 | r22 release, bench |
| Slot-to-egress latency | at most 9 cycles | 8 | r22 release, bench; `make check-latency` passes |
| Cells | about 98,000 planned from synthesis at 2 lanes (the first estimate, 50,000, left out the 40-way selects around the per-client state), at most 150,000 | 90,627 with buffers and ties aside (98,412 from synthesis, 2 lanes; 109,951 placed) | r22 release, size |
| Die area | at most 52,140 um2 (goal) | 52,138.7 um2 | r22 release, goals |
| Utilization at the floorplan | 51% of the core less the keep-out | 51.01% (`make derive-outline`) | r22 |
| Global routing | no overflow | none, 33.02% of capacity, M7 at 3.08% | r22 |
| Detailed routing | no violation, within about 4 hours and 40 GB | 1 after 63 passes, 5 h 0 min, peak 40.8 GB on 12 threads; 0 after the ECO's router and its cleanup stage | r22, record sections 3 and 4 |
| Routing, DRC and LVS | clean | clean (79,009 markers in the 17 rules that stock blocks break too are not judged; DRC on 113 of 561 windows) | r22 release, routing, drc, lvs |
| Setup, signed off | met in both modes at SS, TT and FF | +6.10 ps at func SS, +256.9 ps at TT, +302.8 ps at FF; shift +624.0 ps at SS | r22 release, slack |
| Hold, signed off | met in both modes at SS, TT and FF | +5.54 ps at FF, +13.2 ps at TT, +18.1 ps at SS | r22 release, slack |
| Slew | at most 0.32 ns | 0.3193 ns worst (SS, scan input of `u_packer.g_client[11].stored[155]`), no pin over | r22 release, electrical |
| Port buffers | every digital port | passed | r22 release, electrical |
| Power | measured on the workload | 222.0 mW at TT (177.2 mW in the macros) | r22 release, power |
| Static IR drop | at most 3% a rail | VDD 2.01%, VSS 1.66% | r22 release, ir |
| Clock tree | signoff | 518 ps latency at SS, 136 ps skew, port skew 41.2 ps (47.05 ps allowed); passed | r22 release, clocks |
| Equivalence, structure, crossings, constraints | signoff | passed | r22 release |
| Scan shift | every chain shifts | 16 of 16 chains on the final netlist, bad case rejected | r22 release, `make scan-shift` |
| Four-state reset | no unknown control output | passed, bad case rejected | r22 release, `make ci-fourstate` |

The reduced outline against the same targets, from the sign-off run of run
r20-reduced (`make signoff-reduced SIGNOFF_ARGS=--record` at commit
55a9269, on r19-reduced's route after the threshold-voltage ECO; record,
section 5):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | at most 49,349 um2 (goal of the reduced outline) | 49,348.6 um2 | r20-reduced, goals |
| Utilization at the floorplan | 51% scaled to the reduced free area, 54.3% +-1.5 | 54.1% | r20-reduced, `make check-final` |
| Detailed routing | no violation | 0 after 16 passes, 4 h 13 min, peak 39.8 GB on 12 threads; the ECO changes no wire | r19-reduced |
| Routing, DRC and LVS | clean | clean | r20-reduced, routing, drc, lvs |
| Setup, signed off | met in both modes at SS, TT and FF | +5.16 ps at func SS, +245.9 ps at TT, +296.1 ps at FF; shift +624.9 ps at SS | r20-reduced, slack |
| Hold, signed off | met in both modes at SS, TT and FF | +2.90 ps at FF, +11.8 ps at TT, +22.5 ps at SS | r20-reduced, slack |
| Slew, port buffers | as the full outline | passed | r20-reduced, electrical |
| Power | measured on the workload | 221.3 mW at TT | r20-reduced, power |
| Static IR drop | at most 3% a rail | 2.42% | r20-reduced, ir |
| Clock tree | signoff | 504 ps latency at SS, 94 ps skew, port skew 41.2 ps (47.05 ps allowed); passed | r20-reduced, clocks |
| Equivalence, rtl | signoff | passed (scan_en at 0) | r20-reduced |
| Frozen design | only sizes and buffers differ; ports and pin order kept | ports and pin order passed; logic failed on the scan chain order (then pending; 0 changes on the tree-stage layouts of r21-reduced, which keeps the full outline's order) | r20-reduced, frozen; r21-reduced |
| Pins against the full outline | west, north and east identical, south in order and raised by the strip | PINS PASS | r20-reduced, `make pin-compare` |
| Latency, scan shift, four-state | as the full outline | latency 8 cycles (limit 9); scan shift through all 16 chains of the final netlist, both bad cases rejected; four-state passed, bad case rejected | r20-reduced |

Closed:
- Specification, interface and review table (doc/), with every case of both
  reviews answered there, DR-16 now with its test.
- Full-size RTL with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst), pipelined for 941 ps in two rounds (runs r04 to r07),
  mended at 4f100d2 (store write address, assertion guards) and frozen
  there.
- Self-checking bench and reference model, mutants and coverage on the
  frozen RTL as above; coverage is in CI.
- Outline derived from the frozen netlist's floorplan, full and reduced.
- Power grid: clean on the floorplan alone in two draws of DRC windows and
  in r15's routed block, reviewed (DR-17 to DR-25), with sparse rail vias
  that keep the router's memory under 40 GB and M7 straps at 8.64 um that
  bring the drop to 2.00% (r15).
- Synthesis at 3 and 6 lanes for DR-9 (105,693 and 131,533 cells).
- Pin comparison of the two outlines with its bad cases, the reduced
  outline's ECO footprint and sign-off configuration, and the hand-off
  views' flow and checks, the abstract's keep-out and supply pins with
  their bad cases in CI.
- Routability: routability-driven placement with the keep-out's obstructions
  lifted, one site of padding and the pin-layer reserve
  (runs/r13a_routability.rst); detailed routing converges to no violation
  in 2 h 55 min at 38.4 GB on 12 threads (r15).
- The full outline on the frozen RTL of 4f100d2: laid out, signed off and
  released (run r22, release 2.0): setup +6.10 ps, hold +5.54 ps, slew
  0.3193 ns, port skew 41.2 ps, routing, DRC and LVS clean, with the ECO
  as the last stage (repair, routing, cleanup of the router's markers,
  threshold-voltage step) and every scan input buffered.
- Flow from a clean checkout to GDS, with stage stamps by content.

Open (signoff/pending holds no row; these are the project's own):
- Layout and sign-off of the reduced outline on the RTL of 4f100d2, as
  listed under Status (run r23-reduced).
- One whole `make signoff` of both outlines from a clean checkout; the
  full outline's part passed in run r18, on the RTL before 4f100d2, and
  run r22's ECO ran partly by hand.
- The ECO router's DRT-1231 at pins of untouched scan flops: one restart
  on the full outline (r15, r18), two in every ECO of run r22, and a
  failed stage on the reduced outline (r19-reduced), whose ECO routes
  nothing. Since commit
  ac6e26a the router runs without the tree's non-default rules, and r18's
  ECO routed clean in 17 min 34 s (r15: 2,957 markers left after 64
  passes, 2,939 of them at those rules). Its cause is not known, and the
  access points that the router computes are not it (runs/r19_reduced.rst,
  sections 3 and 4).
- The setup repair's closing swap to faster threshold voltages: the
  reduced outline's global routing leaves it out (-15.1 ps with it, +0.96
  ps without), the full outline's keeps it (+17.3 ps before it, +34.2 ps
  after, run r18), and why it acts so was not traced.
- The register block was not restructured: r12's worst bins hold the
  calendar decode of `client_active`, with the register file's read select
  third (runs/r13a_routability.rst, section 2), and the RTL stays frozen.
- Two mutant survivors cannot be caught by legal stimulus: a same-edge read
  and write of one leftover address, which is always forwarded (survivor 5
  of the r22 checks, the leftover file's write clock inverted), and a reset
  held for fewer than 4 of its 8 cycles (survivor 96, the phase bank's
  `valid_late` left out of the core reset). The checks added for the three
  others have limits: the base-bit check of client 0 relies on a segment
  that the run never writes, whose contents differ from any written word;
  the sweep of SEC-DED columns puts one error in each quarter of a word and
  does not pair double errors with every column.
- The broken-map test (in the regreset run) checks client 0's bytes with
  the model off, so its phase codes and the counts are not checked in that
  part. A client with a broken map still reads wrapped addresses, other
  clients' words among them (its data is undefined by the specification).
  The shift test (in the corereset run) holds the register write data at
  0xFFFF0200 so that the open clock gates give every client the same map;
  with random data it failed the RTL before the mend at 1 seed of 16. Its
  assertions are held off between the shift and the resets, which the
  RTL simulation does not need (it passed 16 seeds without the hold-off).
- Two branches are not covered: the saturation of the sent count and of the GMP
  error, which need over 30,000 cycles without a GMP transfer.
- The DR-16 test's bad case (tests/cases/scan_bad) loads 49 scan flops of the
  register port so that the shift leaves a write of 0x5ca9 to GAIN_GP pending,
  and releases both resets as the shift ends. The core serves the write after
  its reset, and the read-back of all 1,024 addresses finds it. The bench
  cannot tell a reset of 2 to 7 clk_reg cycles from one of 8, since 2 already
  clear that request (1 does not), and it releases the resets at one phase of
  the two clocks only. A stale read, or a stale write that leaves every
  register at its reset value (to RESTART, FLUSH, an unused address, or of a
  reset value), goes unseen. The bench runs the clocks at their functional
  periods after the shift, since with both at 100 MHz the same case passed
  even with no reset cycles. At those clocks the command registers reload from
  the idle bus before the core takes the stale request.
- The bench's register-port checks start at the fifth clk_reg edge of a register
  reset (they started at the third), which gatesim from random starts needed;
  the reset's effect in the third and fourth cycle is no longer checked.

## Reduced outline

The reduced outline gives up a strip of 8.64 um along the south edge
(322.92 x 152.82 um, 54.1% at the floorplan). It is an ECO on the frozen
netlist: `OUTLINE=reduced` runs the same flow with the footprint of
eco/reduced_footprint.tcl, which copies every west, north and east pin from
the full outline's floorplan and raises every south pin by the strip, and
signoff/kannur_csb_reduced.toml signs it off with the same limits, a
`[frozen]` table (logic, ports and pin order against the full outline's final
layout) and its own die-area goal. `make signoff` goes on to the reduced
outline and the pin comparison once the full outline's parts have run.

The pin comparison (`make pin-compare`, scripts/compare_pins.tcl) checks
name, layer, place and size of every west, north and east pin and the order
and shift of the south pins. On the two floorplans it gives
`PINS PASS: 745 pins, 322 west, 114 north and 295 east identical, 14 south
raised by 8.640 um in order`, and it rejects each of its bad cases in
tests/cases/pins_bad (runs/pin_compare_excerpt.txt). Run r17-reduced
placed the reduced outline from an empty build folder at commit a18f415;
its global routing had no overflow (1,381,827 um, 33.5% of capacity), but
setup ended at -15.1 ps with 739 endpoints under the 35 ps margin, and its
detailed routing took 13 passes and 4 h 28 min to 5 violations, kept one M4
short through pass 20 (5 h 19 min) and was stopped (record, section 4).
The setup repair's passes had reached +0.96 ps there; its closing swap of
370 cells to faster threshold voltages took it down. The reduced outline's
global routing therefore runs its own hook (eco/reduced_global_route.tcl),
which leaves that swap out: run r18-reduced, global routing again on
r17-reduced's tree at commit 088248a, ended at +0.96 ps with 86 endpoints
under the margin and hold +5.03 ps (runs/r18_reduced.rst). Run
r19-reduced routed that database to no violation in 16 passes and 4 h 13
min, and its ECO failed in the router (runs/r19_reduced.rst). The
reduced outline's ECO is therefore its own (selected by the Makefile for
`OUTLINE=reduced`). On a copy of the routed database, the cleanup stage
(flow/eco_clean.tcl) first reads the detailed router's last report and,
where it holds markers, routes the nets that they name again, as in the
full outline's ECO, with a temporary via guard along the edge of an
obstruction that a marker lies against; with none it changes nothing.
The reduced outline's detailed routing stops after 10 passes
(`ROUTE_PASSES` in the Makefile), takes the clock tree's non-default
rules off before it starts (eco/reduced_detail_route.tcl) and keeps vias
off the track beside the keep-out's west edge while it runs
(runs/r22_reduced.rst and runs/r23_reduced.rst give the runs behind
each). Then eco/vt_eco.tcl, on
parasitics extracted from that result, swaps cells to their twins of
another threshold voltage, whose size and pin shapes it compares first, so
the wires, fill and supply connections stand. It first
brings each port register whose clock lies more than 35 ps from its
clock's mean back toward it by its leaf and branch buffers (r20-reduced
named the one register that its first sign-off found; the script now
finds them, since commit 27959ff), then closes setup and hold endpoint
by endpoint under a 5 ps margin. On
r19-reduced's block it took setup from -13.52 to +5.16 ps and hold from
-5.56 to +1.06 ps in its own view, with 58 swaps in 14 min for the whole
stage (runs/r20_reduced.rst). Its `[frozen]` check starts from the full
outline's routed layout in the same build folder; `SIGNOFF_REDUCED_START`
and `SIGNOFF_REDUCED_LAYOUT` name another folder and stage. Equivalence
(equiv and rtl) passes on the reduced outline's final netlist, as on the
full one; in r20-reduced `[frozen]` passed ports and pin order and failed
logic, as given under Status.

The scan chains of the reduced outline keep the full outline's order:
`make` writes each chain of the full outline's tree-stage layout, from
scan input to scan output, to scan_order.txt (eco/scan_order.tcl), and the
reduced outline's pre-placement hook (eco/reduced_pre_global_place.tcl)
stitches them link for link before global placement, so that the placer
sees every link; its tree stage leaves them as they are. Stitched after
placement instead, as the full outline's chains are, the links ran
between flops that the reduced placement had put apart, and global routing
needed 39.25% of capacity (run r21-reduced, section 2).

![Routed layout of the reduced outline](doc/images/kannur_csb_reduced_route.png)

The reduced outline's routed layout of run r21-reduced after its ECO
(322.92 x 152.82 um, signal layers M2 to M7, `make final-image
OUTLINE=reduced`), with the full outline's scan chain order; not signed
off.

## Hand-off views

`make views` (with `OUTLINE=full` or `reduced`) writes the top's views of a
routed revision into build/views/ from its ECO variant (`VIEWS_RESULTS`
names another results folder): the GDS, a LEF abstract, Liberty models at
SS and FF (each written in a session with one corner loaded, from
flow/kannur_csb.views.sdc, which has no driving cell), the netlist, SPEF for
each corner (the kit has one set of extraction rules, so both come from one
extraction) and the SDC of each mode; `make check-views` reads them back and
rejects a bad abstract. They were built and checked on r15's block after its ECO (`make views
VIEWS_RESULTS=` its full_eco results, in the clone of run r15, 4 min 37 s):
every check passes (745 ports in the netlist, the abstract, both Liberty
models, both SPEF files with 108,031 nets and both SDC files, the GDS read to
its end), and the copy without scan_en is rejected on that pin alone.
`make views` on r18's results passed the same checks, and `make views
OUTLINE=reduced` on run r20-reduced's final database passed them too
(107,442 nets in each SPEF; the abstract 322.92 x 152.82 um with its
origin 8.64 um above the frame's, `FOREIGN kannur_csb 0.000 -8.640`).
On run r22's final database after its ECO (the frozen RTL of 4f100d2),
`make views` passed every check as well (VIEWS PASS; the copy without
scan_en rejected on that pin alone). doc/integration.rst is the top-level
owner's datasheet; its full-outline figures come from r22's views, final
database and release sign-off report, the tables of views from
scripts/integration_tables.py, and its reduced-outline figures are still
r20-reduced's, on the RTL before 4f100d2.

## Release

Release 2.0 of the full outline, on the frozen RTL of 4f100d2: `make
signoff-now SIGNOFF_REDUCED=no SIGNOFF_ARGS=--release` on run r22's block
after its ECO, from commit d8caa75, gave SIGNOFF PASS with the release
bars (29 checks passed; the record 18 of 18, against runs/signoff.csv as
written by the first sign-off run of the same block before the
threshold-voltage step; the lock compared; setup +6.10 ps at func SS,
hold +5.54 ps at FF, drop 2.01%; 50 min; record of run r22, section 4),
and the same make's own checks passed (latency 8 cycles, floorplan, scan
shift through all 16 chains of the final netlist with the cut-link case
rejected, four-state with its negative case): "make signoff: every part
passed; the reduced outline and the pin comparison were left out". The
figures of this README's first table are from that run.

The release runs below are of the RTL before 4f100d2, so they describe an
earlier netlist.

Release 1.0 of the full outline: `signoff run signoff/kannur_csb.toml
--release` on run r15's block after its ECO gave SIGNOFF PASS (runs r15
and r15b in the run table; clone at f55e564 with the ECO script of
be77e21; the figures of this README; record, section 6). Run r18's block,
from one `make signoff` in a clean clone at 82ed56f, passed the same
release run, made from commit 0d44aba, whose flow and configuration give
that block unchanged: `signoff run signoff/kannur_csb.toml --release` gave
SIGNOFF PASS (29 checks passed, the rest not applicable; release bars
applied; setup +5.25 ps at func SS, hold +2.8 ps at FF, drop 2.00%; 49
min; runs/r18_whole_run.rst, section 7).

Release 1.0 of the reduced outline is not signed off. After three attempts
with the full outline's ECO (run r19-reduced at b53d8e2, a15eda8 and
8de465c, whose router stopped at untouched scan pins or left 527
violations) and a fourth, the threshold-voltage ECO of run r20-reduced,
its best routed database is r20-reduced's final layout
(build/flow/results/asap7/kannur_csb/reduced_eco). `signoff run
signoff/kannur_csb_reduced.toml --release` on it, from commit f0898d5 (its
sign-off figures recorded there), gave SIGNOFF FAIL in 52 min: 29 checks
passed, the record 18 of 18 and the lock compared, and frozen failed on
its logic item alone, since the release bars allow nothing open
(runs/r20_reduced.rst, section 7). That item's cause, the chain order, is
removed in the flow since commit 27959ff (run r21-reduced), and the items
listed under Open above stay open. Its pins match the full outline's final
layout (PINS PASS) and its views pass their checks.

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 10 minutes 23 seconds from a clean clone of commit b3c7355, with
an empty HOME and no other environment but PATH, alone on the machine;
its lock check had nothing to compare there, since no locked copy lay
beside that clone. It runs
`signoff run signoff/kannur_csb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation with its negative case, the latency check's bad
case, synthesis and global placement with the constraint, supply and floorplan
checks (and the floorplan check's bad case), the pin comparison's bad cases,
the abstract check's bad cases, and `signoff run --early` on the placed
database.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis to detailed placement in build/flow |
| `make cts`, `make route`, `make final`, `make gds` | later stages |
| `make signoff` | the flow through its ECO, the whole sign-off run and the project's own checks, then the reduced outline and the pin comparison |
| `make endpoints` | failing endpoints by unit at the slow corner |
| `make scan-shift` | scan shift simulation of a layout, with its two bad cases |
| `make place-image`, `make final-image` | pictures of the placed and routed layout |
| `make drc-map` | detailed-routing violations by type, layer and place |
| `make eco` | the flow's last stage: slew, hold and setup ECO on the routed database, its routing, the cleanup of the router's last markers and the threshold-voltage step, in a variant of its own that sign-off reads; with `OUTLINE=reduced`, the cleanup of the detailed router's last markers and threshold-voltage swaps (eco/vt_eco.tcl) |
| `make eco-now`, `make eco-repair` | the ECO on the results as they stand, without stamps; its repair alone, which routes and keeps nothing |
| `make eco-clean-now`, `make eco-vt-now` | the ECO's last steps on its routed result as it stands, from the cleanup or from the threshold-voltage step on, without stamps |
| `make signoff-now` | the sign-off run and the project's own checks on the results as they stand, without the flow's stamps |
| `make synth-units` | cell counts by unit |
| `make derive-outline` | full and reduced outlines from the floorplan's area |
| `make views` | the top's views of the routed block in build/views/, with `make check-views` |
| `make check-views-bad` | the abstract check's bad cases, which need no layout: obstructions in the keep-out, a supply strap covered, a shape it cannot read, no abstract |
| `make grid-drc` | the floorplan's grid, macros and taps alone through the sign-off DRC |
| `make ir-estimate` | the flow's own drop estimate of a layout's grid, or of a variant grid built on it (`IR_GRID`), to compare grids; not a sign-off figure |
| `make pin-compare`, `make pin-compare-bad` | pins of the two outlines compared, and the comparison's bad cases |
| `make signoff-reduced` | the reduced outline's flow, sign-off run and own checks |

Each stage is redone only when the content of its inputs changes, and reads
config.mk only up to its own section. `build/` may be a link to a scratch folder.

## Files

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of kannur_csb, one module per file |
| sim/ | models of the two register-file macros |
| model/ | reference model used by the bench |
| tb/ | self-checking top-level testbench |
| tests/ | four-state and scan shift benches, bad cases of the checks |
| flow/ | ORFS configuration, constraints and hooks |
| scripts/ | floorplan, latency, four-state and scan shift scripts |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review table, floorplan data |
| eco/ | the reduced outline's scripts: its footprint, its global-routing hook and its threshold-voltage ECO |
| runs/ | run table and run records |
