.. ===========================================================================
.. r18_reduced.rst  Reduced outline: clock tree and global-route repair
.. ===========================================================================

===================================================
Run r18-reduced: Reduced Outline's Global Routing
===================================================

1. Run
======

Run r18-reduced gives the reduced outline (322.92 x 152.82 um) a global
routing that the detailed router can start from. It starts from the
placement and clock tree of run r17-reduced (commit a18f415, 12 threads),
whose build folder was still on the machine, and whose placement and tree
inputs are those of the commits since. The probes of section 3 ran in a
copy of that folder at 3 threads, beside run r18's stages of the full
outline; the last global routing (section 4) ran in a clean clone of the
commit that carries the change, on the Makefile's 12 threads, with ``make
grt OUTLINE=reduced``, which kept synthesis to the tree by their stamps
and redid global routing only.

2. The repair's closing swap, alone
===================================

In r17-reduced, the setup repair at global routing (35 ps margin, 300
passes) reached +0.96 ps in its passes and then, in its closing step that
swaps cells of the critical paths to the fastest threshold voltage, went
to -15.1 ps with 739 endpoints under the margin. The probes of r17-reduced
had measured the closing swap only together with the word counts' useful
skew. Here the stage was run again on r17-reduced's own tree, with the
flow's variable SKIP_CRIT_VT_SWAP = 1 set for global routing alone (ORFS
log of stage 5_1_grt, 3 threads):

=====================================  ================  ================
Figure                                 r17-reduced       Swap left out
=====================================  ================  ================
Worst slack in the passes              +0.960 ps         +0.960 ps
Cells resized in the passes            217               217
Cells resized in all                   587               217
Setup at the end of the repair         -15.133 ps        +0.960 ps
Endpoints under the 35 ps margin       739               86
Worst endpoint                         words[5] of 21    gmp_proportional
Hold at the end, buffers               +5.047 ps, 68     +5.027 ps, 20
=====================================  ================  ================

The passes are the same line for line (pass 436 of both logs); the closing
swap of 370 cells is the whole difference. In run r18 the full outline's
repair, from the same flow, reached +17.3 ps in its passes and +34.2 ps
after a closing swap of 207 cells (record of run r18, section 2), so the
swap helps one outline and hurts the other. At the tree, with placement
parasitics, it helped the reduced outline too: without it the tree's
repair ended at +16.3 ps with 35 endpoints under the margin, against
+32.4 ps and 1 (probe C of section 3). Why the swap hurts at the reduced
outline's global routing was not traced. A likely cause is that each
swapped cell's nets are routed again before the slack is read, and the
denser outline (54% against 51%) gives those routes detours, but this was
not measured.

The reduced outline therefore runs its own global-route hook,
``eco/reduced_global_route.tcl``, which sources the flow's and leaves the
closing swap out. The full outline's hook and stamps are unchanged, so
run r18's results stand for the committed flow.

3. Clock tree probes
====================

The worst endpoints of r17-reduced are the store's word counts, behind
their clock gates on the tree builder's second tree. The builder puts the
452 clock gates (ICGs) on a tree of their own, which it clusters as macros
(groups of 4, 67 um across), and pads the root of the register tree with
five delay buffers to meet it. Three settings of its options were tried on
r17-reduced's placement, each with the tree's repair:

=======================================  =================  ====================
Option                                   Tree's setup       Tree's hold repair
=======================================  =================  ====================
None (r17-reduced)                       +32.4 ps, 1        1,817 endpoints,
                                                            8 buffers, +4.5 ps
``-no_insertion_delay`` (probe A')       +35.4 ps, 0        6,317 endpoints,
                                                            -167.8 ps at the
                                                            start, -70.5 ps
                                                            after 2,024 buffers
``-no_insertion_delay`` and              +19.0 ps, 91 [1]   6,317 endpoints,
``-balance_levels`` (probe B)                               -70.5 ps at the end,
                                                            153 buffers
``-delay_buffer_derate 0.5`` (probe C)   +16.3 ps, 35 [1]   1,817 endpoints,
                                                            8 buffers, +4.5 ps
=======================================  =================  ====================

[1] Probes B and C ran with the tree's closing swap left out as well.

Without insertion delays, the builder puts the clock gates on the register
tree as plain sinks, one tree of depth 8 for all 5,012 sinks; the gated
registers then come a gate and its subtree after the others, and hold
fails at 6,317 endpoints by up to 168 ps. The tool reports
``-balance_levels`` as obsolete (CTS-0132), and it changed nothing. The
derate of the delay buffers left the tree's hold repair exactly as before,
so it did not change the balance either. None of the three is in the
flow. Probe A' was stopped in its hold repair, after 3,380 passes, and
probe B in the global routing that followed its tree.

4. Global routing with the reduced outline's hook
=================================================

With the hook committed (commit 088248a), ``make grt OUTLINE=reduced`` in a
clean clone of that commit, on a copy of r17-reduced's build folder and
the Makefile's 12 threads, kept synthesis, floorplan, placement and the
tree by their stamps and redid global routing in 29 min 45 s (peak 4.6
GB), beside run r18's detailed router. It repeats the probe of section 2:
no overflow, 1,381,827 um, 33.48% of capacity, and:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              639633        343060           53.63%             0 /  0 /  0
   M3             1110929        636120           57.26%             0 /  0 /  0
   M7              917342         35329            3.85%             0 /  0 /  0
   Total          5924533       1983777           33.48%             0 /  0 /  0

       final |       1 |     217 |      122 |      2 |     7 |    +0.1% |    0.960 |  ...  |     86 | u_loop.g_lane\[0\].gmp_proportional_3\[36\]$_DFF_P_/D
       final |       0 |      20 |            0 |    +0.0% |   5.027 |   0.000 | u_phase.offset_t2[6]$_DFF_P_/D

Setup ends at +0.96 ps with 86 endpoints under the 35 ps margin, and hold
at +5.03 ps with 20 buffers. The full outline at the same stage (run r18)
used 52.14% of M2 and 56.98% of M3 and ended at +34.2 ps.

This database waits for detailed routing. Not run in this session: the
reduced outline's detailed routing (more than four hours here, and it
cannot run beside run r18's router for memory), its ECO, sign-off, pin
comparison on routed layouts, views and release. Whether +0.96 ps at
global routing is enough is open: on the full outline the routed block
stood 21.6 to 35.3 ps below its global-route figure before the ECO (runs
r12, r14 and r15), which the reduced outline's ECO would have to recover.
