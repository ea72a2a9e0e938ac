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

The picture is the routed layout of run r12 (322.92 x 161.46 um, signal
layers M2 to M7, made by `make final-image`): the elastic store's 15 macros
in the middle, the context and leftover macros along the south, and the empty
keep-out at the north-east corner. The map below gives the detailed router's
remaining violations in bins of 10.8 um, darker for more (`make drc-map`,
same run): they gather near the north pins and at the corner of the keep-out.

![Router violations of run r12](doc/images/kannur_csb_route_drc.png)

## Status

The block is not signed off. Run r12 (runs/r12_whole_run.rst) is a whole
`make signoff` from a clean clone of commit 2cd5ff8 with an empty build
folder, to GDS and through `signoff run` in both modes, func and shift. Its
detailed routing was limited to two passes so that the run fits a working
day (`DETAILED_ROUTE_END_ITERATION=1` on the command line), and left 10,550
violations. The sign-off run ended SIGNOFF FAIL: 21 checks pass, and
routing, drc, lvs, slack, electrical and ir fail. Each of its 65 misses
stands in signoff/pending with its figure, and its figures are in
runs/signoff.csv. The scan shift simulation and the four-state reset
simulation pass on its final netlist. The project's floorplan check stopped
in that run, because OpenROAD returns a wire's bounding box as an unwrapped
optional; mended in commit 090a616, it passed on r12's final database. The
clean clone was brought to commit 8f0a17f during the sign-off run's later
checks, which read none of the changed files (record, section 4).

Run r13 (runs/r13_whole_run.rst) is a whole `make signoff` with the fixes
that r12's misses led to (runs/r13a_routability.rst): a power grid with M7
straps under the M9 straps, core straps that feed the rails beside the
macros, and one rail via every 0.54 um in place of one every 0.036 um, which
took the router's memory from 46.7 GB to 32.8 GB and its first pass from
65 to 42 minutes; routability-driven placement with the keep-out's
obstructions lifted and one site of padding, which took the densest bin from
20.5 to 14.6 pins per um2; repair margins from r12's measured shifts; and
port buffers on the scan inputs. Its clock-tree repair was stopped twice and
bounded (record, section 2), so its stages from the clock tree on ran from
commit 205d156 in the same build folder. Global routing has no overflow.
Detailed routing left 47,973 violations after its first pass (42 min,
32.8 GB; r12: 53,247, 65 min, 46.7 GB) and 7,725 after its second (63 min,
38.9 GB; r12: 10,550, 86 min, 47.8 GB with swap) and 5,826 after its third
(45 min), and is running without a pass limit. Until r13 reaches sign-off, the figures
below are r12's.

**RTL freeze** is declared on the RTL of commit 07a66f1 (rtl/, sim/ and
design.json are unchanged since). From here an RTL change needs a reason from a
report, a review or a failing test. The outline derived from the frozen
netlist is 322.92 x 161.46 um, with a reduced-outline strip of 8.64 um
(doc/spec.rst, sections 10 and 12; doc/floorplan.rst, section 2).

The figures below come from the runs named, whose commits are in the run table
(runs/runs.csv). Bench, gatesim, mutant and coverage figures are on the frozen
RTL; the r12 figures are from its clean clone of commit 2cd5ff8.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs, BENCH PASS, under 40 s | 12 runs pass, 19.8 s of simulation | `signoff run --only design,bench,coverage,mutants` on commit 0303dce |
| Gate-level simulation | every run on both netlists, three random starts and all ones | 24 of 24 | r12 sign-off run (synthesis and final netlists); 24 of 24 with the bench of 0303dce on r12's clock-tree layout |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 19 of 20 (each with one proved equivalent and replaced); survivors listed below | `--only design,bench,coverage,mutants` on commit 0303dce |
| Coverage | 90% of lines and branches | 100% of lines, 99.27% of branches | same run |
| Turns per 1000 cycles | at least 1000 | 1000 | bench, workload |
| Egress bytes per 1000 cycles | at least 23,530 | 23,559 | bench, workload |
| Slot-to-egress latency | at most 9 cycles | 8 | bench; `make check-latency` on r12 |
| Cells | about 98,000 planned from synthesis at 2 lanes (the first estimate, 50,000, left out the 40-way selects around the per-client state), at most 150,000 | 90,275 with buffers and ties aside (98,080 from synthesis, 2 lanes) | r12, size |
| Utilization at the floorplan | 51% of the core less the keep-out | 50.9% | r12, `make check-final` |
| SLVT share | at most 25% of cells | 10.2% | r12, `make check-final` |
| Setup and hold after the clock tree | met at SS and FF | +0.71 ps setup, +7.12 ps hold (10 ps margin asked) | r12 (as r08), flow's own report with placement parasitics |
| Global routing | no overflow | none | r12 (as r10) |
| Detailed routing | no violation | 10,550 after two passes (53,247 after the first) | r12, limited to two passes |
| Setup, signed off | met in both modes at SS, TT and FF | -35.1 ps at func SS (127 endpoints) | r12, slack |
| Hold, signed off | met in both modes at SS, TT and FF | -6.5 ps at FF (3 endpoints, from scan_in[0]) | r12, slack |
| Slew | at most 0.32 ns | 0.360 ns, 80 pins over at SS | r12, electrical |
| DRC and LVS | clean | 50,870 markers (47,495 on V8); 446 shorted groups | r12, drc and lvs |
| Power | measured on the workload | 220.6 mW at TT (177.2 mW in the macros) | r12, power |
| Static IR drop | at most 3% a rail | VDD 2.45%, VSS 3.09% | r12, ir |
| Clock tree | signoff | 451 ps latency at SS, 97 ps skew; passed | r12, clocks |
| Equivalence, structure, crossings, constraints | signoff | passed | r12 |
| Scan shift | every chain shifts | 16 chains pass on the final netlist, bad case rejected | r12, `make scan-shift` |
| Register port after shift (DR-16) | no stale access after both resets | passed | same run |
| Four-state reset | no unknown control output | passed, bad case rejected | r12, `make ci-fourstate` |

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
  with sparse rail vias that cut the router's memory below 40 GB (32.8 GB in
  r13's first pass).
- Synthesis at 3 and 6 lanes for DR-9 (105,693 and 131,533 cells).
- Pin comparison of the two outlines with its bad cases, the reduced
  outline's ECO footprint and sign-off configuration, and the hand-off views.
- Flow from a clean checkout to GDS and through the whole sign-off run
  (r12): scan swap, stitching and reordering by the clock tree, macro clock
  buffers, SDC read again on the built tree, repair at both corners with
  hold margin, global routing without overflow, and the same figures in
  every stage up to global routing as the earlier runs r08 and r10.

Open (signoff/pending lists each sign-off miss):
- Detailed routing has not converged yet. r12 stopped it after two passes
  (10,550 violations, gathered where pins are densest: the calendar decode
  and the register file at the north edge). In r13 its first two passes
  took 42 and 63 minutes, peaked at 38.9 GB on 12 threads and left 7,725,
  and the third left 5,826 in 45 minutes; it runs on. The routing, drc and lvs misses follow from it.
- Setup after routing: r12 missed by 35.1 ps on the store's read data. r13
  held a 35 ps margin at the tree with placement parasitics, but global
  routing's parasitics showed -83.2 ps on the same path before repair, which
  repaired it to +0.09 ps with no margin. The margin belongs at global
  routing, with a bound on its passes. The ECO stage (`make eco`) has not
  been run to its end, so whether its detailed route reroutes only the
  touched nets is not shown.
- Hold after routing: r12 missed by 6.5 ps from scan_in[0], which had no port
  buffer; every scan input now has one. r13 repairs hold at the tree (10 ps)
  and at global routing (5 ps); not yet judged after routing.
- Power grid: the new grid is clean in two draws of DRC windows on the
  floorplan alone (runs/r13a_routability.rst, section 4); the cause of r12's
  VSS drop of 3.09% (a rail above the store without straps) is removed. Both
  are judged with the routed layout of r13. Slew is repaired with a 20%
  margin, also judged in r13.
- The register block was not restructured: r12's worst bins hold the
  calendar decode of `client_active`, with the register file's read select
  third (runs/r13a_routability.rst, section 2), and the RTL stays frozen.
- The reduced outline: its ECO script, configuration and pin comparison are
  in place, but it has not been placed, routed or signed off with the
  current flow.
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
tests/cases/pins_bad (runs/pin_compare_excerpt.txt). With the flow of run
r13 the reduced outline was placed once (run r13c in runs/runs.csv): every
floorplan rule passes (utilization 54.1% against 54.3%), its densest bin has
16.6 pins per um2, and the padded cells need a density of 0.61, over the
0.60 that the placer was given; the reduced outline's target is now 0.65,
not yet placed with it. It has not had its clock tree, routing or
sign-off, so its equivalence, its `[frozen]` check and its sign-off are open.

## Hand-off views

`make views` (with `OUTLINE=full` or `reduced`) writes the top's views of a
routed revision into build/views/: the GDS, a LEF abstract, Liberty models at
SS and FF (each written in a session with one corner loaded, from
flow/kannur_csb.views.sdc, which has no driving cell), the netlist, SPEF for
each corner (the kit has one set of extraction rules, so both come from one
extraction) and the SDC of each mode; `make check-views` reads them back and
rejects a bad abstract. They were built and checked on r12's routed database,
which has routing violations, so they serve integration trials only.
doc/integration.rst is the top-level owner's datasheet.

## Release

Release 1.0 is not made. `signoff run --release` admits no open item, and
every miss of the list below has had one attempt at its cause at most (runs
r12 and r13); the release follows once each has been closed or has had three.

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 11 minutes 36 seconds from a clean clone of commit fa89d68, with an
empty HOME and `NUM_CORES=3`, while run r13's detailed routing held 12 cores;
its lock check had nothing to compare there, since no locked copy lay beside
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
| `make signoff` | GDS, the whole sign-off run and the project's own checks |
| `make endpoints` | failing endpoints by unit at the slow corner |
| `make scan-shift` | scan shift simulation of a layout, with its bad case |
| `make place-image`, `make final-image` | pictures of the placed and routed layout |
| `make drc-map` | detailed-routing violations by type, layer and place |
| `make eco` | timing ECO on the routed database, in a variant of its own |
| `make synth-units` | cell counts by unit |
| `make derive-outline` | full and reduced outlines from the floorplan's area |
| `make views` | the top's views of the routed block in build/views/, with `make check-views` |
| `make grid-drc` | the floorplan's grid, macros and taps alone through the sign-off DRC |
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
