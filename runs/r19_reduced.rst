.. ===========================================================================
.. r19_reduced.rst  Reduced outline routed, ECO'd and signed off
.. ===========================================================================

=================================================
Run r19-reduced: Reduced Outline to Sign-off
=================================================

1. Run
======

Run r19-reduced takes the reduced outline from its global routing to
sign-off with ``make signoff-reduced`` in a clean clone, on the Makefile's
12 threads. Its build folder was the one of runs r18 and r18-reduced: the
full outline's results of r18 (routed, ECO'd and signed off) and the
reduced outline's stages up to global routing, made at commit 088248a by
r18-reduced (+0.96 ps at global routing). Every stage up to global routing
was kept by its content stamp. The frozen start of the ``[frozen]`` check
is r18's final layout of the full outline.

The make was started at 10:24 in a clone of commit b53d8e2 and routed the
block. Its ECO then stopped in the router's third run with DRT-1231
(section 3), the ECO script was changed at commit a15eda8, and the make
was started again at 15:09 in the same clone brought to that commit, and
once more at 16:09 at commit 8de465c. Each time it kept every stage up to
the routed block by its stamps and ran the ECO again.

2. Detailed routing
===================

Detailed routing converged to no violation after pass 16, in 4 h 13 min
17 s, with a peak of 39.8 GB in the router's report (40.7 GB for the
process), on 12 threads with no swap file. Passes 12 to 14 were skipped by
the router. The passes, with the counts of the full outline's route (r18)
and of r17-reduced, whose global routing was the one with the closing Vt
swap (router's log):

====  ============  ==========  ==========  ============
Pass  Time          Violations  r18 full    r17-reduced
====  ============  ==========  ==========  ============
0     33 min 43 s   51,092      48,412      51,536
1     49 min 50 s   9,070       7,861       9,343
2     41 min 38 s   7,295       5,954       7,540
3     31 min 8 s    632         395         768
4     14 min 53 s   196         19          166
5     12 min 2 s    75          5           89
6     22 min 22 s   13          5           64
7     4 min 50 s    13          0           50
8     26 min 50 s   1                       49
9     3 min 7 s     1                       49
10    1 min 57 s    1                       11
11    4 min 37 s    1                       13
15    2 min 11 s    1
16    3 min 57 s    0
====  ============  ==========  ==========  ============

The last violation, from pass 8 to 15, was a metal spacing on M4 between
VDD and the clock root net ``clknet_0_u_regs.g_client[7].nominal_clk``,
which carries the tree's double-spacing rule, at (244.520, 100.152):

.. code-block:: none

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_regs.g_client\[7\].nominal_clk
           bbox = (244.5200, 100.1520) - (244.6240, 100.1580) on Layer M4

r17-reduced's router had met the same marker at pass 15, on the same
clock tree, and an M4 short of another root net to VDD at pass 20, when it
was stopped.

3. ECO stage
============

The ECO read the routed block with setup at -13.52 ps and hold at -5.56 ps
(total negative setup slack -78.50 ps, SS parasitics of its own
extraction), against +0.96 ps and +5.03 ps at global routing: routing took
14.5 ps of setup, in the range of the full outline's 21.6 to 35.3 ps. The
repair changed 43 cells and 39 pins and rerouted 90 nets, and reached
setup +6.14 ps and hold +5.06 ps in its own view (ECO log):

.. code-block:: none

   ECO: before repair
   worst slack max -13.52
   worst slack min -5.56
   ECO: 43 cells new, resized or moved, 39 pins changed net or were removed; 90 nets rerouted
   worst slack max 6.14
   worst slack min 5.06

3.1 First attempt, commit b53d8e2
---------------------------------

Each of the router's three runs stopped with DRT-1231 at the scan-enable
pin of an untouched scan flop, each at another one:
``u_loop.g_client[33].step_entry[17]``, ``u_packer.g_client[15].stored[203]``
and ``u_packer.g_client[14].stored[240]``. The script removed the net's
wires after each of the first two, and the stage failed in the third run,
so the make stopped before its sign-off. In the repaired database each of
the three pins has its access point stored from the route stage, and the
nearest cell that the ECO changed lies 13.4, 28.2 and 55.5 um away (a hold
buffer each time), so the one-site padding's abutment is not the cause on
this block. r18's failing pin, ``u_regs.g_client[16].map_entry[3]``, lies
5.4 um from a new hold buffer.

3.2 Second attempt, commit a15eda8
----------------------------------

The script was changed to remove the wires of every net at an SE pin (602
nets) before routing and to allow six runs. The first run's passes gave
14,525 and 1,344 violations, and it stopped with DRT-1231 in pass 2 at an
SI pin (``u_loop.late_select[7]``). The second run went from 15,053 to 527
violations in six passes and kept 527 through pass 64, each pass from the seventh taking
under a second, so the router no longer worked on them. The markers of its
last report (eco_drc.rpt-28) lie mostly on M2 and M3 and at the
scan-enable nets and the rails:

==========================  =====
Type                        Count
==========================  =====
Recheck                     279
Metal Spacing               119
Lef58EolKeepOut             51
Short                       50
Lef58SpacingEndOfLine       14
Lef58CutSpacingTable        13
Cut Short                   1
==========================  =====

VSS is a source in 158 markers and VDD in 22, and the nets with the most
are scan-enable nets (``net23471`` 12, ``net23523`` 10). The recheck
markers stand at 78 scan-enable nets and at no other net. Setup after routing, from the
ECO's own extraction, was -51.50 ps (total -120.28 ps) and hold +4.80 ps.
The change was taken back at commit b0e527f: removing the scan-enable
wires turns a stop at one pin into hundreds of violations that the router
leaves alone, which suggests that the ECO session's pin access gives those
pins fewer access points than the route stage's did. That was not shown:
the access points that each session computes were not compared.

3.3 Third attempt, commit 8de465c
---------------------------------

The script was changed to compute pin access once with ``pin_access``
ahead of the router, which then read the stored access points
(``-no_pin_access``). After ``pin_access`` every signal pin of the
repaired database had a preferred access point, the failing scan pins and
the new cells' pins included. The router still stopped with DRT-1231 in
pass 0 of its first run, at the first attempt's first pin
(``u_loop.g_client[33].step_entry[17]``, SE), so the access points that
the session computes are not the cause. The run was stopped at 16:23 and
the change taken back at commit 5a84b1f, which restores the full
outline's ECO script of run r18.

4. Not done
============

- The reduced outline has no clean routed database after its ECO. Its
  detailed route is clean (section 2), but its setup there is -13.52 ps.
- No sign-off run was made on the reduced outline: the make's second
  start was stopped in its fill step, before its sign-off, for the third
  attempt.
- The pin comparison on routed layouts was run on r18's final full
  outline against this run's detailed route before the ECO, and passed
  (runs/pin_compare_excerpt.txt). The reduced outline's views and its
  release run were not made.
- Why the ECO's router finds no access point at pins of untouched scan
  flops is not known; the access points are not it (section 3.3). Next
  to try: the router's own debug output at the first pin
  (``detailed_route_debug -dr -net`` on that net) to see which step drops its
  access, and, failing that, a route of the ECO's block from its guides
  with every wire removed (the route stage's time again, over four
  hours), or the ECO's repair folded into the route stage.

Run r20-reduced (runs/r20_reduced.rst) took this run's routed block on
with an ECO of threshold-voltage swaps only, which runs no router.
