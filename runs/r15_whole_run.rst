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

5. ECO stage, second attempt
============================

In the next working session the clone's ECO script was brought to commit
be77e21 (three router runs; the change touches flow/eco_route.tcl only, so
the stages before the ECO kept their stamps), and the ECO and the parts of
``make signoff`` for the full outline were run in the same build folder
(by a shell script outside the repository: ``make eco``,
then ``signoff run`` with ``--record``, ``check-latency``, ``check-final``,
``scan-shift`` and ``ci-fourstate``, as the target runs them). The reduced
outline's part of the target was left out (section 7). The ECO stage took
3 h 1 min (15:26 to 18:28).

The repair repeated that of section 4 exactly: setup +4.90 to +6.53 ps,
hold -6.37 to +5.02 ps, one slew miss (_114848_/A, 322 ps) before it, 82
cells new, resized or moved, 80 pins, 165 nets without wires. The router
ran three times. The first stopped early in its first pass with DRT-1231 at
``u_regs.g_client[16].map_entry[3]`` pin SE, the second in its third pass
at ``u_store.write_word_w2[276]`` pin SI, as in section 4; each time the
net's wires were removed and the router started again. The third run ended
at the router's limit of 64 passes (router's log; peak 39.8 GB in the
router's report):

====  =====================  ==========  ==========
Run   Pass                   Time        Violations
====  =====================  ==========  ==========
2     0                      32 min 8 s  3,250
2     1                      31 min 8 s  2,951
3     0                      25 min 4 s  6,207
3     1                      24 min 26 s 5,908
3     2                      14 min 42 s 5,907
3     3                      15 min 14 s 3,107
3     4                      7 min 2 s   2,963
3     5                      2 min 52 s  2,957
3     6 to 63                0 s each    2,957
====  =====================  ==========  ==========

Of the 2,957 markers left (``make drc-map`` reading, by hand, the ECO's
report ``eco_drc.rpt``), 2,939 are on clock nets that carry the tree's
non-default rule of double spacing, nearly all M1 and M2 spacing to the
rails (1,110 on M1, 1,826 on M2). The other 18 are 4 shorts (one M6 short
between ``u_store.g_bank[0].g_column[1].u_ram.write_data[32]`` and the ECO's
net26928, one M2, and two M3 shorts of ``_007966_`` to VDD at (93.3, 86.1)
um), 6 cut-spacing markers on V4 and V5 at ECO nets (net26928, net26932,
net26936), 6 recheck markers at the pin of net23951 (the first DRT-1231
net), and an M4 spacing and end-of-line pair at the store macro
``u_store.g_bank[2].g_column[0]``. The route stage had ended with no
violation, which suggests that the router counts the rule differently on a
routed block; that was not probed further. Sign-off's routing check holds nets with a non-default
rule to the kit's spacing and found 0 rule violations, 0 shorts and 0
opens; its lvs found 0 shorts and 0 opens, and its drc passed on 113 of
561 windows. Whether the 18 other markers are real was not settled by
anything run here: they stand as an open item. The wire totals after the
ECO are 1,168,870 um and 1,421,435 vias (before: 1,168,667 um and 1,419,848),
with 108,031 nets wired and 131 without (before: 107,866 and 296).

6. Sign-off
===========

``signoff run`` on the ECO's results (``--record``, 18:28 to 18:56) ended
SIGNOFF FAIL with 25 checks passed, and every failed item was a row of
signoff/pending under which nothing failed any more: setup at func SS,
slew at FF in both modes and the VDD drop. The figures:

- setup +4.9 ps at func SS (a store bank register to ``read_data[30]``),
  +236 ps at TT and +310 ps at FF; shift mode +634 ps at SS;
- hold +2.5 ps at FF and +22.5 ps at SS, in both modes;
- slew: no pin over 0.32 ns, worst 286 ps at SS;
- static drop VDD 2.00% (14.0 mV) and VSS 1.66% (11.6 mV), both at the
  funnel's leftover macro ``u_funnel.g_part[1]`` (r14: 3.07% and 2.81%);
- routing, drc, lvs, clocks (latency 513 ps at SS, skew 116 ps), power
  (221.6 mW at TT, 177.2 in the macros), equivalence and the rest passed;
  die area 52,138.7 um2 against the goal of 52,140.

The project's checks passed: latency 8 cycles (limit 9), the floorplan
check with 0 rules failed (SLVT share 11.1%), scan shift through all 16
chains with the cut-link case rejected (200 s), and the four-state reset
simulation with its negative case.

The four pending rows were then removed, and ``signoff run --release`` was
started on the same results. It ended SIGNOFF PASS (29 checks passed;
frozen, antenna, rebuilt, levels and faults not applicable; 19:30 to 19:58),
with the release bars applied and the figures within the record. Hand-off views were built from the
same results with ``make views`` (4 min 37 s): every check passed and the
abstract without scan_en was rejected.

7. What this run does not show
==============================

- It is not one ``make signoff`` from a clean checkout: the stages up to
  detailed routing ran at f55e564 in one session, the ECO and sign-off at
  f55e564 with be77e21's ECO script in the next, and the parts of the
  target were started one by one.
- The reduced outline was not reached here; it was placed and globally
  routed in a clone of e52b05e (run r16-reduced in the run table: no
  overflow, but the setup repair at global routing ended at -15.1 ps with
  739 endpoints under its 35 ps margin, against +24.2 ps for r14c), and its
  detailed routing was not started for lack of memory beside this ECO and
  of time after it.
- The 18 router markers outside the clock nets' rule (section 5) are not
  explained.
