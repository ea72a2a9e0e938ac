.. ===========================================================================
.. r14_route.rst  Detailed routing of r13's flow to convergence, sign-off
.. ===========================================================================

==================================================
Run r14: Converged Detailed Routing and Sign-off
==================================================

1. Run
======

Run r14 continues the flow of run r13 (runs/r13_whole_run.rst) from global
routing to sign-off. It is not a whole run from an empty build folder:

- Synthesis to detailed placement are r13's, from commit 8467e81, and the
  clock tree is r13's, from commit 205d156, in r13's build folder.
- Global routing is run r13-grt35 (run table): r13's clock-tree database
  with the global-route hook of commit b0cdd10, whose setup repair keeps a
  35 ps margin and is bounded to 300 passes. It gave +18.2 ps of setup with
  global-route parasitics, no overflow, and 129 hold buffers.
- Detailed routing, fill, the final report and GDS ran in a clone of commit
  5d76887 beside the locked copy, with that database copied into an empty
  build folder, through the Makefile's one-step targets (the stamps of the
  copied stages belong to r13's commits, so ``make route`` would have placed
  again):

.. code-block:: none

   make step-do-5_2_route step-do-5_3_fillcell step-do-5_route step-do-5_route.sdc \
        step-do-finish step-do-gds

Every step used the Makefile's 12 threads and the committed settings, with no
pass limit. The flow files that these steps read (flow/config.mk and the
route and final hooks) are the same at 5d76887 and at the commits after it
that this record cites. The machine is the one of r12 and r13 (15 cores,
47 GB, no swap file). The reduced outline was placed, given its tree and
globally routed beside it on 2 threads (run r14c in the run table).

2. Detailed routing
===================

The router converged to no violation in nine passes, 3 h 39 min in all, with
a peak of 37.8 GB (DRT-0267; 38.7 GB for the whole process by
/usr/bin/time), within the budget of four hours and 40 GB:

====  ==================  ============  ==========  ===================
Pass  Kind                Time          Violations  Peak memory
====  ==================  ============  ==========  ===================
0     first               44 min 55 s   48,653      34.0 GB
1     optimization        70 min 14 s   7,879       37.8 GB
2     optimization        49 min 43 s   5,798       37.8 GB
3     optimization        25 min 12 s   268         37.8 GB
4     optimization        7 min 15 s    30          37.8 GB
5     guides tiles        6 min 42 s    7           37.8 GB
6     guides tiles        1 min 27 s    6           37.8 GB
7     guides tiles        1 min 25 s    6           37.8 GB
8     stubborn tiles      11 min 55 s   0           37.8 GB
====  ==================  ============  ==========  ===================

Passes 0 to 2 match r13's (41 min 44 s, 63 min 28 s and 44 min 45 s; 47,973,
7,725 and 5,826 violations); passes 1 and 2 ran a few minutes longer here,
with the reduced outline's placement and global routing on two more threads
beside them. From pass 3 on the router repairs only the regions with
violations, and the count fell from 5,798 to 268 in one pass. The routed
block has 1,172,268 um of wire and 1,422,261 vias (r13 after pass 2:
1,171,971 um).

3. Sign-off run
===============

``signoff run signoff/kannur_csb.toml -D results=build/flow/results/asap7/kannur_csb/full
--out build/signoff/kannur_csb --record -j 12`` read the routed block before
its ECO (the flow's variant ``full``), in the clone at commit 0885f46, whose
checked files are those of 5d76887 apart from the ECO script and the
Makefile, which no check reads. It ended SIGNOFF FAIL after 45 minutes: 22
checks passed, and the locked limits were compared (lock passed). Routing,
drc and lvs failed only on the rows of the pending list that r12's misses
had left and under which nothing failed any more. The real misses are four:

=====================  =========================================================
Item                   Figure
=====================  =========================================================
slack setup/func/SS    -3.4 ps over 14 of 57,086 endpoints (20.5 ps in all),
                       ``u_packer.word_client[1]`` to
                       ``u_store.g_client[6].words[4]``
electrical slew/FF     37 pins over 0.32 ns in both modes at FF only, worst
                       332 ps at ``_099268_/A``; all 37 lie on ``net20754``,
                       driven by placement buffer place20755 (BUFx10) to 108
                       sinks; the same pin has 296 ps at SS
ir drop/VDD            3.07% (21.5 mV) at the VDD pins of
                       ``u_funnel.g_part[0].u_leftover_ram`` at (224.5, 25.8)
                       um; VSS 2.81%
=====================  =========================================================

The nine worst VDD nodes are all supply pins of register-file macros (the
funnel's leftover macros and the store's third column), while the average
drop is 2.1 mV: the drop lies in the macros' own feed, the macro grid's
0.12 um M5 straps at a 2.16 um pitch over their M4 bars, rather than in the
core grid that r12's VSS miss pointed to. Against r12:

=============================  =====================  ======================
Figure                         r12 (two passes)       r14
=============================  =====================  ======================
Router violations              10,550                 0
Routing check                  8,219 violations,      clean
                               1,035 shorts
drc (judged rules)             50,870 markers         0 (62,638 markers in
                                                      the 17 rules that stock
                                                      blocks break too)
lvs                            446 shorted groups     clean
Setup, func SS                 -35.1 ps, 127          -3.4 ps, 14 endpoints
                               endpoints
Hold, worst (FF)               -6.5 ps                +1.2 ps
Slew                           80 pins at SS, worst   37 pins at FF only,
                               360 ps                 worst 332 ps
Port buffers                   scan_in[13] without    every port buffered
Static drop                    VDD 2.45%, VSS 3.09%   VDD 3.07%, VSS 2.81%
Die area                       52,138.7 um2           52,138.7 um2 (goal at
                                                      most 52,140: met)
Placed cells                   108,039                109,591
Wire                           1,087,059 um           1,172,268 um
Power (workload, TT)           220.6 mW               221.6 mW
Clock latency, skew (SS)       451 ps, 97 ps          500 ps, 98 ps
=============================  =====================  ======================

The grid's DRC was judged on 113 of the 561 windows that the deck samples
with its default seed. The figures went to runs/signoff.csv.

4. ECO stage
============

``make eco-now`` ran the ECO stage (flow/eco.tcl) on the routed block three
times on 12 threads. Its repair read the same figures each time, with the
platform's extraction: setup -3.37 ps, as sign-off's -3.366 ps, and hold
-6.32 ps at the fast corner where sign-off, with one corner loaded at a time,
measured +1.2 ps. It inserted one slew buffer (two nets found at the 10%
margin), 13 hold buffers (17 endpoints, to +5.0 ps) and resized one cell and
swapped one cell's pins for setup (62 endpoints under the 5 ps margin, to
+7.18 ps). The second slew repair found one net and changed nothing on it.
With the unchanged cells locked, the detailed placer moved only the 15 new
and resized cells (6.6 um in all), and 33 nets lost their wires; 108,172
nets kept theirs.

- The first attempt stopped after the repair on a script fault: dbWire's
  getLength gives Tcl no number (fixed in commit 0885f46).
- The second ran beside the sign-off run and was killed by the kernel for
  memory at 30.5 GB, in detailed routing.
- The third ran beside the sign-off run's last checks. Its detailed routing
  went over the whole block: 0 violations at 10% of the first pass (2 min
  57 s, 27.2 GB), 0 at 20% (5 min 45 s, 38.6 GB), then 2,125,585 at 30%,
  with the process at 46.9 GB of the machine's 47. It was stopped there.

- A fourth attempt, from commit 52d384c, split the stage: the repair
  session wrote the repaired database, and a second session routed it
  without the timer. The repair gave the same figures. The router again
  walked the whole block: 0 violations at 10% (2 min 19 s, 23.2 GB) and 20%
  (4 min 36 s, 34.7 GB), then the same 2,125,585 at 30% (7 min 14 s,
  41.4 GB). It was stopped there, before its first report.

A probe then ran the router alone on the routed block as the route stage
left it (5_route.odb, no ECO change, 12 threads): 0 violations at 10% and
20%, and 1,576 at 30% (7 min 32 s, 34.7 GB), where it was stopped. So the
router walks the whole block on any routed database, as in r12's ECO, and
already finds some violations on one that it routed clean itself; but the
two million come from what the ECO changes. Those changes are few: fill
removed, 15 cells placed, 33 nets without wires, and global routing run
incrementally. A second probe removed the fill and opened and closed the
incremental global routing with no change before routing: 1,216 violations
at 30% (6 min 43 s, 32.9 GB), and no jump. So the jump comes with the
repair itself: the new and resized cells, their legalization, or the 33
nets routed anew. Which of them causes it is not traced. That second
probe went on through the first pass: 1,859 violations at 60%, 2,612 at
80%, and at 90% (20 min 34 s, 37.1 GB) the router stopped with DRT-1231, a
scan-enable pin of a packer register without access point
(``u_packer.g_client[18].stored[194]``, pin SE), on a net that nothing had
touched: the case that the ECO's retry is for. Tcl received only
"DRT-1231", with the pin named in the log alone, so the retry in
flow/eco_route.tcl, which reads the pin from the error, would not have
found it; it now also reads the router's other wording, and still stops
with the error when the pin is not named. The separate
session cut the memory at 30% of the pass from 46.9 to 41.4 GB, which is
still too close to the machine's 47 GB. No ECO database was written; the
sign-off figures above are those of the routed block before it, and the
ECO cannot stand as the flow's last stage until its routing ends clean.

5. Project checks
=================

The project's own checks ran on the routed block before its ECO, in the
clone at commit 0885f46:

================================  ==============================================
Check                             Result
================================  ==============================================
``make check-latency``            PASS, 8 cycles against 9
``make check-final``              every rule passes: utilization 50.9% against
                                  51.0% +-1.5, keep-out empty and blocked, pins
                                  on their edges, 20 macros, 16 chains of one
                                  clock, signals on M2 to M7, SLVT 11.0% of
                                  logic cells against 25%
``make scan-shift``               SCAN PASS, 16 of 16 chains on the final
                                  netlist (162 s); the copy with a link cut in
                                  chain 7 fails on that chain alone
``make ci-fourstate``             FOURSTATE PASS; the run without core reset is
                                  rejected
================================  ==============================================

6. What this run does not show
==============================

- It is not a whole ``make signoff`` from an empty build folder: the stages
  up to global routing come from r13 and r13-grt35, at their commits.
- ``make signoff`` now reads the ECO variant and goes on to the reduced
  outline, and neither has a routed result: a whole run with both outlines
  would need two detailed routes of about 3 h 40 min each at 37.8 GB, which
  cannot run side by side on this machine and do not fit one session after
  the other.
- The grid's DRC was judged on the default draw of windows only.
- The views were built from this routed block before its ECO (``make views``
  with its full results, commit 5c87f5b, 9 min 29 s on 2 threads beside
  r15's routing) and pass ``make check-views``, whose bad copy without
  scan_en is rejected; they are not the views of a signed-off block.
- The ECO's routing has not run to its end (section 7), so setup and the
  FF slew stay open on this block.

7. The ECO's router jump traced
===============================

A third probe (12 threads) read the routed block, extracted its parasitics
in the session as flow/eco.tcl then did, removed the fill, opened and closed
the incremental global routing with no change, and ran the router. It
reproduced the ECO's figures: 0 violations at 20% of the first pass (5 min
53 s, 35.4 GB, where the second probe had 28.2 GB), then 2,127,017 at 30%
(8 min 41 s, 41.9 GB), with the router's "marker bloat 4x width but could
not find two grids" warnings, which the ECO's log also holds (147) and the
second probe's does not. So the jump is not the repair's doing: a database
written after extraction in the same session carries wires that the router
no longer reads as it routed them. The cause of the change inside the
extraction was not looked into.

Fix (commits 40cc4ad, 41150b5 and fecde1f): the ECO reads its parasitics from SPEF,
written in a session of its own (flow/eco_extract.tcl, which writes no
database) or taken from a sign-off run (ECO_SPEF_DIR), and flow/eco_route.tcl
writes the routed database before the extraction of its report. The router
runs under tee, so that a DRT-1231 pin is read from its log. The repair's
list of changed cells now also takes a pin that changed net without its cell
moving (the setup repair's pin swap) and the nets of a removed cell.

Run 6 of the ECO on r14 (repair from sign-off's SS and FF SPEF, 12 threads):

- Repair (commit 40cc4ad; 3 min 51 s with a routing start that failed on
  a script fault, 5.3 GB): the same as before, setup -3.37 to +7.18 ps and
  hold -6.32 to +5.05 ps in its own view, 3 slew buffers in 3 nets
  (net20754, net20799, net20807, about 75 sinks each moved to the new
  nets), 13 hold buffers, 1 cell resized to a faster threshold, 1 pin swap;
  17 cells new, resized or moved, 37 nets without wires; 108,170 nets kept
  their wires and 170 had none. A comparison of the routed and repaired
  databases found 238 pins on another net, on 34 nets, none of which kept
  wires; the repair alone with fecde1f's list counts the same 238 pins and
  39 nets.
- Routing: no jump. 1,277 violations at 30% of the first pass (7 min 28 s,
  32.0 GB), 1,973 at 60%, 2,735 at 80% (21 min 59 s, 35.4 GB). Then
  DRT-1231 at a scan-enable pin that nothing had touched,
  ``u_packer.g_client[19].stored[194]`` pin SE (the second probe had
  the same pin of client 18). The retry read it from the log, removed the
  wires of its net (net24293) and ran the router again: a second first
  pass of 29 min 18 s ended with 5,938 violations (peak 36.3 GB).
- The first optimization pass had just begun when the kernel killed the
  router for memory: the whole run r15 had been started beside it and
  reached its own detailed routing at that moment, which its stage times
  (46 minutes to detailed routing) had made foreseeable. No ECO database
  was written. Whether the ECO's routing converges is therefore still not
  shown.

8. Grid estimate
================

With the VDD drop at the macros' supply (section 3), the macros' share of
the power was read from sign-off's power list: 8.86 mW for each of the 20,
177 mW of the block's 222 mW. ``make ir-estimate`` (flow/ir_estimate.tcl,
new) built grids anew on r14's routed cells and ran the grid analysis with
the timer's power at the typical corner and default activity (140 mW). It
gives lower figures than sign-off, with the same worst nodes in the same
order, so it compares grids only:

===========================================  ========  ========
Grid on r14's cells (2 threads, 1 min each)  VDD       VSS
===========================================  ========  ========
As routed (M7 at 17.28 um)                   1.98%     1.84%
Built anew from flow/pdn.tcl of r14          1.98%     1.84%
Macros' M5 straps at 1.08 um, not 2.16       1.81%     1.72%
M6 straps at 2.7 um, not 5.4                 1.38%     1.34%
M7 straps at 8.64 um, not 17.28              1.29%     1.06%
===========================================  ========  ========

An M5 strap of 0.24 um is not a width that the platform allows (PDN-0114).
The M7 pitch was taken (commit f55e564): most of a macro's current crosses
M6 sideways to the nearest M7 strap, up to 8.6 um away on 0.288 um, and M7
carried 2.9% of its capacity in signals at global routing, where M6 carried
17.8%. Scaled by sign-off's 3.07%, the estimate puts VDD near 2.0%; that is
an estimate, not a sign-off figure. The new grid's floorplan GDS passed
``signoff run --only drc`` on the default window draw and on seed 1 (113 of
561 windows each; ``make grid-drc`` in a clone of f55e564).
