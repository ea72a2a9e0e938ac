.. ===========================================================================
.. r08_first_full_pass.rst  First run from a clean checkout to GDS
.. ===========================================================================

========================================
Run r08: First Full Pass to GDS
========================================

1. Run
======

Run r08 is ``make signoff`` (``NUM_CORES=8``) in a clean clone of the
repository with an empty build folder, on the frozen RTL (the RTL of commit
07a66f1) and the derived outline of 322.92 by 161.46 um. It started on commit
86e80be. The clock tree hook and the global routing settings were changed while
it ran, each time before the stage that reads them: the clone was brought to the
new commit and ``make signoff`` started again, and the content stamps kept every
stage whose inputs had not changed. Synthesis, floorplan and placement are
therefore those of 86e80be, the clock tree that of ee585cc, and global routing
onward that of ff3153e; flow files of the earlier stages are equal in all three.

2. Clock tree
=============

The tree hook reordered the scan chains by the clock tree (links across leaf
nets 24,141 to 5,813) and gave each macro a clock buffer of its own (doc/
floorplan.rst, section 3). The flow's constraints, read again once the tree was
built, gave these figures at the slow and fast corners together, with
placement parasitics:

==========================================  ===================
Setup before repair                         -156.9 ps, 957 endpoints
Hold before repair (10 ps margin)           -113.4 ps, 1,821 endpoints
Setup after repair                          +0.71 ps
Hold after repair                           +7.12 ps
Hold buffers inserted                       825
clk_core setup skew (report_clock_skew)     307.7 ps, between a clock gate's
                                            clock pin (282 ps) and a register
                                            (561 ps), slow corner
==========================================  ===================

The worst setup paths before repair ended at clock gate enables: the core reset
flop drives every gate enable through a buffer tree of seven levels, while a
gate's clock pin arrives about 200 ps before the registers.

3. Global routing
=================

With the platform's reserve of a quarter of every layer, global routing left
the south-west corner of the keep-out over capacity after 30 passes (first
attempt, stopped). The routes between the north pins and the region east of
the corner meet there. With the reserve of M4 to M7 lowered to a tenth
(``flow/pre_global_route.tcl``), global routing ended with no overflow after 10
passes: 1,313,907 um of wire, 26.9% of the capacity used (M2 41.8%, M3 47.9%,
M4 28.7%, M5 21.0%, M6 15.0%, M7 1.9%).

4. Detailed routing
===================

Detailed routing started at 03:21 with 8 threads. Its first pass (of up to 64)
reported, by share of its work list:

=========  ==========  ===========  ============
Share      Elapsed     Violations   Memory
=========  ==========  ===========  ============
10%        7 min       0            18.0 GB
30%        19 min      15,028       31.8 GB
50%        40 min      15,028       34.7 GB
60%        59 min      28,595       35.3 GB
70%        79 min      28,595       36.8 GB
80%        about 98    39,631       40 GB
100%       149 min     47,933       42.8 GB
=========  ==========  ===========  ============

The first pass ended after 2 h 29 min with 65,715 violations (peak memory
44.5 GB of the machine's 47 GB), 1,091,112 um of wire and 1,501,870 vias. Most
are on the pin layers, where the placement is densest:

=================  ======  ======  ======  ======  ======  ======
Violation          M2      M3      M4      M5      M6      M7
=================  ======  ======  ======  ======  ======  ======
End-of-line keep   12,570  3,584   3,038   549     90      42
Recheck            9,260   6,515   1,654   257     33      2
Short              5,974   2,920   1,364   485     87      12
Metal spacing      1,527   5,198   1,628   792     147     34
End of line        2,516   1,104   582     96      22      14
=================  ======  ======  ======  ======  ======  ======

Cut spacing added 1,094 on V3, 696 on V4, 70 on V5 and 38 on V6; M1 had 1,065
spacing and 61 recheck violations. M7 carried 12,381 um of wire, about 1% of
the total. The run could not finish within the session and was stopped in its
second pass. A placement at a lower target density (run r09, 0.52 in place of 0.60), meant
to spread the cells over the empty parts of the core that the picture of r07
shows, was made once the router had stopped, on the same synthesis and
floorplan. Cell area in bins of 5.4 um, and one pass of global routing without
congestion passes on each placed layout (before the clock tree):

==============================  ==========  ==========
Placed layout                   r08 (0.60)  r09 (0.52)
==============================  ==========  ==========
Bin density, median             0.535       0.474
Bin density, 99th percentile    0.678       0.630
Bin density, highest            0.724       0.660
Global routing overflow         1,208       2,404
Global routing wire             1,118,363   1,172,899
==============================  ==========  ==========

The lower density lowers the local pin density, where most routing violations
were, but lengthens the wire by 4.9% and doubles the first-pass overflow. It
has not been routed in detail, so it is not judged yet. The run had not reached the GDS or the whole sign-off
run when this record was written.

5. Checks run on the clock-tree layout
======================================

``signoff run --only gatesim,equiv,structure,crossings,size`` with
``-D layout=4_cts`` passed size (98,080 cells), structure, equivalence (with
scan_en at 0) and crossings. gatesim failed every bench run from random start 3
at core cycle 7: the bench judged reg_rdata while the register reset was still
on its way through the synchronizer. With the bench amended (commit 764ca8f)
gatesim passed 24 of 24 on the synthesis netlist and the clock-tree layout.
The constraint checks (sdc, constrained, exceptions) need a routed layout and
did not run.
