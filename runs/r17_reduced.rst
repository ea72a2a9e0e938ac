.. ===========================================================================
.. r17_reduced.rst  Reduced outline routed, with its ECO and sign-off
.. ===========================================================================

=======================================
Run r17-reduced: Reduced Outline Routed
=======================================

1. Run
======

Run r17-reduced builds the reduced outline (322.92 x 152.82 um) from an
empty build folder in a clone of commit a18f415: ``make grt`` and then
``make route`` with ``OUTLINE=reduced`` on the Makefile's 12 threads, with
the committed settings and no pass limit. The clone's ECO scripts were then
brought to commit ac6e26a by a cherry-pick (the ECO's padding and the
router without the tree's non-default rules; that change touches
flow/eco.tcl and flow/eco_route.tcl only, which no earlier stage reads).
The full outline's own results of run r15 were not on this machine, so the
full outline was placed in a second build folder (``make place
OUTLINE=full``, 3 threads) to give the reduced outline's ``[frozen]`` check
and the pin comparison their start: its placed database
(``3_place.odb``), whose ports, pins and scan chains are those of the full
outline's final layout, since pins are set at the floorplan and the chains
at global placement.

2. Global routing
=================

Synthesis to global routing took 45 minutes (21:08 to 22:00 of the run's
day, beside the full outline's placement). The result repeated run
r16-reduced exactly: global routing without overflow (1,381,827 um, 33.48%
of capacity), and the setup repair at global routing, with its margin of
35 ps, ended at -15.133 ps at ``u_store.g_client[21].words[5]``, with 739
endpoints under the margin; hold +5.047 ps with 68 buffers (ORFS log of
stage 5_1_grt).

The worst path, timed again on that database with placement parasitics at
the slow corner (a scratch script, not committed), is the word count of
one client in the elastic store, loaded from the phase bank's step:

.. code-block:: none

   613.5 ^ u_phase.step_t2[2]$_DFF_P_/CLK     (ungated register tree)
  1351.4 v u_store.g_client[21].words[5]$_SDFF_PP0_/D
  1391.1 ^ u_store.g_client[21].words[5]$_SDFF_PP0_/CLK  (941 + 450.1,
                                              behind u_words_gate)
    -7.9   slack (VIOLATED)

The launch is clocked 163 ps after the capture: the step comes from the
ungated register tree (613 ps), the word counts from a gated branch of the
tree builder's other tree (450 ps). With placement parasitics the word
counts were the only endpoints under 20 ps (67 of 67), and the worst path
that they launch had +98.8 ps.

3. Useful skew, tried at global routing
=======================================

Two clock buffers after each of the 40 clock gates of the word counts
(commits 6cf9153 and 0777c18, flow/post_cts.tcl) delay the 400 registers
behind them by about 45 ps at the slow corner. It was judged at global
routing in a copy of the build folder (clock tree and global routing again,
3 threads, beside the router of section 4):

=====================================  ===============  ===============
Figure                                 Without          With the skew
=====================================  ===============  ===============
Setup at the end of GRT repair         -15.133 ps       -13.975 ps
Endpoints under the 35 ps margin       739              654
Worst endpoint                         words[5] of 21   words[8] of 38
Hold buffers at global routing         68               132
Setup, placement parasitics, worst     -7.88 ps         -0.26 ps
=====================================  ===============  ===============

In both runs the repair's own table shows the worst slack above zero
during its passes (+0.96 and +8.03 ps), and its last line, after about 650
more threshold-voltage swaps that the passes do not list, falls to the
figures above.

3.1 The repair's closing swap
-----------------------------

The stage was run twice more on the same clock tree with the skew, each
time with one of the repair's closing steps left out by the flow's own
variable (ORFS log of stage 5_1_grt, 3 threads):

==============================  ===========  =========  ===========  =============
Run                             Worst slack  Under 35   Cells        Swapped to
                                             ps         resized      another Vt
==============================  ===========  =========  ===========  =============
Default                         -13.975 ps   654        864          821
SKIP_LAST_GASP = 1              -13.975 ps   654        864          821
SKIP_CRIT_VT_SWAP = 1           +8.027 ps    94         212          169
==============================  ===========  =========  ===========  =============

The closing swap of critical paths to faster threshold voltages is what
takes the slack down: without it the passes' result stands, +8.0 ps with
94 endpoints under the margin, the worst at the store's write gate
(``u_store.u_write_gate.u_icg/ENA``); hold then took 123 buffers. Why the
swap makes the slack worse was not traced; the faster cells' larger input
capacitance on the paths' side branches is a guess only. The ECO's setup
repair leaves it out from commit c14f239; the flow's repairs at the tree
and at global routing left it out for one commit, 5c635ad (section 3.2).
The global-routing
figure of the database without the skew and without the swap was not
measured, so the skew's own share of the +8.0 ps is not known; with the
swap it gained 1.2 ps at global routing and 7.6 ps with placement
parasitics.

3.2 Both changes on the full outline
------------------------------------

The full outline, placed in its own build folder at 3 threads (section 1),
was given the clock tree and global routing with both changes (3 threads,
beside this run's router). The tree's setup repair ended at -13.7 ps at
``u_store.g_bank_register[0].u_gate.u_icg/ENA`` (placement parasitics), a
clock gate's enable, which its passes did not improve; global routing had
no overflow (32.04% of capacity), setup ended at +6.042 ps with 106
endpoints under the margin, worst ``u_packer.split_bytes[4]``, and hold at
-0.86 ps after 595 buffers, against r15's +34.2 ps with 1 endpoint and
+5.04 ps with neither change (r15 was placed at 12
threads, so the two placements are not the same). The two changes were
not separated there. Since neither gain held on both outlines, both were
taken out of the flow again (commit 5c00c53), and only the ECO keeps the
swap left out.

The flow's two changes (the skew and the swap left out at the tree and at
global routing) did not reach this run's routed block: its router had
started on the first database (section 2) over an hour before the first of
these results, and they need the clock tree and global routing again, then
a detailed route of about three hours. The ECO's change did reach it, since
the ECO came after.

4. Detailed routing
===================

Detailed routing started at 22:01 on the database of section 2, on 12
threads, with no pass limit. Its passes (router's log; peak 38.8 GB in the
router's report, reached in pass 1, no swap file):

====  ============  ==========
Pass  Time          Violations
====  ============  ==========
0     37 min 31 s   51,536
1     52 min 44 s   9,343
2     45 min 19 s   7,540
3     30 min 54 s   768
4     13 min 24 s   166
5     14 min 47 s   89
6     15 min 39 s   64
7     10 min 52 s   50
8     10 min 49 s   49
9     10 min 50 s   49
10    7 min 31 s    11
11    6 min 51 s    13
12    5 min 31 s    5
13    5 min 31 s    5
14    28 min 34 s   1
15    1 min 27 s    1
16    7 min 24 s    1
17    5 min 54 s    1
18    1 min 28 s    1
19    4 min 34 s    1
20    1 min 27 s    1
====  ============  ==========

Passes 0 to 13 took 4 h 28 min; r15's route of the full outline
converged in eight passes and 2 h 55 min. Passes 7 to 9 stayed near 50
violations, M3 to M5 spacing, end-of-line keep-out and cut spacing on V3
and V4, and a few M2 and M4 shorts. From pass 14 on, one M4 short stayed
through seven passes, 5 h 19 min after the router started. The run was stopped at 03:25 in
pass 21, since it was not converging and the router writes its database
only at its end: an ECO and a sign-off after it (about 80 minutes) could
not have finished within the working session. The short's place was not
read: the router's report is written only at its end and at pass 5. No
database of the routed reduced outline was kept.

5. What stands
==============

- The reduced outline is not routed or signed off. Its detailed routing
  missed the four hours of the budget: 4 h 28 min to 5 violations, and one
  M4 short left after 5 h 19 min (pass 20). At global routing its setup, -15.1 ps at
  the word counts, has the clock tree as its cause (section 2); the two
  flow changes tried against it (section 3) did not hold on both outlines.
- Its ECO with the padding and without the tree's non-default rules
  (ac6e26a, c14f239), its sign-off with the full outline's placed database
  as the frozen start, the pin comparison on routed layouts, its views and
  its release did not run.
