.. ===========================================================================
.. r15_whole_run.rst  Whole run with the M7 grid of 8.64 um
.. ===========================================================================

==========================================
Run r15: Whole Run with the Denser M7 Grid
==========================================

1. Run
======

Run r15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
f55e564 with an empty build folder, on the Makefile's 12 threads and the
committed settings, with no pass limit. Its flow is r14's with the grid of
that commit: M7 straps at 8.64 um instead of 17.28 um, chosen on r14's cells
with the flow's own grid estimate (record of run r14, section 8). The
placement does not see the M7 straps, so the stages up to global routing
repeat r13's closely. The machine is the one of r12 to r14 (15 cores, 47 GB,
no swap file).

2. Stages to detailed routing
=============================

The stages' times and peaks are given in the following table (ORFS logs).

====================  ==========  ===========
Stage                 Time        Peak memory
====================  ==========  ===========
Synthesis             3 min 17 s  0.9 GB
Floorplan and grid    1 min 9 s   1.3 GB
Global placement      9 min 20 s  2.3 GB
Resizing and detail   1 min 49 s  1.5 GB
Clock tree            12 min 22 s 3.1 GB
Global routing        18 min 38 s 4.6 GB
====================  ==========  ===========

Global routing has no overflow. M7's capacity fell from 1,053,433 to 972,842
by the added straps, and routing used 2.98% of it (r14: 2.94%):

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              985401        172002           17.46%             0 /  0 /  0
   M7              972842         28989            2.98%             0 /  0 /  0
   Total          6334651       2032054           32.08%             0 /  0 /  0

The setup repair at global routing reached +34.2 ps against its 35 ps margin
(one endpoint left under it, a context macro's write data), and hold +5.04
ps; r13-grt35, which r14 routed, had +18.2 ps.

3. Detailed routing
===================

Detailed routing started 46 minutes into the run. While it ran, the router
of r14's ECO, which had been started before it (record of run r14, section
7), was killed by the kernel for memory as this router began.

Detailed routing converged to no violation in eight passes, 2 h 55 min 22 s
in all, with a peak of 38.4 GB in the router's report (39.3 GB for the
process), on 12 threads and with no swap file. The passes are given in the
following table (router's log; r14's figures for comparison).

====  ============  ==========  ============  ==========
Pass  r15 time      r15 viol.   r14 time      r14 viol.
====  ============  ==========  ============  ==========
0     34 min 20 s   48,412      44 min 55 s   48,653
1     45 min 45 s   7,861       70 min 14 s   7,879
2     33 min 22 s   5,954       49 min 43 s   5,798
3     22 min 32 s   395         25 min 12 s   268
4     5 min 54 s    19          7 min 15 s    30
5     4 min 45 s    5           6 min 42 s    7
6     2 min 55 s    5           1 min 27 s    6
7     23 min 56 s   0           1 min 25 s    6
8                               11 min 55 s   0
====  ============  ==========  ============  ==========

The routed block has 1,168,667 um of wire and 1,419,848 vias (r14:
1,172,268 um and 1,422,261). r14's passes ran in part beside other runs, so
the times compare only roughly.

4. ECO stage
============

The ECO stage then ran as the flow's last stage, at commit f55e564.
Extraction in its own session wrote the SPEF. The repair read setup +4.90
ps and hold -6.37 ps (fast corner) on the routed block, inserted 8 slew
buffers in 7 nets and 73 hold buffers (211 endpoints) and resized one cell,
reaching setup +6.53 ps and hold +5.02 ps in its own view. 82 cells were
new, resized or moved, 80 pins changed net, and 165 nets lost their wires.

Its detailed routing met DRT-1231 early in the first pass, at
``u_regs.g_client[16].map_entry[3]`` pin SE, an untouched scan-enable pin.
The retry removed that net's wires (net23951) and routed again: 2,951
violations after the first pass (28 min 32 s, 33.5 GB). In the second pass
the router stopped with DRT-1231 again, at ``u_store.write_word_w2[276]``
pin SI. The script of f55e564 retries only once, so the stage failed and
``make signoff`` stopped there, with no sign-off run. The script now allows
three router runs (commit after f55e564), which has not been run yet.

5. What this run does not show
==============================

- No sign-off figure: setup, hold, slew and the IR drop of the new grid are
  unmeasured on this block. The sign-off of the routed block before its ECO
  was not run either, for lack of time in the session.
- The reduced outline was not reached.
- The stages up to detailed routing are kept in the run's build folder, so
  the next run of ``make signoff`` in that clone starts at the ECO.
