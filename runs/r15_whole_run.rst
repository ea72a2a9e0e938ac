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
