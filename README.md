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

The picture is the placed layout of run r06 (324 x 162 um, made by
`make place-image`): the elastic store's 15 macros in the middle, the context and
leftover macros along the south, and the empty keep-out at the north-east
corner.

## Status

Figures are from the runs named, on the commit given in the run table
(runs/runs.csv). Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs | 12 runs, BENCH PASS | see "Open" | signoff bench |
| Turns per 1000 cycles | at least 1000 | 1000 | bench, workload |
| Egress bytes per 1000 cycles | at least 23,530 | 23,558 | bench, workload |
| Slot-to-egress latency | at most 9 cycles | 8 | bench |
| Cells | about 50,000 planned, at most 150,000 | 114,194 (flat synthesis, 2 lanes) | r04 |
| Utilization at the floorplan | 51% of the core less the keep-out | 52.4% | r04 |
| Setup slack at SS, placed | at least about -47 ps | -352 ps | r04 |

Closed:
- Specification, interface and review table (doc/).
- Full-size RTL, with `LOOP_LANES` set to 2 from the first cell count
  (doc/floorplan.rst).
- Flow through detailed placement on the project's floorplan, with scan swap
  and stitching, and the floorplan and constraint checks passing on it.

Open:
- Placed timing: the RTL is being pipelined for 941 ps.
- Clock tree, routing, GDS and a whole sign-off run.
- The outline is derived again at RTL freeze.

## Tools

The project needs these, installed where the machine has them: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`FLOW_HOME`,
default /opt/orfs/flow) with OpenROAD and Yosys, Verilator, Icarus Verilog and
KLayout. Only the ASAP7 kit is used.

## Use

The test command, which CI runs:

    make -j 3 ci

It runs `signoff run signoff/kannur_csb.toml --only lock,design,bench,mutants`,
the four-state reset simulation with its negative case, synthesis and global
placement with the constraint, supply and floorplan checks (and the floorplan
check's bad case), and `signoff run --early` on the placed database.

Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis to detailed placement in build/flow |
| `make cts`, `make route`, `make final`, `make gds` | later stages |
| `make endpoints` | failing endpoints by unit at the slow corner |
| `make place-image` | picture of the placed layout |
| `make synth-units` | cell counts by unit |

Each stage is redone only when the content of its inputs changes. `build/` may
be a link to a scratch folder.

## Files

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of kannur_csb, one module per file |
| sim/ | models of the two register-file macros |
| model/ | reference model used by the bench |
| tb/ | self-checking top-level testbench |
| tests/ | four-state simulation, bad case of the floorplan check |
| flow/ | ORFS configuration, constraints and hooks |
| scripts/ | floorplan check and four-state simulation script |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review table, floorplan data |
| runs/ | run table and run records |
