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
freeze is declared again on it (below). **The reduced outline is signed
off on the same RTL: SIGNOFF PASS in its record run (run r23-reduced,
`make signoff-reduced SIGNOFF_ARGS=--record` with the flow of commit
57e384e), with its pins matching the full outline's final layout and its
views checked; its release run passed the release bars too (release 2.0
of the reduced outline, under Release).**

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
and hold +5.05 ps. Run r23-reduced (runs/r23_reduced.rst) routed it with
the clock tree's non-default rules taken off first and vias kept off the
track beside the keep-out's west edge while the router ran: 41,419
violations after pass 0 and none after pass 8, in 37 min 13 s (peak 33.7
GB, 12 threads). Its ECO found no router marker to clean and swapped 36
cells to other threshold voltages (setup +14.70 ps, hold +4.61 ps in its
own view). The sign-off run on the result gave SIGNOFF PASS: 29 checks
passed (antenna, rebuilt, levels, faults and record not applicable, the
record writing the reduced rows of runs/signoff.csv); setup +14.70 ps at
func SS, hold +5.06 ps at FF, port skew 31.2 ps, slew 0.3008 ns, drop
2.41%, 221.2 mW, `[frozen]` 0 changes in logic, ports and pin order
against run r22's final layout. `make pin-compare` on the two final
layouts gave PINS PASS, and `make views OUTLINE=reduced` passed every
check of the views.

The earlier sign-offs (runs r15 and r18 of the full outline, release 1.0,
and run r20-reduced) and the reduced runs r17-reduced to r21-reduced are
of the RTL before 4f100d2, so they no longer stand for the block.

What stands against closure:

- No single `make signoff` of both outlines has ended from a clean
  checkout, and the full outline's ECO stamp does not match the committed
  flow (above).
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
r23-reduced (`make signoff-reduced SIGNOFF_ARGS=--record` with the flow of
commit 57e384e, on its route after the threshold-voltage ECO; record, section 6):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | at most 49,349 um2 (goal of the reduced outline) | 49,348.6 um2 | r23-reduced, goals |
| Utilization at the floorplan | 51% scaled to the reduced free area, 54.3% +-1.5 | 54.3% | r23-reduced, `make check-final` |
| Global routing | no overflow | none, 31.63% of capacity | r22-reduced |
| Detailed routing | no violation | 0 after 9 passes, 38 min 39 s, peak 33.7 GB on 12 threads; the ECO changes no wire | r23-reduced, record section 4 |
| Routing, DRC and LVS | clean | clean (77,769 markers in the rules that stock blocks break too are not judged) | r23-reduced, routing, drc, lvs |
| Setup, signed off | met in both modes at SS, TT and FF | +14.70 ps at func SS, +235.7 ps at TT, +283.0 ps at FF; shift +639.8 ps at SS | r23-reduced, slack |
| Hold, signed off | met in both modes at SS, TT and FF | +5.06 ps at FF, +11.8 ps at TT, +16.1 ps at SS | r23-reduced, slack |
| Slew | at most 0.32 ns | 0.3008 ns worst (SS), no pin over | r23-reduced, electrical |
| Port buffers | every digital port | passed | r23-reduced, electrical |
| Power | measured on the workload | 221.2 mW at TT (177.2 mW in the macros) | r23-reduced, power |
| Static IR drop | at most 3% a rail | VDD 2.41%, VSS 1.83% | r23-reduced, ir |
| Clock tree | signoff | 520 ps latency at SS, 72 ps skew, port skew 31.2 ps (47.05 ps allowed); passed | r23-reduced, clocks |
| Equivalence, rtl, gate-level simulation | signoff | passed; gatesim 24 of 24 | r23-reduced |
| Frozen design | only sizes and buffers differ; ports and pin order kept | 0 changes in logic, ports and pin order against run r22's final layout | r23-reduced, frozen |
| Pins against the full outline | west, north and east identical, south in order and raised by the strip | PINS PASS | r23-reduced, `make pin-compare` |
| Latency, scan shift, four-state | as the full outline | latency 8 cycles (limit 9); scan shift through all 16 chains of the final netlist, the cut-link and stale-write cases rejected; four-state passed, bad case rejected; "make signoff: every part passed" | r23-reduced |

Closed:
- Specification, interface and review table (doc/), with every case of both
  reviews answered there, DR-16 now with its test.
- Full-size RTL with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst), pipelined for 941 ps in two rounds (runs r04 to r07),
  mended at 4f100d2 (store write address, assertion guards) and frozen
  there.
- Self-checking bench and reference model, mutants and coverage on the
  frozen RTL as above; coverage is in CI.
- The windup run ends with both directions of the integrators' skip rule
  under KI_F alone. From S = 0 with the fill above target IF must raise the
  step (client 17 sends all 480 of its bytes in 4,000 cycles, at least the
  416 above target are required), and from S = 2^32 - 1 with the fill below
  target IF must lower it (client 18 sends 256 bytes in 15 turns, at most
  320 are allowed). The check fails on the RTL with the fill integrator's
  skip condition `!(step_full && fill_positive)` made
  `!(step_full || fill_positive)` (0 bytes sent), and on a variant that
  skips every update at a full step (479 bytes). This part came after both
  releases, whose sign-off runs used the bench without it. At commit
  b538b83 CI's bench, coverage and mutants checks passed with it (31.0 s
  of RTL simulation, 100% of lines, 99.27% of branches, 29 of 30 and 19 of
  20 mutants), and gate-level simulation passed 24 of 24 on CI's
  synthesized netlist and its globally placed database
  (`signoff run --only gatesim` with `-D results` and `-D layout` pointed
  there). It has not run on the netlists of either released layout.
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
- The reduced outline on the same RTL: laid out and signed off (run
  r23-reduced): setup +14.70 ps, hold +5.06 ps, slew 0.3008 ns, port skew
  31.2 ps, routing, DRC and LVS clean, `[frozen]` 0 changes, PINS PASS
  against run r22's final layout, views checked.
- Flow from a clean checkout to GDS, with stage stamps by content.

Open (signoff/pending holds no row; these are the project's own):
- The full outline's detailed routing keeps the clock tree's non-default
  rules and has no via guard at the keep-out's edge (5 h 0 min to one
  marker in run r22); the reduced outline's routing with both took 38 min
  to none. The full outline was not routed again that way, since its
  block is released.
- The ECO's cleanup stage was not seen to clear a marker in any try on
  run r23-reduced's routed block: routing the marked net alone, with its
  2 um neighbourhood, or with a via guard along the keep-out's edge left
  1, 178 and 3 markers (runs/r23_reduced.rst, section 3). The guard now
  stands in the detailed routing of the reduced outline instead, where
  every net can move.
- One whole `make signoff` of both outlines from a clean checkout; the
  full outline's part passed in run r18, on the RTL before 4f100d2, and
  run r22's ECO ran partly by hand.
- The ECO router's DRT-1231 at pins of untouched scan flops: one restart
  on the full outline (r15, r18), two in every ECO of run r22, one at
  the same pin (net22860) in each cleanup try of run r23-reduced, and a
  failed stage on the reduced outline (r19-reduced). Since commit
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
(322.92 x 152.82 um, 54.3% at the floorplan). It is an ECO on the frozen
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
tests/cases/pins_bad (runs/pin_compare_excerpt.txt); on the final
layouts of runs r22 and r23-reduced it gives the same line.

The reduced outline's stages differ from the full outline's in four
hooks, each with its reason in the hook and the run record named there.
Its global routing (eco/reduced_global_route.tcl) leaves out the setup
repair's closing swap to faster threshold voltages and its buffer-removal
move (runs r18-reduced and r21-reduced). Its detailed routing
(eco/reduced_detail_route.tcl and eco/reduced_detail_route_post.tcl)
takes the clock tree's non-default rules off before the router starts,
keeps vias off the track beside the keep-out's west edge while it runs,
and stops after 10 passes (`ROUTE_PASSES` in the Makefile; runs
r22-reduced and r23-reduced). Its ECO is its own (selected by the
Makefile for `OUTLINE=reduced`): on a copy of the routed database the
cleanup stage (flow/eco_clean.tcl) reads the detailed router's last
report and, where it holds markers, routes the nets that they name again;
with none, as in run r23-reduced, it changes nothing. Then eco/vt_eco.tcl,
on parasitics extracted from that result, swaps cells to their twins of
another threshold voltage, whose size and pin shapes it compares first, so
the wires, fill and supply connections stand. It first brings each port
register whose clock lies more than 35 ps from its clock's mean back
toward it by its leaf and branch buffers, then closes setup and hold
endpoint by endpoint under a 5 ps margin; in run r23-reduced it swapped
36 cells in about 10 min. Its `[frozen]` check starts from the full
outline's routed layout in the same build folder; `SIGNOFF_REDUCED_START`
and `SIGNOFF_REDUCED_LAYOUT` name another folder and stage.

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

The reduced outline's routed layout of run r23-reduced after its ECO, on
the RTL of 4f100d2 (322.92 x 152.82 um, signal layers M2 to M7, `make
final-image OUTLINE=reduced`).

## Hand-off views

`make views` (with `OUTLINE=full` or `reduced`) writes the top's views of a
routed revision into build/views/ from its ECO variant (`VIEWS_RESULTS`
names another results folder): the GDS, a LEF abstract, Liberty models at
SS and FF (each written in a session with one corner loaded, from
flow/kannur_csb.views.sdc, which has no driving cell), the netlist, SPEF for
each corner (the kit has one set of extraction rules, so both come from one
extraction) and the SDC of each mode; `make check-views` reads them back and
rejects a bad abstract. On the final databases of both outlines on the
frozen RTL of 4f100d2, after their ECOs, every check passed (VIEWS PASS;
745 ports in the netlist, the abstract, both Liberty models, both SPEF
files and both SDC files, the GDS read to its end; the abstract leaves
the keep-out open on every layer and no supply pin under an obstruction),
and the copy without scan_en was rejected on that pin alone: `make views`
on run r22's block and `make views OUTLINE=reduced` on run r23-reduced's
(108,342 nets in each SPEF; the abstract 322.92 x 152.82 um with its
origin 8.64 um above the frame's, `FOREIGN kannur_csb 0.000 -8.640`).
doc/integration.rst is the top-level owner's datasheet; its figures come
from those views, the final databases and the sign-off reports of runs
r22 (release) and r23-reduced, and its tables of views from
scripts/integration_tables.py.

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

Release 2.0 of the reduced outline, on the same frozen RTL: `signoff run
signoff/kannur_csb_reduced.toml --release` (with the full outline's final
layout of run r22 as the frozen start, its own out folder) on run
r23-reduced's block after its ECO, from commit 5e5c293, gave SIGNOFF PASS
with the release bars: 30 checks passed (the record 18 of 18 against the
reduced rows that the record run wrote to runs/signoff.csv, the lock
compared; antenna, rebuilt, levels and faults not applicable), setup
+14.70 ps at func SS, hold +5.06 ps at FF, port skew 31.2 ps, drop 2.41%,
in 45 min (record of run r23-reduced, section 6). The reduced outline's
table above gives its figures.

Release 1.0 of the reduced outline, on the RTL before 4f100d2, was not
signed off: its release run on run r20-reduced's block failed on
`[frozen]` logic alone (runs/r20_reduced.rst, section 7).

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 13 minutes 53 seconds from a clean clone of commit c34b92c, with
an empty HOME and no other environment but PATH and PDK_ROOT, alone on
the machine; its lock check had nothing to compare there, since no
locked copy lay beside that clone. It runs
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
| eco/ | the reduced outline's scripts: its footprint, scan order, placement, global-routing and detailed-routing hooks, and the threshold-voltage ECO that both outlines run |
| runs/ | run table and run records |
