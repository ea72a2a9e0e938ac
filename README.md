# Kannur-CSB

Kannur-CSB is one client clock synthesizer bank of an OTN demapper. It takes the
bytes of up to 40 clients from a gapped 256-bit ingress bus, packs them into
words in SEC-DED protected elastic stores, and sends each client out again at a
smoothed rate, one turn per core cycle, with a 7-bit phase code for the client's
transmit clock. A bank of proportional-integral rate loops steers each client's
step. The block is one flat level, `kannur_csb`, in ASAP7 at 1.0625 GHz
(941 ps), with 20 register-file macros, built from RTL to GDS on
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Placed layout of kannur_csb](doc/images/kannur_csb_place.png)

The picture is the placed layout of run r07 (324 x 162 um, made by
`make place-image`): the elastic store's 15 macros in the middle, the context and
leftover macros along the south, and the empty keep-out at the north-east
corner.

## Status

The block is not signed off. Run r08, the first `make signoff` from a clean
clone with an empty build folder (runs/r08_first_full_pass.rst), passed the
clock tree and global routing. Its detailed routing ended the first pass after
2 h 29 min with 65,715 violations, most on M2 and M3, at a peak of 44.5 GB of
the machine's 47 GB; it could not finish within the session and was stopped in
its second pass. No whole `signoff run` has finished yet, so signoff/pending
and runs/signoff.csv do not exist yet.

**RTL freeze** is declared on the RTL of commit 07a66f1 (rtl/, sim/ and
design.json are unchanged since). From here an RTL change needs a reason from a
report, a review or a failing test. The outline derived from the frozen
netlist is 322.92 x 161.46 um, with a reduced-outline strip of 8.64 um
(doc/spec.rst, sections 10 and 12; doc/floorplan.rst, section 2).

The figures below come from the runs named, whose commits are in the run table
(runs/runs.csv). Bench, gatesim, mutant and coverage figures are on the frozen
RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs, BENCH PASS, under 40 s | 12 runs pass, 19.8 s of simulation | `signoff run --only design,bench,coverage,mutants` on commit 0303dce |
| Gate-level simulation | every run on both netlists, three random starts and all ones | 24 of 24 (1233 s on 2 jobs) | `--only gatesim`, synthesis netlist and clock-tree layout of r12, bench of commit 0303dce |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 19 of 20 (each with one proved equivalent and replaced); survivors listed below | `--only design,bench,coverage,mutants` on commit 0303dce |
| Coverage | 90% of lines and branches | 100% of lines, 99.27% of branches | same run |
| Turns per 1000 cycles | at least 1000 | 1000 | bench, workload |
| Egress bytes per 1000 cycles | at least 23,530 | 23,559 | bench, workload |
| Slot-to-egress latency | at most 9 cycles | 8 | bench |
| Cells | about 50,000 planned, at most 150,000 | 98,080 (flat synthesis, 2 lanes) | r08, `--only size` |
| Utilization at the floorplan | 51% of the core less the keep-out | 50.90% (derivation) | r07 floorplan, `make derive-outline` |
| Setup and hold after the clock tree | met at SS and FF | +0.71 ps setup, +7.12 ps hold (10 ps margin asked) | r08, flow's own report with placement parasitics |
| Global routing | no overflow | none, 26.9% of capacity | r08 |
| Setup at global routing | met | +0.06 ps after repair (-21.6 ps before) | r08, global-route parasitics |
| Equivalence, structure, crossings, size | signoff | passed | r08 clock-tree layout, `--only gatesim,equiv,structure,crossings,size` |
| Constraints before routing | `signoff run --early` | passed (SIGNOFF PARTIAL) | CI of commit ee585cc |
| Scan shift | every chain shifts | 16 chains pass, bad case rejected | `make scan-shift`, r07 clock-tree layout with reordered chains |
| Register port after shift (DR-16) | no stale access after both resets | passed | scan shift bench, same layout |
| Four-state reset | no unknown control output | passed, bad case rejected | `make ci-fourstate` |

Closed:
- Specification, interface and review table (doc/), with every case of both
  reviews answered there, DR-16 now with its test.
- Full-size RTL with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst), pipelined for 941 ps in two rounds (runs r04 to r07),
  and frozen.
- Self-checking bench and reference model, gate-level simulation, mutants and
  coverage as above; coverage is in CI.
- Outline derived from the frozen netlist's floorplan, full and reduced.
- Flow through the clock tree and global routing: scan swap, stitching and
  reordering by the clock tree, macro clock buffers, SDC read again on the
  built tree, repair at both corners with hold margin, global routing without
  overflow (doc/floorplan.rst, section 3; runs/r08_first_full_pass.rst).

Open:
- Detailed routing, GDS and the whole `make signoff` of run r08, its pending
  rows, runs/signoff.csv and its record. The first pass of detailed routing
  left 65,715 violations, mostly on the pin layers M2 and M3, while M7 carried
  about 1% of the wire. A placement at a lower target density (r09, 0.52)
  lowers the local cell density (99th percentile of 5.4 um bins 0.630 against
  0.678) but lengthens the wire by 4.9% and doubles the first global-routing
  pass's overflow; it has not been routed, so it is not judged yet.
- Hold at global routing is not repaired (its repair with global-route
  parasitics did not finish ten passes in 17 minutes). The ECO stage for the
  routed database (`make eco`, flow/eco.tcl) is written but has not run yet.
- Power and IR drop are not measured yet; they come with the whole run.
- The reduced outline: no run yet.
- Cell count: more than twice the plan (doc/floorplan.rst says where).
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

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 20 minutes 21 seconds from a clean clone of commit c3bd89f, with an
empty HOME and `NUM_CORES=4`, beside a detailed-routing run. It runs
`signoff run signoff/kannur_csb.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation with its negative case, the latency check's bad
case, synthesis and global placement with the constraint, supply and floorplan
checks (and the floorplan check's bad case), and `signoff run --early` on the
placed database.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis to detailed placement in build/flow |
| `make cts`, `make route`, `make final`, `make gds` | later stages |
| `make signoff` | GDS, the whole sign-off run and the project's own checks |
| `make endpoints` | failing endpoints by unit at the slow corner |
| `make scan-shift` | scan shift simulation of a layout, with its bad case |
| `make place-image` | picture of the placed layout |
| `make synth-units` | cell counts by unit |
| `make derive-outline` | full and reduced outlines from the floorplan's area |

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
