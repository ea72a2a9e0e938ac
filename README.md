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

The picture is the routed layout of run r14 (322.92 x 161.46 um, signal
layers M2 to M7, made by `make final-image SIGNOFF_VARIANT=full`): the
elastic store's 15 macros in the middle, the context and leftover macros
along the south, and the empty keep-out at the north-east corner. Its
detailed route has no violation.

## Status

The block is not signed off. Run r14 (runs/r14_route.rst) routed the flow of
run r13 to convergence and through `signoff run` in both modes, func and
shift: detailed routing ended with no violation after nine passes in
3 h 39 min, with a peak of 37.8 GB on 12 threads, within the budget of four
hours and 40 GB. The sign-off run ended SIGNOFF FAIL with 22 checks passed;
routing, drc and lvs are now clean, hold is met at every corner, and four
items miss, each in signoff/pending with its figure:

- setup at func SS: -3.4 ps over 14 endpoints (r12: -35.1 ps over 127);
- slew at FF, in both modes: 37 pins over 0.32 ns, worst 332 ps, all on one
  placement buffer's net of 108 sinks (r12: 80 pins at SS, worst 360 ps);
- static drop on VDD: 3.07% against 3%, at the register-file macros' supply
  pins (VSS 2.81%; r12: VDD 2.45%, VSS 3.09%).

r14 is not a whole run from an empty build folder: its stages up to the
clock tree are r13's (commits 8467e81 and 205d156), its global routing is
the side run r13-grt35 (commit b0cdd10), and detailed routing to GDS ran
through the Makefile's one-step targets from commit 5d76887 (record,
section 1).

The flow's last stage, the ECO (`make eco`), repairs the timing misses in
its own view (setup +7.2 ps, hold +5.0 ps on r14, 17 cells changed). Its
detailed routing had walked the whole block into two million violations;
the cause was the parasitic extraction in the session that wrote the
database, and the ECO now reads SPEF from a session of its own or from
sign-off (r14 record, section 7). On r14 its routing then ran normally
(2,735 violations at 80% of the first pass, a DRT-1231 pin caught and
retried, 5,938 after a second first pass), but it was killed for memory
when the router of run r15 started beside it, so the ECO has still not
written a routed database.

The VDD drop is addressed by M7 straps at 8.64 um instead of 17.28 um:
the macros draw 80% of the power, and their current crossed up to 8.6 um
of M6 to reach M7. The flow's own grid estimate (`make ir-estimate`) on
r14's cells gives VDD 1.98% with the old grid and 1.29% with the new one,
which scales to about 2.0% at sign-off; that is an estimate. The new grid
is clean in the sign-off DRC on both floorplans.

Run r15 (runs/r15_whole_run.rst) is the first whole `make signoff` from a
clean clone with an empty build folder (commit f55e564, 12 threads, the new
grid). Global routing had no overflow, and detailed routing converged to no
violation in eight passes, 2 h 55 min, peak 38.4 GB. The ECO repaired setup
to +6.5 ps and hold to +5.0 ps in its own view, but its routing met DRT-1231
at untouched scan pins twice, and the script of that commit retried once,
so `make signoff` stopped at the ECO without a sign-off run. The script now
allows three router runs; that has not been run.

**RTL freeze** is declared on the RTL of commit 07a66f1 (rtl/, sim/ and
design.json are unchanged since). From here an RTL change needs a reason from a
report, a review or a failing test. The outline derived from the frozen
netlist is 322.92 x 161.46 um, with a reduced-outline strip of 8.64 um
(doc/spec.rst, sections 10 and 12; doc/floorplan.rst, section 2).

The figures below come from the runs named, whose commits are in the run table
(runs/runs.csv). Bench, gatesim, mutant and coverage figures are on the frozen
RTL. The r14 figures are from its sign-off run on the routed block before the
ECO (record, section 3), in a clone at commit 0885f46.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs, BENCH PASS, under 40 s | 16 of 16 items pass, 11.0 s of RTL simulation | r14 sign-off run (bench, rtl) |
| Gate-level simulation | every run on both netlists, three random starts and all ones | 24 of 24 | r14 sign-off run (synthesis and final netlists) |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 19 of 20; survivors listed below | r14 sign-off run |
| Coverage | 90% of lines and branches | 100% of lines, 99.27% of branches | r14 sign-off run |
| Turns per 1000 cycles | at least 1000 | 1000 | r14, bench |
| Egress bytes per 1000 cycles | at least 23,530 | 23,559 | r14, bench |
| Slot-to-egress latency | at most 9 cycles | 8 | r14, bench; `make check-latency` passes |
| Cells | about 98,000 planned from synthesis at 2 lanes (the first estimate, 50,000, left out the 40-way selects around the per-client state), at most 150,000 | 90,275 with buffers and ties aside (98,080 from synthesis, 2 lanes; 109,591 placed) | r14, size |
| Die area | at most 52,140 um2 (goal) | 52,138.7 um2 | r14, goals |
| Utilization at the floorplan | 51% of the core less the keep-out | 50.9% | r14, `make check-final` |
| Global routing | no overflow | none, 1,414,740 um | r13-grt35 |
| Detailed routing | no violation, within about 4 hours and 40 GB | 0 after nine passes, 3 h 39 min, peak 37.8 GB on 12 threads | r14 |
| Routing, DRC and LVS | clean | clean (62,638 markers in the 17 rules that stock blocks break too are not judged; DRC on 113 of 561 windows) | r14, routing, drc, lvs |
| Setup, signed off | met in both modes at SS, TT and FF | -3.4 ps at func SS (14 endpoints); met elsewhere | r14, slack |
| Hold, signed off | met in both modes at SS, TT and FF | +1.2 ps at FF, met | r14, slack |
| Slew | at most 0.32 ns | 0.332 ns, 37 pins over at FF (all on net20754) | r14, electrical |
| Port buffers | every digital port | passed | r14, electrical |
| Power | measured on the workload | 221.6 mW at TT (177.2 mW in the macros) | r14, power |
| Static IR drop | at most 3% a rail | VDD 3.07%, VSS 2.81% | r14, ir |
| Clock tree | signoff | 500 ps latency at SS, 98 ps skew; passed | r14, clocks |
| Equivalence, structure, crossings, constraints | signoff | passed | r14 |
| Scan shift | every chain shifts | 16 of 16 chains on the final netlist, bad case rejected | r14, `make scan-shift` |
| Four-state reset | no unknown control output | passed, bad case rejected | r14, `make ci-fourstate` |

Closed:
- Specification, interface and review table (doc/), with every case of both
  reviews answered there, DR-16 now with its test.
- Full-size RTL with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst), pipelined for 941 ps in two rounds (runs r04 to r07),
  and frozen.
- Self-checking bench and reference model, gate-level simulation, mutants and
  coverage as above; coverage is in CI.
- Outline derived from the frozen netlist's floorplan, full and reduced.
- Power grid without the old stacks' width and via-spacing faults: clean on
  the floorplan alone in two draws of DRC windows, reviewed (DR-17 to DR-21),
  and clean in r14's routed block, with sparse rail vias that keep the
  router's memory under 40 GB.
- Synthesis at 3 and 6 lanes for DR-9 (105,693 and 131,533 cells).
- Pin comparison of the two outlines with its bad cases, the reduced
  outline's ECO footprint and sign-off configuration, and the hand-off views.
- Routability: routability-driven placement with the keep-out's obstructions
  lifted, one site of padding and the pin-layer reserve
  (runs/r13a_routability.rst); detailed routing converges to no violation
  in 3 h 39 min at 37.8 GB on 12 threads (r14), and the routing, drc and
  lvs checks are clean.
- Hold after routing is met at every corner (+1.2 ps at FF, r14), with hold
  repaired at the tree (10 ps) and at global routing (5 ps), and every scan
  input buffered.
- Flow from a clean checkout to GDS and through the whole sign-off run
  (r12), with stage stamps by content.

Open (signoff/pending lists each sign-off miss):
- Setup at func SS: -3.4 ps over 14 endpoints, from the packer's word
  registers to the store's word registers (r14). Global routing repaired
  with the 35 ps margin to +18.2 ps; routing took 21.6 ps more. The ECO
  repairs it to +7.2 ps in its own view.
- Slew at FF: 37 pins on net20754, a placement buffer (BUFx10) with 108
  sinks, 332 ps against 0.32 ns; the same pins meet at SS (296 ps).
- VDD drop 3.07% at the register-file macros' supply pins (r14). The grid
  now has M7 straps at 8.64 um (estimate about 2.0%, see Status); it is
  not yet measured by sign-off: r15 routed it clean but stopped at the ECO.
- The ECO has not yet routed a repaired block to its end (r14 record,
  section 7; r15 record, section 4), so setup and the FF slew miss, which
  it repairs in its own view, stay open.
- A whole `make signoff` from an empty build folder has not ended: r15
  stopped at the ECO. Both outlines in one run need two
  detailed routes of about 3 h 40 min at 38 GB, which cannot run side by
  side here and do not fit one working session one after the other.
- The register block was not restructured: r12's worst bins hold the
  calendar decode of `client_active`, with the register file's read select
  third (runs/r13a_routability.rst, section 2), and the RTL stays frozen.
- The reduced outline has been placed, given its clock tree and globally
  routed (run r14c: no overflow, setup +24.2 ps, hold +5.0 ps with
  global-route parasitics), but not detail-routed or signed off.
- Two mutant survivors cannot be caught by legal stimulus: a same-edge read
  and write of one leftover address, which is always forwarded, and a reset
  held for fewer than 4 of its 8 cycles. The checks added for the three
  others have limits: the base-bit check of client 0 relies on a segment
  that the run never writes, whose contents differ from any written word;
  the sweep of SEC-DED columns puts one error in each quarter of a word and
  does not pair double errors with every column.
- Two branches are not covered: the saturation of the sent count and of the GMP
  error, which need over 30,000 cycles without a GMP transfer.
- The DR-16 test has no bad case: a release without the 8 reset cycles leaves a
  stale request only for some shifted patterns.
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
tests/cases/pins_bad (runs/pin_compare_excerpt.txt). With the current flow
the reduced outline was placed at density 0.65, given its clock tree and
globally routed (run r14c in runs/runs.csv, from commit 45d3606, beside r14's
detailed routing on 2 threads): global routing has no overflow (1,397,152
um, 33.3% of capacity), setup is +24.2 ps with 119 endpoints under the 35 ps
margin, and hold +5.03 ps, with global-route parasitics. It has not been
detail-routed or signed off, so its equivalence, its `[frozen]` check, its
pin comparison on routed layouts and its sign-off are open.

## Hand-off views

`make views` (with `OUTLINE=full` or `reduced`) writes the top's views of a
routed revision into build/views/ from its ECO variant (`VIEWS_RESULTS`
names another results folder): the GDS, a LEF abstract, Liberty models at
SS and FF (each written in a session with one corner loaded, from
flow/kannur_csb.views.sdc, which has no driving cell), the netlist, SPEF for
each corner (the kit has one set of extraction rules, so both come from one
extraction) and the SDC of each mode; `make check-views` reads them back and
rejects a bad abstract. They were built and checked on r14's routed block
before its ECO (`make views VIEWS_RESULTS=` its full results, commit 5c87f5b,
2 threads, 9 min 29 s): every check passes (745 ports in the netlist, the
abstract, both Liberty models, both SPEF files and both SDC files, the GDS
read to its end), and the copy without scan_en is rejected on that pin
alone. Since r14 is not signed off, these views serve integration trials
only.
doc/integration.rst is the top-level owner's datasheet.

## Release

Release 1.0 is not made. `signoff run --release` admits no open item. Of the
four misses of run r14, the setup and slew misses have had one attempt at
their cause since r12's figures (the margins at global routing and the ECO,
whose routing has not ended), and the VDD drop one (the grid of r13); the
release follows once each has been closed or has had three.

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 15 minutes 27 seconds from a clean clone of commit f55e564, with
an empty HOME and `NUM_CORES=3` at the lowest priority, beside run r15's
12-thread detailed routing (7 minutes 30 seconds on f6d5433 beside a router
probe); its lock check had nothing to compare there, since no locked copy lay beside
that clone. It runs
`signoff run signoff/kannur_csb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation with its negative case, the latency check's bad
case, synthesis and global placement with the constraint, supply and floorplan
checks (and the floorplan check's bad case), the pin comparison's bad cases,
and `signoff run --early` on the placed database.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis to detailed placement in build/flow |
| `make cts`, `make route`, `make final`, `make gds` | later stages |
| `make signoff` | the flow through its ECO, the whole sign-off run and the project's own checks, then the reduced outline and the pin comparison |
| `make endpoints` | failing endpoints by unit at the slow corner |
| `make scan-shift` | scan shift simulation of a layout, with its bad case |
| `make place-image`, `make final-image` | pictures of the placed and routed layout |
| `make drc-map` | detailed-routing violations by type, layer and place |
| `make eco` | the flow's last stage: slew, hold and setup ECO on the routed database, in a variant of its own that sign-off reads |
| `make eco-now`, `make eco-repair` | the ECO on the results as they stand, without stamps; its repair alone, which routes and keeps nothing |
| `make synth-units` | cell counts by unit |
| `make derive-outline` | full and reduced outlines from the floorplan's area |
| `make views` | the top's views of the routed block in build/views/, with `make check-views` |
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
| runs/ | run table and run records |
