.. ===========================================================================
.. r20_reduced.rst  Reduced outline: threshold-voltage ECO and sign-off
.. ===========================================================================

=========================================================
Run r20-reduced: Reduced Outline's ECO and Sign-off
=========================================================

1. Run
======

Run r20-reduced takes the reduced outline from the clean detailed route of
run r19-reduced (16 passes, no router violation) through a new ECO to
sign-off. It ran in the project's main checkout with the build folder of
runs r18 and r19-reduced: every stage of the reduced outline up to the
routed block, and the full outline's results of r18, were kept by their
content stamps, so the routed block is r19-reduced's. The ECO ran with
``NUM_CORES=8``.

The full outline's ECO could not serve this block: its repair closed
timing with 43 new or resized cells, but its router stopped with DRT-1231
(pin without access point) at untouched scan pins in each of three
attempts (record of run r19-reduced, section 3). The misses on the routed
block were few, 11 setup endpoints (worst -13.52 ps, total -78.50 ps) and
6 hold endpoints (worst -5.56 ps), on paths with 25 ps to over 300 ps on
their other side, so the reduced outline's ECO (eco/reduced_eco.tcl)
swaps cells only to their twins of another threshold voltage. The _R, _L
and _SL masters of one cell have the same size and pin shapes, which the
script compares before each swap, so no cell moves, no wire changes and
no router runs; fill and supply connections stand as routed. The Makefile
selects that script for the reduced outline in place of the full
outline's two ECO scripts, so the full outline's stamps stand.

2. ECO, first form (commit 92a5f9a)
===================================

The script walks the worst setup path and tries each data cell, the
launching register included, at the next faster voltage, and keeps the
swap that gains most at the endpoint, so long as neither worst slack
falls below its floor (the 5 ps margin, or the value before the try where
that is lower). Then the same for hold with slower voltages, where the
capturing register and the clock buffer that drives it are also tried
faster. The stage (extraction, swaps, fill, final report and GDS) took
about 17 min; the swaps alone 8 min 19 s. From the ECO's log:

.. code-block:: none

   ECO: before the threshold-voltage swaps
   worst slack max -13.52
   worst slack min -5.56
   tns max -78.50
   ECO: 56 cells swapped to another threshold voltage, none moved or resized
   ECO:   12 x HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
   ECO:   1 x OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L
   ECO:   1 x AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
   ECO:   7 x SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   ECO:   17 x BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   ECO:   7 x BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   ECO:   11 x SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   ECO: after the threshold-voltage swaps
   worst slack max 5.16
   worst slack min 1.06
   tns max 0.00

Setup took 17 swaps: 12 hold buffers of the phase bank's offset paths
(``u_phase.hot_t1`` to ``u_phase.offset_t2``), taken from R to L, each
worth about 37 ps at its endpoint with 42 ps or more of hold left there,
two gates, and three launching registers taken from L to SL. Hold took 39:
17 first buffers of input and scan-in ports (R in place of L, 2 to 5 ps
each), 11 launching registers of scan and register-to-register links (R in
place of L, 6 to 11 ps each), and on the capturing side four registers and
seven leaf clock buffers taken from L to SL. Three input-port endpoints
stayed under the 5 ps margin, where no swap gained more:
``u_packer.pin_valid`` (+1.06 ps), ``u_packer.pin_mask[31]`` (+3.21 ps)
and ``u_packer.pin_client[5]`` (+3.90 ps).

3. Sign-off of the first form
=============================

``make signoff-reduced SIGNOFF_ARGS=--record`` on that ECO gave SIGNOFF
FAIL for kannur_csb_reduced: 27 checks passed, and frozen and clocks
failed. The run recorded its 16 figures in runs/signoff.csv. Its figures
(report.json of build/signoff/kannur_csb_reduced):

==========================  =========================================
Item                        Value
==========================  =========================================
Setup, func SS              +5.16 ps (TT +245.9 ps, FF +296.6 ps)
Setup, shift SS             +624.8 ps
Hold, func FF               +2.90 ps (TT +11.8 ps, SS +22.5 ps)
Static IR drop              2.42% (16.9 mV)
Power at TT                 221.3 mW (177.2 mW in the macros)
Die area                    49,348.6 um2 (goal at most 49,349)
Wire length                 1,141,085 um, 1,429,096 vias
Routing, DRC, LVS           passed; 0 router violations
Clock                       504 ps latency at SS, 102 ps skew
Equivalence, rtl            passed (compared with scan_en at 0)
==========================  =========================================

The two failures:

- ``clocks``, port skew at func SS and TT: one of 660 port registers,
  ``u_regs.cal_client[207]``, was clocked 57.67 ps after their mean at
  SS (49.02 ps at TT), against 47.05 ps. Its leaf buffer,
  ``clkbuf_leaf_188_clk_core_regs``, was not among the ECO's swaps, so
  the miss comes from the reduced outline's tree. Section 4 mends it.
- ``frozen``, logic: 25,588 changes against the full outline's final
  layout, each ``its cell or an input differs``. A one-off comparison of
  the two netlists in sign-off's frozen folder (not kept as a check) traced
  every input of every scan flop and clock gate through buffers to its
  first other cell: the SI inputs of 25,572 scan flops differ, and with
  the 16 scan_out ports that makes 25,588; every D and SE input has the
  same source. The reduced outline stitches its chains by its own
  placement and reorders them by its own clock tree, as the full outline
  does (flow/scan_stitch.tcl, flow/scan_reorder.tcl), so the chain order
  differs from the full outline's. This stays open in signoff/pending.
  Keeping the full outline's order in the reduced flow would need hold
  repair on links between clock leaves (8,109 of 24,199 such links missed
  hold on run r07 before the reorder) and a new placement, tree and
  detailed route.

The project's checks in the same make: latency 8 cycles (limit 9), the
floorplan check (54.1% of 43,276 um2 against 54.3% +-1.5, strip of 8.64
um), scan shift through all 16 chains on the final netlist with its bad
cases, and the four-state reset simulation.

4. ECO, second form
===================

The script was given a first step: the clock buffers of a listed register,
from its leaf up, at most three, are swapped to faster twins until its
clock edge at the slow corner comes the asked time earlier, under the same
floors. For ``u_regs.cal_client[207]``, asked 15 ps, its leaf and the
branch buffer above it (``clkbuf_5_27_0_clk_core_regs``) went from L to SL
and its edge came 18.00 ps earlier in the ECO's view; the timing steps
then made the same 56 swaps as the first form, in the same order (the
two logs' swap lines compared one by one), 58 in all, and ended at the
same +5.16 ps and +1.06 ps. The stage took 13 min 48 s at commit
55a9269.

5. Sign-off of the second form (commit 55a9269)
===============================================

``make signoff-reduced SIGNOFF_ARGS=--record NUM_CORES=8`` was run again
at commit 55a9269, with the pending row for the ``[frozen]`` logic item
(section 3) in signoff/pending. It gave SIGNOFF OPEN for
kannur_csb_reduced in about 52 min (its checks from 20:23 to 21:15), and recorded its figures in
runs/signoff.csv. Its figures (report.json):

==========================  =========================================
Item                        Value
==========================  =========================================
Setup, func SS              +5.16 ps (TT +245.9 ps, FF +296.1 ps)
Setup, shift SS             +624.9 ps
Hold, func FF               +2.90 ps (TT +11.8 ps, SS +22.5 ps)
Static IR drop              2.42% (16.9 mV)
Power at TT                 221.3 mW (177.2 mW in the macros)
Clock                       504 ps latency at SS, 94 ps skew
Port skew                   41.2 ps (at most 47.05 ps)
Die area                    49,348.6 um2 (goal at most 49,349)
Wire length                 1,141,085 um, 1,429,096 vias
Routing, DRC, LVS           passed; 0 router violations
==========================  =========================================

The verdict line: ``SIGNOFF OPEN kannur_csb_reduced (not signed off): 28
passed; open: frozen; not applicable: antenna, rebuilt, levels, faults,
record``. The clocks check now passes (16 of 16 items), so the ECO's clock
swap mended the port skew. The frozen check's logic item reports the same
25,588 changes as in section 3 and is open under its pending row; its
ports and pin-order items pass. The frozen figures count, against the full
outline's final layout, 969 cells added, 1,569 removed, 7,189 resized and
107,743 moved, and 108,237 nets rerouted: the reduced outline is placed,
clocked and routed anew by its own flow.

The project's checks in the same make, on the second form's final
database, passed as in section 3: latency 8.0 cycles (limit 9), the
floorplan check (0 rules failed; 54.1% against 54.3% +-1.5), scan shift
through all 16 chains with the cut-link and stale-write cases rejected,
and the four-state reset simulation with its case without core reset
rejected. The make ended with ``make signoff: every part passed`` in 82
min 12 s, since an open verdict exits with 0; the verdict is not a pass.
The Makefile now reads the verdict from report.json after the command and
counts only PASS: on this run's report it prints ``sign-off verdict:
OPEN`` and fails, on r18's it passes, and with no report it fails.

6. Views, pin comparison and picture
====================================

``make views OUTLINE=reduced`` and ``make check-views OUTLINE=reduced`` on
the second form's final database passed in 10 min 4 s, beside the sign-off
run: the netlist's 745 ports in the abstract (322.92 x 152.82 um, origin
8.64 um above the frame's) and in both Liberty models, 107,442 nets in
each SPEF, both SDC files, and the copy without ``scan_en`` rejected on
that pin alone. The first form's views had passed the same checks.
``make pin-compare`` of r18's final full layout against the reduced
outline's final layout gave ``PINS PASS: 745 pins, 322 west, 114 north and
295 east identical, 14 south raised by 8.640 um in order`` on each form
(runs/pin_compare_excerpt.txt). The
routed picture is doc/images/kannur_csb_reduced_route.png
(``make final-image OUTLINE=reduced``).

7. Release run
==============

``signoff run signoff/kannur_csb_reduced.toml -D
results=build/flow/results/asap7/kannur_csb/reduced_eco -D
full=build/flow/results/asap7/kannur_csb/full_eco -D full_layout=6_final
--out build/signoff/kannur_csb_reduced_release --release`` was run from
commit f0898d5, which holds the figures that section 5 recorded, on the
second form's results. It gave, in 52 min 21 s:

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  frozen       2 of 3 items passed, 431 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kannur_csb_reduced (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, so the pending logic item fails
there. Every other check passed, and the figures lay within the record.
Release 1.0 of the reduced outline therefore goes out from this routed
database as not signed off.

8. Not done
===========

- The ``[frozen]`` logic item stays open (section 3): the reduced outline's
  scan chains are ordered by its own placement and tree. Neither keeping
  the full outline's order in the reduced flow nor its hold cost was tried.
- The ECO leaves three input-port hold endpoints under its 5 ps margin in
  its own view; no swap of the kit's voltages gains more there, and a
  hold buffer would need the router that this ECO avoids.
- The ECO's own view and sign-off agree on setup (+5.16 ps both) and
  differ on hold (+1.06 ps in the ECO's two-corner session, sign-off
  +2.90 ps at FF with one corner loaded); the difference was not traced.
- The late port register was named in the script from the first
  sign-off's report; the script does not find such registers itself.
- No whole ``make signoff`` from a clean checkout covers the reduced
  outline: its route is r19-reduced's, kept by stamps in this build
  folder.
