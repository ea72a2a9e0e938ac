.. ===========================================================================
.. r12_whole_run.rst  Whole make signoff from a clean clone
.. ===========================================================================

=======================================
Run r12: Whole Sign-off from a Clean Clone
=======================================

1. Run
======

Run r12 is ``make signoff`` in a clean clone of commit 2cd5ff8 with an empty
build folder, on a new machine of the same kind (15 cores, 47 GB and a swap
file of 16 GB added by hand):

.. code-block:: none

   make signoff NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1 \
       SIGNOFF_ARGS="--record -j 12"

Every stage ran with 12 threads. The pass limit of the detailed router is the
only setting given on the command line; it is there so that the routed
database, the GDS and the sign-off run fit in one session. The router reads
it as the last pass to run, so it ran two passes (0 and 1). The stages up to
global routing repeated runs r08 and r10 exactly: the same figures at every
stage, as the table shows.

=================================  ==============  ==============
Figure                             r12             r08 and r10
=================================  ==============  ==============
Setup after the clock tree         +0.71 ps        +0.71 ps
Hold after the clock tree          +7.12 ps        +7.12 ps
Hold buffers at the clock tree     825             825
Global routing wire                1,322,597 um    1,322,597 um
Setup endpoints before GRT repair  594             594
=================================  ==============  ==============

The machine was faster than the one of r08 and r10. Synthesis took 4
minutes, placement 9, the clock tree 11 and global routing 20 (r08: 25 to 35
minutes for placement and 20 for the clock tree).

2. Detailed routing
===================

Pin access took 8 minutes. The first pass, by share of its work list,
against the one-pass router of r10 (8 threads):

=========  =======================  =======================
Share      r12 (12 threads)         r10 (8 threads)
=========  =======================  =======================
10%        3 min, 0, 18.7 GB        5 min, 0, 17.9 GB
30%        8 min, 11,524, 32.6 GB   14 min, 11,524, 31.6 GB
50%        20 min, 11,524, 36.4 GB  40 min, 11,524, 35.1 GB
80%        43 min, 29,966, 42.7 GB  90 min, 29,966, 42.2 GB
100%       65 min, 35,662, 44.4 GB  not reached
=========  =======================  =======================

The columns give elapsed time, violations and memory. The violation counts
equal r10's at every share, so the router repeats exactly at a fixed thread
count and also across 8 and 12 threads. The first pass ended with 53,247
violations (r08: 65,715), 1,089,771 um of wire and 1,449,101 vias, at a peak
of 46.7 GB:

=================  ======  ======  ======  ======  ======  ======
Violation          M2      M3      M4      M5      M6      M7
=================  ======  ======  ======  ======  ======  ======
End-of-line keep   9,903   1,988   2,445   507     66      12
Recheck            9,509   6,094   1,569   320     37      3
Short              3,340   1,652   1,412   617     123     21
Metal spacing      1,083   3,738   1,758   876     153     23
End of line        1,613   563     464     91      16      4
=================  ======  ======  ======  ======  ======  ======

Cut spacing added 902 on V3, 815 on V4, 81 on V5 and 16 on V6, and M1 had
1,012 spacing and 53 recheck violations. Against r08, the larger reserve on
the pin layers cut the violations on M2 from 31,847 to 25,448 and moved wire
up: M7 carried 17,501 um (r08: 12,381).

The second pass took 86 minutes, with the machine swapping (up to 5.4 GB of
swap in use, peak 47.8 GB), and ended with 10,550 violations, 1,087,059 um of
wire and 1,425,704 vias:

=================  ======  ======  ======  ======  ======  ======
Violation          M2      M3      M4      M5      M6      M7
=================  ======  ======  ======  ======  ======  ======
End-of-line keep   1,749   584     1,056   189     39      3
Metal spacing      213     1,645   506     164     41      6
Short              371     442     293     54      13      6
Recheck            653     440     49      1       0       0
End of line        370     175     225     40      8       0
=================  ======  ======  ======  ======  ======  ======

Cut spacing added 335 on V3, 233 on V4, 25 on V5 and 13 on V6, M1 had 550
spacing and 31 recheck violations, and M4 one corner-spacing violation. The
antenna check after routing found no violations, so no diodes were added.
Detailed routing took 2 h 40 min in all.

3. Timing ECO on the routed database
====================================

``make eco`` was started on r12's routed database while the sign-off run
went on, with 8 threads. Its first start stopped after repair, because
detailed_route refuses its layer options (DRT-0509); flow/eco.tcl was
amended (commit 8f0a17f) and the clean clone brought up to that commit at
14:35, while the sign-off run was in its checks. The amended stage read,
with parasitics extracted by the platform's rules:

==================  ==========================  =========================
Figure              Before repair               After repair
==================  ==========================  =========================
Setup (worst, TNS)  -35.13 ps, -909.3 ps        +0.64 ps, 0
Setup endpoints     127                         0
Hold (worst)        -15.54 ps, 15 endpoints     not repaired
==================  ==========================  =========================

Setup repair resized 20 cells, cloned one and swapped the pins of two. Hold
repair reported its first iteration and inserted nothing; the worst hold
path runs from scan_in[0] to the scan input of a packer register. The stage
then removed the wires of the 152 nets touched and started detailed_route.
The router did not keep the routing: its first pass began again over the
whole block (10% after 7 minutes with no violations and 31.5 GB, as in a
first route), so the stage costs a full detailed route. With the sign-off
run swapping beside it (10 GB of swap in use), the stage was stopped at
15:00. No ECO database was written.

4. Sign-off run
===============

The clock tree's database gave way to the routed one at 14:13, the GDS was
streamed at 14:20, and ``signoff run signoff/kannur_csb.toml --record -j 12``
ended with SIGNOFF FAIL after 46 minutes. It ran on the checkout of commit
2cd5ff8 until 14:35 and of 8f0a17f after that (section 3), which changed the
bench, the documents, the route stage's digest and the ECO script, none of
which a check read after 14:35: the bench and mutants had compiled the bench
of 2cd5ff8 by 14:23. Both modes, func and shift, were timed at SS, TT and FF.

Twenty-one checks passed: size, placement, structure, design, grid, bench,
equiv, crossings, coverage, parasitics, corners, power, macros, gatesim,
rtl, mutants, exceptions, clocks, constrained, sdc and goals. Six failed:

============  ===================================================================
Check         Misses
============  ===================================================================
routing       34 of 38 items, 8,219 violations, 1,035 shorts
drc           17 of 20 items, 50,870 markers in 113 of 561 windows
lvs           446 shorted groups, one joining VDD and VSS
slack         setup -35.1 ps at SS (127 endpoints); hold -6.5 ps at FF (3)
electrical    slew over 0.32 ns at 80 pins (SS); scan_in[13] has no port buffer
ir            VSS drop 3.09% (21.6 mV) against 3%; VDD 2.45%
============  ===================================================================

Lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. The lock was not compared, because the clean clone lies outside the
project's usual place, and continuous integration compares it instead. The
configuration freezes nothing yet, and the record check wrote the figures to
runs/signoff.csv, which is committed with this record.

Main figures of the run:

==============================  ====================
Figure                          Value
==============================  ====================
Cells (buffers and ties aside)  90,275 (synthesis 98,080)
Placed cells                    108,039
Cell area                       19,346 um2
Utilization                     48.9% of the core
Wire                            1,087,059 um, 1,425,704 vias
Setup, worst (func SS)          -35.1 ps
Hold, worst (func FF)           -6.5 ps
Clock latency (clk_core, SS)    451 ps, skew 97 ps
Power (workload, TT)            220.6 mW, 177.2 mW of it in the macros
Static drop                     VDD 2.45%, VSS 3.09%
==============================  ====================

Most of the drc markers are on V8 (47,495 spacing and 2,586 exact-width
markers). Signals end at M7, so only the power grid has V8 cuts: the mesh's
vias between M8 and M9 and the stacks from M6 to M9. The grid check passed,
and which of the two arrays breaks the rule is not traced yet. The rest lie at the routing violations, most of them near the
north pins around (110, 136) um and at the corner of the keep-out around
(175, 147) um. The 10.8 um bins with the most router violations, from
``make drc-map`` on the router's report:

=====================  ==========
Bin (lower left, um)   Violations
=====================  ==========
(172.8, 140.4)         553
(108.0, 129.6)         530
(183.6, 108.0)         517
(183.6, 140.4)         345
(140.4, 129.6)         233
=====================  ==========

The worst tenth of the 325 bins that hold any violation holds 54% of them.
The worst setup path runs from a store bank register through the read
multiplexer to the store's read data register. The worst hold path runs from
scan_in[0] to the scan input of the first flop of chain 0.

5. Project checks
=================

The project's own checks ran after the sign-off command:

===================  =======  ==============================================
Check                Result   Figure
===================  =======  ==============================================
Latency              pass     8 cycles (at most 9)
Floorplan, final     failed   stopped after utilization (50.9% of 46,048
                              um2): the wire's bounding box came back as an
                              unwrapped optional
Scan shift           pass     16 chains on the final netlist (1,833 or 1,834
                              flops, 82 on clk_reg); a cut link rejected
Four-state reset     pass     no unknown control output; the run without
                              core reset rejected
===================  =======  ==============================================

The floorplan check was mended after the run (commit 090a616: the routes are
read point by point) and run again on r12's final database with
``make check-final``: utilization 50.9%, keep-out empty and blocked on every
routing layer, pins on their sides (322 west, 295 east, 114 north, 14
south), 20 macros facing as planned, 16 scan chains of one clock each,
signals on M2 to M7, and 10,844 of 106,627 logic cells SLVT (10.2%, at most
25%). Its bad case now holds a route inside the keep-out, which is reported.

6. Open after the run
=====================

Every miss of the sign-off run stands in signoff/pending, one row for each
item with its figure (65 rows). The routing, drc and lvs misses come from the
detailed route stopped after two passes; the next run lets it converge. The
ECO stage restarts detailed routing over the whole block (section 3), so the
timing ECO is better made before detailed routing or by a stage that keeps
the routes. The V8 markers, the VSS drop 0.09 points over its limit, the
slew misses and the unbuffered scan_in[13] are open. The figures of this run
are for the bench of 2cd5ff8: the bench of commit 0303dce catches 29 of 30
mutants where this run's caught 26.

7. Power grid vias after the run
================================

The flow's DEF of r12 gives the stacks from M6 to M9 a V8 array of 3 by 21
cuts of 0.040 um at a pitch of 0.078 um, 0.038 um apart, where the rule
asks for 0.057 um. flow/pdn.tcl now gives the stacks a pitch of 0.114 um,
as the mesh between M8 and M9 has. The floorplan alone was built with it in
a side build (synthesis of r12, 4 threads), streamed to GDS and given to
``signoff run --only drc`` with the same windows as r12:

==================  =================  ====================
Rule                r12 (full layout)  Floorplan, new pitch
==================  =================  ====================
V8.S.1-2            47,495             388
V8.W.1              2,586              380
M7.W.2              275                230
M8.S.1              18                 14
==================  =================  ====================

The floorplan holds no signal wire, so the M7.W.2 and M8.S.1 markers come
from the grid too: the M7 pads of the stacks under the 1.6 um M9 straps are
1.6 um wide, over the 0.64 um that M7 allows. The remaining V8 markers are
not traced yet. The floorplan's other markers come from its cells, all
unplaced at the origin, and are not judged here. The stacks now have fewer
cuts (2 by 14 on V8), and the drop with them has not been measured.
