.. ===========================================================================
.. r22_reduced.rst  Reduced outline on the RTL of 4f100d2
.. ===========================================================================

=====================================================
Run r22-reduced: Reduced Outline on the Mended Store
=====================================================

1. Run
======

The reduced outline is laid out on the frozen netlist of commit 4f100d2,
the same netlist that run r22 signed off in the full outline (record of
run r22, section 1, gives the RTL change). Its stages to global routing
ran beside run r22's detailed routing (record of run r22, section 5): the
chains of r22's tree-stage layout (27,583 flops in 16 chains) stitched
before global placement, a tree with 2,582 hold buffers, and global
routing with no overflow at 31.63% of capacity, setup +28.69 ps with 6
endpoints under the 35 ps margin and hold +5.05 ps after 41 buffers.

This record goes on from there, in the main checkout with those stages
kept by their content stamps, on the Makefile's 12 threads:
``make route OUTLINE=reduced``, then ``make signoff-reduced
SIGNOFF_ARGS=--record`` (which runs ``make eco OUTLINE=reduced`` first),
the pin comparison and the views. The frozen start is run r22's final
layout (full_eco/6_final), the block released as 2.0.

Since stages are redone by content, ``make route OUTLINE=reduced`` at
commit 82329e5 kept synthesis to global routing and started detailed
routing at 08:28 on 12 threads, alone on the machine but for one CI run
(3 threads, 12 min 4 s) beside its passes 8 and 9.

2. Detailed routing
===================

The router's passes (router's log; the cumulative time is from the
start of detailed routing), with those of r21-reduced, the last reduced
run that routed to no violation, on the RTL before 4f100d2:

====  ============  ===========  ==========  ============
Pass  Time          Cumulative   Violations  r21-reduced
====  ============  ===========  ==========  ============
0     33 min 58 s   34 min       50,724      48,066
1     56 min 50 s   1 h 31 min   9,680       8,900
2     49 min 43 s   2 h 21 min   8,014       6,969
3     35 min 12 s   2 h 56 min   936         534
4     17 min 20 s   3 h 13 min   319         95
5     18 min 59 s   3 h 32 min   230         32
6     14 min 23 s   3 h 46 min   169         31
7     15 min 23 s   4 h 1 min    157         6 to 8
8     15 min 16 s   4 h 17 min   105         6 to 8
9     14 min 8 s    4 h 31 min   97          6 to 8
====  ============  ===========  ==========  ============

r21-reduced's record gives its passes 7 to 11 together, at 8 to 6
markers, and it reached no violation in its later passes, in 4 h 4 min
51 s.

Peak memory was 36.5 GB. Pass 10, the first of the guide-tile passes,
had reached 10% with 97 violations after 26 min, and the run was
stopped there at 13:26, as not converging within the session: from pass
5 on each pass took about a quarter of an hour for a tenth to a third
fewer markers, with 54 passes left. The router writes no database before
its last pass, so nothing of this routing is kept; the stages to global
routing stand in the build folder by their stamps.

The report of pass 5 (``scripts/drc_map.py`` on 5_route_drc.rpt-5.rpt,
bins of 10 um):

.. code-block:: none

   230 violations in reports/asap7/kannur_csb/reduced/5_route_drc.rpt-5.rpt
   type                        M2       M3       M4       M5       M6       M7       V2       V3       V4    total
   Metal Spacing               10       24       17       13        6        2        0        0        0       72
   Lef58EolKeepOut             18       18       21       15        0        0        0        0        0       72
   Short                       13       20        5        4        1        0        0        0        0       43
   Lef58CutSpacingTable         0        0        0        0        0        0        0       11       12       23
   Lef58SpacingEndOfLine        5        4        4        4        0        0        0        0        0       17
   Cut Short                    0        0        0        0        0        0        1        0        2        3

   bins of 10.0 um with the most violations (lower-left corner in um):
     (  190.0,   120.0)  59
     (  180.0,   110.0)  44
     (   80.0,   130.0)  40
     (  190.0,   110.0)  37

Two spots hold nearly all of them. 140 lie within 25 um of the
keep-out's south-west corner (193.752, 120.960 um), 8 of them against the
keep-out's obstruction, and name the root nets of the clients' nominal
clocks (``clknet_0_u_regs.g_client[11].nominal_clk`` in 14, ``[5]`` in
10, ``[19]`` in 6), which carry the tree's double-spacing rule, besides
signal nets. r21-reduced's last markers lay at such root nets near
(206.6, 108.4) um, about 18 um from that corner, as r19-reduced's did. The other 76 lie between (65, 125) and
(95, 155) um, among the store's word-gate clocks and their enables, with
no obstruction. Neither spot was read from the global router's
congestion, which had no overflow.

3. Flow changes for the next run
================================

Two changes follow from section 2 and from the full outline's ECO
(record of run r22, section 4), and neither has run on the reduced
outline yet:

- The reduced outline's detailed routing stops after 10 passes (the
  Makefile's ``ROUTE_PASSES``; the limit enters the route stage's
  digest, and the full outline's routing keeps the stock 64 passes and
  its stamp). On this run it would have ended after pass 9 with 97
  markers, at 4 h 31 min.
- The reduced outline's ECO begins with the cleanup stage
  (flow/eco_clean.tcl) on a copy of the routed database: it reads the
  detailed router's last report, takes the clock tree's non-default rules
  off, removes the wires of every signal net that the markers name and
  routes them again, in up to two rounds; with no marker it changes
  nothing. The parasitics for the threshold-voltage step are then
  extracted from its result. On run r22 the same stage took the ECO
  router's 21 markers, on 15 nets, to none in one round of 20 min. It has
  not been tried on markers as many and as dense as here: pass 5's 230
  name 142 signal nets, 40 of them clock nets; the report after pass 9
  was not written, since the router writes one every five passes.

The non-default rules come off through one procedure that the ECO router
(flow/eco_route.tcl) and the cleanup share. It was tried alone on run r22's
routed database: 931 nets lost their rule, as in the ECO router's log of
run r22. The full outline's ECO inputs thereby changed, and its
stamp, already out of step (record of run r22, section 7), stays so.

The cleanup stage as the reduced outline now runs it, on a routed
database that still has the tree's non-default rules, was tried once on
the full outline's route-stage database (run r22's 5_route.odb, with its
router's one marker; a scratch variant, through the flow's 'run' target
with flow/eco_clean.tcl, 12 threads). It took the rules off 931 nets and
removed the wires of scan_in_buffered_11. The router then stopped twice
with DRT-1231 at the same two scan-enable pins as in every ECO of run r22
(``u_regs.g_client[24].offset_entry[8]``, net23749, and
``u_packer.g_client[9].stored[157]``, net23950), and each time routed
again with that net's wires removed. So that error comes with the router
on this routed block even where no cell was changed. Its third run went
43, 17, 17, then 16 through 45 passes (about 30 min from the start), and
round 2 began on the 7 nets that those 16 markers name, a clock leaf net
among them. The probe was stopped at 14:16 in round 2, with the session's
time, so whether the stage ends clean there is not known. On this evidence
the cleanup is not yet shown to clear a route's markers, and a run of the
reduced outline with the 10-pass limit may end with markers that sign-off
fails.

4. Not done
===========

- Detailed routing, ECO, sign-off, pin comparison, views and release of
  the reduced outline on the RTL of 4f100d2.
- Whether 10 passes and the cleanup stage route the reduced outline
  clean, and how long the cleanup takes on about 100 markers.
- The cause of the two dense spots; no placement or tree change was
  tried for them.
