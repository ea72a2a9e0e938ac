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

The block is not signed off: no whole `signoff run` has been made yet.

**RTL freeze** is declared on the RTL of commit 07a66f1 (rtl/, sim/ and
design.json are unchanged since). From here an RTL change needs a reason from a
report, a review or a failing test. The outline derived from the frozen
netlist is 322.92 x 161.46 um, with a reduced-outline strip of 8.64 um
(doc/spec.rst, sections 10 and 12; doc/floorplan.rst). The figures below come from the runs named, whose commits
are in the run table (runs/runs.csv); the bench, mutant and coverage figures
are from the RTL of commit 07a66f1 unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs, BENCH PASS, under 40 s | 12 runs pass, 32 s of simulation | `signoff run --only design,bench` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | passed; survivors listed below | `--only mutants` (build/signoff-mut2) |
| Coverage | 90% of lines and branches | 100% of lines, 99.27% of branches | `--only coverage` |
| Turns per 1000 cycles | at least 1000 | 1000 | bench, workload |
| Egress bytes per 1000 cycles | at least 23,530 | 23,559 | bench, workload |
| Slot-to-egress latency | at most 9 cycles | 8 | bench |
| Cells | about 50,000 planned, at most 150,000 | 98,100 (flat synthesis, 2 lanes) | r07 synthesis |
| Utilization at the floorplan | 51% of the core less the keep-out | 50.5% | r07, floorplan check |
| Setup slack at SS, placed | no worse than about -47 ps | -8.6 ps, TNS -249 ps, 49 endpoints | r07, detailed placement |
| SLVT share | at most 25% of cells | 9.8% of logic cells | r07, floorplan check |
| Crossings | every crossing with a listed scheme | passed | `--only crossings`, layout of r05 |
| Constraints before routing | `signoff run --early` | passed (SIGNOFF PARTIAL) | layout of r06 |
| Scan shift | every chain shifts | 16 chains pass, bad case rejected | `make scan-shift`, layout of r06 |
| Four-state reset | no unknown control output | passed, bad case rejected | `make ci-fourstate` |

Closed:
- Specification, interface and review table (doc/), with every case of both
  reviews answered there.
- Full-size RTL with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst), pipelined for 941 ps in two rounds (runs r04 to r07).
- Self-checking bench and reference model, mutants and coverage as above.
- Flow through detailed placement on the project's floorplan, with scan swap and
  stitching, and the constraint, floorplan, SLVT and latency checks, each with a
  bad case that it rejects.

Open:
- Clock tree, routing and GDS. The clock trees of runs r06 and r07 were built
  with the macro clock pins on the register tree. Before repair, clk_core has
  242 ps of setup skew in r07, and the worst hold path ends at a leftover macro
  whose clock arrives 151 ps after its launching register; hold repair did not
  converge in r06 and was stopped in both. The tree's balance is the next work.
  No run has been routed.
- A whole `make signoff` run, and the reduced outline.
- Cell count: more than twice the plan (doc/floorplan.rst says where).
- Mutant survivors that better tests could still catch: the full test of one
  client's store at one word below capacity with a read pending (store,
  below_capacity), one base-segment bit of one client's read select, and one
  syndrome column of the SEC-DED decode. Two survivors cannot be caught by legal
  stimulus (a same-edge read and write of one leftover address, which is always
  forwarded, and a reset held for fewer than 4 of its 8 cycles).
- Two branches are not covered: the saturation of the sent count and of the GMP
  error, which need over 30,000 cycles without a GMP transfer.
- The register port after scan shift (review case DR-16) is tested by the scan
  shift simulation: after the shift, both resets for 8 clk_reg cycles, no
  reg_ack for 40 cycles, then a write and two reads. It passed on the clock-tree
  database of r07 (reordered chains). It has no bad case yet: a release without
  the 8 reset cycles leaves a stale request only for some shifted patterns.
- Power and IR drop are not measured.

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and ImageMagick for the layout picture. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It took 19 minutes 48 seconds from a clean clone of commit ee585cc, with an
empty HOME and `NUM_CORES=4`, beside a flow run. It runs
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
