.. ===========================================================================
.. r13_whole_run.rst  Whole make signoff with the fixes of r13a
.. ===========================================================================

=========================================
Run r13: Whole Sign-off with r13a's Fixes
=========================================

1. Run
======

Run r13 is ``make signoff`` in a clone of the project with an empty build
folder, on the machine of r12 (15 cores, 47 GB, no swap file), with every
stage at the Makefile's 12 threads and no setting on the command line but
the sign-off command's record option:

.. code-block:: none

   make signoff SIGNOFF_ARGS="--record -j 12"

It started from commit 8467e81 and was stopped twice in the clock tree's
timing repair (section 2). After each stop the fix was committed, the clone
was brought to the new commit, and ``make signoff`` was started again in the
same build folder, so the stages whose inputs had not changed (synthesis to
detailed placement) were kept by their content stamps, and the clock tree and
every later stage ran from commit 205d156. The run is therefore not a single
start from an empty build folder.

2. Clock tree
=============

The first attempt gave the timing repair after the tree a setup margin of
35 ps and a hold margin of 20 ps (Kannur-CSB Floorplan Data, section 6).
Setup repair reached +0.2 ps of slack after 154 passes and then went on
without progress:

.. code-block:: none

   repair_timing -setup_margin 35 -hold_margin 20 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 1431 endpoints with setup violations.
        154* |  0 | 125 | 39 | 1 | 2 | +0.0% |  0.217 | 0.0 | 0.0 | 1431 | u_store.g_client\[36\].write_place\[7\]$_SDFF_PP0_/D
        750* |  0 | 187 | 83 | 2 | 4 | +0.0% |  0.216 | 0.0 | 0.0 | 1431 | u_store.g_client\[36\].write_place\[7\]$_SDFF_PP0_/D

It was stopped, and setup repair was bounded to 1,000 passes. In the second
attempt it ended after 2,130 s with +28.7 ps of setup and 39 endpoints under
the margin, but hold repair then found 15,796 endpoints under its 20 ps
margin and had inserted 7,186 buffers (+4.0% of area) without moving its
worst or total slack, which the 35 ps setup margin held:

.. code-block:: none

   [INFO RSZ-0046] Found 15796 endpoints with hold violations.
       10380 |  6 | 7186 | 0 | +4.0% | -19.455 | -487.956 | u_loop.g_lane[0].gmp_proportional_2[34]$_DFF_P_/SI

It was stopped. The third attempt bounds setup repair to 300 passes, keeps
r12's hold margin of 10 ps, and lets hold repair use the setup slack down to
zero:

===============================  ==================  ==================
After the tree                   r12                 r13
===============================  ==================  ==================
Setup, placement parasitics      +0.71 ps            +29.8 ps (29
                                                     endpoints under
                                                     35 ps)
Hold, placement parasitics       +7.12 ps            -0.79 ps
Endpoints under the hold margin  1,821               2,125
Setup repair                     not bounded         637 s
===============================  ==================  ==================

3. Global routing
=================

Global routing ended without overflow after four extra passes. The padded
placement has 7% more wire, and global-route parasitics show the store's read
data far worse than the placement estimate did:

===============================  ==================  ==================
Global routing                   r12                 r13
===============================  ==================  ==================
Overflow                         none                none
Wire                             1,322,597 um        1,414,740 um
Usage of capacity                26.9%               31.8%
Setup before repair              -42.64 ps, 594      -83.20 ps, 609
                                 endpoints           endpoints
                                                     (``u_store.read_data[172]``)
Setup after repair               +0.156 ps           +0.090 ps
Hold after repair (5 ps margin)  not repaired        +5.06 ps, 128
                                                     buffers
===============================  ==================  ==================

The setup margin of 35 ps was held at the tree with placement parasitics, and
global routing's estimate took 113 ps of it on the store's read data, so the
margin belongs at global routing, where r12's shift was measured, and the
repair there needs a bound like the tree's.

4. Detailed routing
===================

Detailed routing runs with 12 threads and the router's own pass limit. Its
passes are given in the following table, with r12's for comparison.

=========  ==============================  ==============================
Pass       r13: time, violations, peak     r12: time, violations, peak
=========  ==============================  ==============================
0          41 min 44 s, 47,973, 32.8 GB    65 min 11 s, 53,247, 46.7 GB
1          63 min 28 s, 7,725, 38.9 GB      85 min 41 s, 10,550, 47.8 GB
2          44 min 45 s, 5,826, 38.9 GB      not run
3          running                         not run
=========  ==============================  ==============================

Within the first pass, r13 had 10,844 violations at 30% (r12: 11,524) and
19,654 at 60% (r12: 21,544), with 21.8 GB and 25.5 GB against r12's 32.6 GB
and 37.3 GB. The sparse rail vias thus brought the memory and the time down
as the probe of r13a showed, while the padded placement lowered the first
pass's violations by only 10%. Most of them are still on M2 and M3 (recheck,
end-of-line keep-out and short markers):

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      982    947      0   3319      0   1644      0    753      0    111      0      9
   Recheck             40   9331      0   5695      0   1345      0    299      0     35      0      0
   Short                0   3108    186   1411     57   1273     93    573     12    133      4     11
   eolKeepOut           0   8832      0   1560      0   1875      0    341      0     75      0      0

After the second pass (pass 1) M3 spacing and M2 end-of-line keep-out lead:

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing      391    130      0   1327      0    358      0    102      0     14      0
   Recheck             30    754      0    430      0     42      0      2      0      0      0
   Short                0    230     11    245      3    185      1     19      0      4      0
   eolKeepOut           0   1257      0    400      0    640      0    111      0     12      0

The peak of 38.9 GB in pass 1 is within the 40 GB budget, with no swap file.

5. Setup margin at global routing
=================================

Global routing with the setup margin of 35 ps and the repair bounded to 300
passes (flow/pre_global_route.tcl as changed after r13) was run on r13's
clock-tree database in a build folder of its own, with 3 threads beside r13's
detailed routing. It was not routed in detail.

=================================  ==================  ==================
Global routing on r13's tree       r13 (margin 0)      margin 35 ps,
                                                       bounded
=================================  ==================  ==================
Endpoints under the margin         609                 1,358
Setup after repair                 +0.090 ps           +18.2 ps (24
                                                       endpoints under
                                                       35 ps)
Hold after repair (5 ps margin)    +5.06 ps, 128       +5.06 ps, 129
                                   buffers             buffers
Timing repair                      502 s               1,215 s
=================================  ==================  ==================

.. code-block:: none

   [INFO RSZ-0094] Found 1358 endpoints with setup violations.
       final |  0 | 854 | 133 | 1 | 36 | +0.1% |  18.244 | 0.0 | 0.0 | 24 | u_loop.g_client\[18\].u_sent_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 1215 seconds: repair_timing -setup_margin 35 -hold_margin 5 -repair_tns 100 -max_iterations 300 -verbose

With r12's shift of 35 ps from global-route to routed parasitics, +18.2 ps
would leave about -17 ps after routing, against -35 ps with no margin. The
next run carries the margin at global routing.

6. Placement picture
====================

The placed layout of r13 (``make place-image``) shows the cells spread evenly
over the core, where r12's picture showed dense clusters and empty areas in
the south-west, the north-west and under the keep-out.

.. image:: ../doc/images/kannur_csb_r13_place.png
