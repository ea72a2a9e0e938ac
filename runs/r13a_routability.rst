.. ===========================================================================
.. r13a_routability.rst  Causes of r12's routing misses, and their fixes
.. ===========================================================================

=============================================
Run r13a: Causes of the Routing Misses of r12
=============================================

1. Runs
=======

Run r13a is a set of short runs on the databases of run r12 and on a working
build of the flow as changed here, which decided the settings of run r13. Each
detailed router probe ran the first pass of ``detailed_route`` on r12's
global-route database (``5_1_grt.odb``) and was stopped after it had shown
its memory and violations. Placements were built from r12's synthesis with 4
threads each.

2. Where the violations are
===========================

The routed layout of r12 was binned in 10.8 um squares with its cells, pins
and the router's last report (10,550 violations after two passes). The worst
tenth of the bins holds 57.6% of the violations.

=================  ==========  ======  ==========  ==========  ====================================
Bin (um)           Violations  Cells   Cell area   Pins/um2    Logic
=================  ==========  ======  ==========  ==========  ====================================
(172.8, 140.4)     553         490     0.45        21.2        calendar decode (AO32, AND3, OR4)
(108.0, 129.6)     530         551     0.65        18.0        store words, clock gates, BUFx12
(183.6, 108.0)     517         361     0.66        12.3        offset registers and read select
(183.6, 140.4)     345         360     0.34        16.5        calendar decode
(140.4, 129.6)     233         381     0.68        14.0        register file
=================  ==========  ======  ==========  ==========  ====================================

The calendar decode computes ``client_active`` from every slot's
``cal_client`` and ``cal_enable``: 40 clients by 40 slots of 6-bit compares,
placed at the north edge between the calendar registers and the rate loop's
inputs. Its bins hold no flop and less than half their area in cells, but the
most pins. Across all occupied bins, violations correlate with pin density
(0.37) more than with cell area (0.29), flops (0.11) or the mean span of the
nets (0.13). The offset registers and their read select are the third bin, so
the register file's read-back is one cause among several, not the main one,
and the RTL was left as frozen.

3. Placement
============

Two placements were built on the new floorplan (section 4), both
routability-driven with the keep-out's obstructions lifted and the pin-layer
reserve read by the placer. The placer's log shows that routability mode now
settles:

.. code-block:: none

   [INFO GPL-1005] Routability final weighted congestion: 1.0539
   [INFO GPL-1012] Total routability artificial inflation: 386.70 (+2.08%)
   [INFO GPL-1014] Final placement area: 19460.02 (+4.86%)

With one site of padding on each side of every cell:

.. code-block:: none

   [INFO GPL-1004] Minimum Feasible Density        0.5600 (cell_area / free_area)
   [INFO GPL-1012] Total routability artificial inflation: 329.51 (+1.53%)
   Took 515 seconds: global_placement -density 0.6 -pad_left 1 -pad_right 1 -routability_driven -timing_driven ...

The bins of the three global placements (r12 and the two new ones) are
compared in Kannur-CSB Floorplan Data, section 5. Padding took the densest bin
from 20.5 pins per um2 (r12) to 14.6 and the bins over 14 pins per um2 from 32
to 2, for 7.7% more half-perimeter wire. It was kept. Neither placement was
routed in detail here.

4. Power grid
=============

The grid of Kannur-CSB Specification, section 10 (M7 straps under the M9
straps, core M5 straps to the macros' top and bottom edges) was built on the
floorplan alone, streamed to GDS and given to ``signoff run --only drc``
(``make grid-drc``):

.. code-block:: none

   FAIL  drc          3 of 20 items passed, 211 s
           fail pending/rule/M7.W.2: nothing fails under the pending row kannur_csb:drc:rule/M7.W.2: remove the row
           fail pending/rule/M8.S.1: nothing fails under the pending row kannur_csb:drc:rule/M8.S.1: remove the row
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 34453 markers lie in 5 rules that stock blocks break too, and are not judged

Every failing item is a pending row of r12's routed layout under which the
floorplan has nothing, so the grid itself shows no judged marker in the
windows drawn, where the old grid showed 388 V8.S, 380 V8.W.1, 230 M7.W.2 and
14 M8.S.1 (runs/r12_whole_run.rst, section 7). The markers not judged are
AUX.2 enclosure markers of V2, V4, V5, V6 and V7, which stock blocks show too.
A script over the same floorplan found no M5, M6 or M7 grid shape of one
supply touching one of the other, and both supplies over each of the 1,864
rows in the channels between macros. The grid was built again with the V1 cut
pitch of section 5 and checked in the same windows and in a second draw of
113 windows (``--seed 1``):

.. code-block:: none

   PASS  drc          3 of 3 items passed, 42 s
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 36877 markers lie in 5 rules that stock blocks break too, and are not judged

Run r13's sign-off DRC judges the grid with the routed layout.

The worst drop of r12 (VSS, 21.6 mV at (149.5, 114.5) um) lay on the row
rail at y = 114.48 um, 1.78 um above the store's upper edge (112.70 um). The
old grid kept its core straps 2.16 um away from every macro edge, so that rail
had no strap over the 66 um width of the store and was fed from its ends; the
rails below the store (y under 11.9 um) showed the same. The new grid runs the
core M5 straps to the macros' top and bottom edges. Its drop is judged in r13.

5. Detailed router memory
=========================

The router's per-step lines in r12 show where the memory grows:

.. code-block:: none

   [INFO DRT-0267] cpu time = 01:17:02, elapsed time = 00:06:58, memory = 2000.41 (MB), peak = 2140.64 (MB)
   [INFO DRT-0267] cpu time = 00:02:32, elapsed time = 00:00:36, memory = 3957.81 (MB), peak = 4090.09 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:02:34, memory = 18677.20 (MB).
   [INFO DRT-0267] cpu time = 11:42:24, elapsed time = 01:05:11, memory = 43546.40 (MB), peak = 46708.54 (MB)

Pin access ends at 2.0 GB and track assignment at 4.0 GB, and the rest comes
in the first pass of detailed routing. Its region query counts
``V1 shape region query size = 4436290``, and the grid's DEF shows rail vias
such as ``via1_2_320760_18_1_8910_36_36``: one V1 cut every 0.036 um along
each rail. Four probes of the first pass compare as follows:

==========================  ==========  ========  ========  ========  ========  =============
Probe                       Pin access  10%       20%       30%       50%       Violations at
                                                                                30%
==========================  ==========  ========  ========  ========  ========  =============
r12, 12 threads             7 min       18.7 GB   27.8 GB   32.6 GB   36.4 GB   11,524
4 threads                   18 min      16.0 GB   stopped   stopped   stopped   stopped
11 threads, jemalloc        5 min       16.4 GB   25.3 GB   stopped   stopped   stopped
11 threads, no rail V1      4 min       11.5 GB   17.3 GB   19.9 GB   22.4 GB   11,520
==========================  ==========  ========  ========  ========  ========  =============

The probes at 4 and 11 threads ran beside placements and were stopped by a
memory guard once they had passed 10% and 20%. A third of the thread count cut
the memory at 10% by 14%, and an allocator that returns freed memory (with 11
threads) by 12%, so the memory is held data. Without the rail V1 cuts it fell by about 38% at 30% and 50%,
and the pass ran twice as fast (50% in 9 min 47 s against 19 min 46 s), with
the same violations. The cut pitch of the rails' V1 connection is now
0.54 um, which keeps 1 cut in 15. Its effect on the drop is judged in r13.

6. Not run
==========

The ECO stage was not run again here, so whether its detailed route reroutes
only the touched nets is not shown yet. Neither new placement was taken
through the clock tree or global routing in this set; run r13 does so with
every change together.
