.. ===========================================================================
.. r21_reduced.rst  Reduced outline with the full outline's scan chains
.. ===========================================================================

============================================================
Run r21-reduced: Reduced Outline with the Frozen Chain Order
============================================================

1. Run
======

Run r20-reduced failed sign-off on one item, ``[frozen]`` logic: the
reduced outline had stitched and reordered its 16 scan chains by its own
placement and tree, so 25,572 SI inputs and the 16 scan_out ports had
other drivers than in the full outline's final layout. Run r21-reduced
gives the reduced outline the full outline's chains, link for link, and
builds it again to detailed routing.

The run started from an empty build folder in the project's main
checkout, on the Makefile's 12 threads. ``make grt OUTLINE=full`` and
``make grt OUTLINE=reduced`` rebuilt both outlines from synthesis; the
full outline's stages repeated run r18's (global routing with no
overflow at 32.08% of capacity, M2 52.14%, M3 56.98%, M7 2.98%, as in
r18). The reduced outline's stages ran at three commits, each redoing
what its change touched (sections 2 to 4).

2. Chains stitched after placement (commit 27959ff)
===================================================

``make`` writes the chains of the full outline's tree-stage layout, each
from its scan input to its scan output through buffers, to
scan_order.txt (eco/scan_order.tcl, on flow/scan_chains.tcl, the chain
walk that flow/scan_reorder.tcl now shares): 27,582 flops in 16 chains.
The full outline's later stages add buffers and sizes only, so these are
the chains of its final layout. In the reduced outline,
flow/scan_stitch.tcl reads that file in place of its own plan (the
variable SCAN_ORDER, set for the reduced outline alone), and the tree
stage skips the reorder. A copy of the file without its last chain was
refused: ``scan_stitch: ... holds 15 of 16 chains and leaves out 1833
scan flops``.

Stitched after global placement, where the full outline stitches, the
chains held, and the ``[frozen]`` check of the two tree-stage layouts
(``signoff run signoff/kannur_csb_reduced.toml --only frozen`` with
``layout=4_cts`` and ``full_layout=4_cts``, 66 s) read 0 changes in logic,
ports and pin order. But the links joined flops that this placement had
put apart. The tree's hold repair found 2,458 endpoints under its 10 ps
margin and inserted 700 buffers (full outline 1,459 and 343), the scan
inputs' nets at the tree came to 423,237 um (full outline 281,836 um, by
a script's sum of their pin boxes) and global routing needed 39.25% of
capacity:

======  ==================  ==================  ==================
Layer   r18-reduced         r21, after          r21, before
                            placement           placement
======  ==================  ==================  ==================
M2      53.63%              55.47%              54.04%
M3      57.26%              61.02%              55.75%
M4                          45.04%              37.15%
M5                          35.31%              22.95%
M6                          29.07%              18.79%
M7      3.85%               9.61%               2.73%
Total   33.48%              39.25%              31.45%
======  ==================  ==================  ==================

That database was not routed: a demand 17% over r18-reduced's on the same
grid risked a route much longer than r19-reduced's 4 h 13 min.

3. Chains stitched before placement (commit 0365c0e)
====================================================

The reduced outline's own placement hooks (eco/reduced_pre_global_place.tcl
and eco/reduced_post_global_place.tcl, selected at the end of
flow/config.mk) stitch the chains before global placement, so that the
placer sees every link; the hook after placement only restores the
keep-out's obstructions. The flow's buffer removal and port buffering
then replace the stitch's two port buffers of each chain with their own
(385 input and 358 output buffers, against 369 and 342), which changes no
link.

At placement the scan inputs' nets summed to 246,614 um, against the full
outline's 182,486 um before its reorder. The tree's hold repair found
2,349 endpoints under the margin and ended at +6.34 ps, with setup at
-1.30 ps (ORFS log, stage 4_1_cts; RSZ-0064, not every endpoint within
the margin). The ``[frozen]`` check of the tree-stage layouts again read
0 changes in logic, ports and pin order (2,753 cells added, 2,173
removed, 6,665 resized).

Global routing then stopped with signal 11 in the setup repair's
buffer-removal move, at pass 337:

.. code-block:: none

   337* |  0 |  64 |  74 |  0 |  4 | +0.0% | 28.643 | 0.0 | 0.0 | 312 | u_loop.sent_read\[8\]$_DFF_P_/D
   Signal 11 received
   13# rsz::Resizer::stitchTrees(...)
   14# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   16# rsz::UnbufferMove::doMove(sta::Path const*, float)

4. Global routing without buffer removal (commit e36329d)
=========================================================

Every endpoint stood at +28.6 ps or more when the repair crashed, so
eco/reduced_global_route.tcl sets SKIP_BUFFER_REMOVAL for the reduced
outline. The stage took 12 min 5 s (peak 4.6 GB):

==============================  ================  ================
Figure                          r18-reduced       r21-reduced
==============================  ================  ================
Overflow                        none              none
Wire length                     1,381,827 um      1,309,841 um
Capacity used                   33.48%            31.45%
Setup after repair              +0.96 ps          +28.6 ps
Endpoints under 35 ps margin    86                4
Hold after repair               +5.03 ps          +5.09 ps
Hold buffers                    20                81
==============================  ================  ================

5. Detailed routing
===================

``make eco OUTLINE=reduced`` started detailed routing at 01:19 on the
Makefile's 12 threads, with a CI run (3 threads, 13 min 36 s) beside its
first pass. Its passes so far, with those of r19-reduced on the reduced
outline's own chains and of the full outline's r18 (router's log):

====  ============  ==========  ==============  ==========
Pass  Time          Violations  r19-reduced     r18 full
====  ============  ==========  ==============  ==========
0     36 min 47 s   48,066      51,092          48,412
1     49 min 9 s    8,900       9,070           7,861
2     45 min 23 s   6,969       7,295           5,954
3     28 min 0 s    534         632             395
4     8 min 37 s    95          196             19
====  ============  ==========  ==============  ==========

Passes 5 to 11 went 32, 31, then 8 to 6; the last markers sat at
clock-tree root nets with the tree's double-spacing rule near (206.6,
108.4) um, as in r19-reduced. The router reached no violation after its
stubborn-tile passes, in 4 h 4 min 51 s in all, peak 38.7 GB (r19-reduced
4 h 13 min, 39.8 GB).

The ECO (eco/reduced_eco.tcl) then read setup +21.15 ps and hold -1.39 ps
in its own view. Every port register lay within its limit (``clk_core``
631 registers, -13.42 to +23.46 ps of their mean of 515.38 ps; ``clk_reg``
77), so no clock buffer was swapped. 54 cells were swapped to slower
twins for hold (52 scan flops and 2 buffers, L to R), to setup +21.15 ps
and hold +5.02 ps in its view. Its closing report listed one slew over
the limit, ``u_funnel.u_merge_gate.u_icg/ENA``, 321.91 ps against 320 ps.

A partial sign-off then ran on the ECO's result, with the full outline's
tree-stage layout as the ``[frozen]`` start, since the full outline's
final layout does not exist in this build folder (``signoff run
signoff/kannur_csb_reduced.toml --only frozen,slack,clocks,electrical -D
full_layout=4_cts``):

.. code-block:: none

   PASS  frozen       3 of 3 items passed, 146 s
   FAIL  electrical   11 of 13 items passed, 614 s
           fail slew/func/SS: 1 pins over; worst u_funnel.u_merge_gate.u_icg/ENA 0.3219 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 617 s
           fail hold/func/SS: -0.000826 ns (at least 0), scan_in[14] to u_loop.g_client[18].step_entry[21]$_DFF_P_/SI; 1 of 57084 endpoints miss

So the ``[frozen]`` logic item now passes on the routed block. Two misses
remain for the ECO: the slew at one clock gate's enable (1.9 ps over) and
hold of 0.8 ps at the first flop of chain 14 at SS in both modes. The
script repairs neither kind: it does not look at slew, and its view of
that input-port path differs from sign-off's. The ``clocks`` check had
not reported when this record was written.

The pin comparison against the full outline's floorplan gave ``PINS
PASS: 745 pins, 322 west, 114 north and 295 east identical, 14 south
raised by 8.640 um in order``. ``make views OUTLINE=reduced`` passed
``make check-views``, and the README's picture of the reduced outline is
this block's (``make final-image``).

6. ECO script
=============

The reduced outline's ECO (eco/reduced_eco.tcl) named one late port
register, found by r20-reduced's first sign-off. With a new placement and
tree that name means nothing, so the script now finds the registers on
port paths itself, by the logic cones of the data ports (clocks, resets
and scan ports aside), groups them by clock, and brings each one whose
clock lies beyond 5% of its clock's period (or 30 ps) less a 12 ps margin
from its clock's mean back toward it by its leaf and branch buffers. On
the full outline's tree-stage database with placement parasitics (a
trial copy of the script that stopped after this step, not kept), it
found 631 port registers of ``clk_core`` (mean arrival 598.38 ps at SS,
held within 35.05 ps) and 77 of ``clk_reg`` (within 188 ps), and left the
``clk_core`` registers between -31.84 and +25.33 ps of their mean.
Sign-off counted 660 port registers on r20-reduced; the two sets were not
compared.

7. Not done
===========

- The full outline's detailed routing, ECO and sign-off in this build
  folder: they cannot run beside the reduced outline's router for memory.
  The reduced outline's ``[frozen]`` start is that final layout.
- ``make signoff-reduced SIGNOFF_ARGS=--record`` against the full
  outline's final layout, and the release run.
- The ECO's repair of the slew and the hold miss of section 5.
