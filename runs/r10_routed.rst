.. ===========================================================================
.. r10_routed.rst  Global routing with a pin-layer reserve, detailed routing
.. ===========================================================================

========================================
Run r10: Routing with a Pin-Layer Reserve
========================================

1. Run
======

Run r10 starts from the clock-tree database of run r08 (made in a clean clone
with an empty build folder, runs/r08_first_full_pass.rst): the frozen RTL of
commit 07a66f1, synthesis to placement of 86e80be and the clock tree of
ee585cc. Flow files of those stages are unchanged since. Its database and the
results before it were copied into a build folder of their own, and the
routing steps were run there one at a time with ``make step-do-STEP``, which
keeps no stamps. r10 is therefore not a whole ``make signoff`` from a clean
checkout; it is the routing, GDS and sign-off of r08's clock tree.

Global routing ran with 6 threads, every later step with 8.

2. Global routing
=================

In r08 the platform's reserve of a quarter of the tracks on M2 and M3 let
global routing fill 42% of M2 and 48% of M3 and only 2% of M7, and the
detailed router's first pass left 65,715 violations, most of them on M2 and
M3. r10 raises the reserve on the pin layers (flow/pre_global_route.tcl).
Two settings were routed side by side on r08's clock-tree database:

===========================  ====================  ====================
Reserve M2 / M3 / M4-M7      0.60 / 0.45 / 0.10    0.45 / 0.35 / 0.10
===========================  ====================  ====================
Overflow                     11 after 27 passes,   none after 11 passes
                             stopped
Demand M2 (r08: 408,579)     \-                    319,038
Demand M3 (r08: 683,849)     \-                    618,424
Demand M4 to M7              \-                    949,984 (r08: 787,362)
Wire                         \-                    1,322,597 um (r08:
                                                   1,313,907)
===========================  ====================  ====================

With 0.60 on M2 one cell of the routing grid, at (193.2, 120.8) um, kept 14
wires for 3 tracks: it lies in the register read multiplexer of the 40
clients' offset registers (OA22, OAI22 and OR4 cells of one bit of every
client, 83 cells in 7 by 6 um). The second setting was kept and committed.

Setup before repair at global routing was -42.64 ps over 594 endpoints, the
worst at the enable of a clock gate (u_regs.g_client[19].u_nominal_gate);
repair inserted 45 buffers and resized 85 cells, and ended at +0.156 ps.
Hold repair is skipped at this stage (a 30 ps margin below zero, section 3
of runs/r08_first_full_pass.rst).

3. Detailed routing
===================

Detailed routing started at 07:35 with 8 threads and up to 64 passes. Its
first pass, by share of its work list, against r08:

=========  =======================  =======================
Share      r10                      r08
=========  =======================  =======================
10%        5 min, 0, 17.9 GB        7 min, 0, 18.0 GB
20%        9 min, 0, 27.3 GB        13 min, 0, 27.3 GB
30%        14 min, 11,524, 31.6 GB  19 min, 15,028, 31.8 GB
=========  =======================  =======================

The columns give elapsed time, violations and memory. The continuous
integration run of commit c3bd89f ran beside it on 4 cores, from 07:43 to
08:04.
At 40% (25 min) it had 11,524 violations. At that pace the first pass alone
would have ended near 10:00, and the router writes nothing until its last pass,
so a routed database, a GDS and a whole sign-off run could not have been made
within the session. The router was stopped and started again at 08:26 with one
pass (``DETAILED_ROUTE_END_ITERATION=1`` on the command line, not committed):
the layout then keeps the first pass's violations, and the sign-off run lists
them.

The one-pass router's progress, with the same columns (its time counts from
the end of pin access, near 08:41):

=========  =======================  =======================
Share      r10, one pass            r08
=========  =======================  =======================
50%        40 min, 11,524, 35.1 GB  40 min, 15,028, 34.7 GB
60%        56 min, 21,544, 35.7 GB  59 min, 28,595, 35.3 GB
70%        75 min, 21,544, 38.1 GB  79 min, 28,595, 36.8 GB
80%        90 min, 29,966, 42.2 GB  about 98, 39,631, 40 GB
=========  =======================  =======================

A swap file of 16 GB was added during the pass, since r08 had peaked at
44.5 GB of the machine's 47 GB.

4. End of the run
=================

The machine was shut down at about 10:40, at 80% of the first pass, and its
build folder was lost with it. No routed database, GDS or sign-off report of
r10 exists. At 80% the pass had 24% fewer violations than r08's at the same
share, in about the same time, which is the only result of the larger
reserve on the pin layers in detailed routing. Run r12 repeats the whole flow
from a clean clone with these settings.
