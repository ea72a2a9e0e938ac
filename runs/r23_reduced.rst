.. ===========================================================================
.. r23_reduced.rst  Reduced outline routed with the tree's rules off
.. ===========================================================================

=========================================================
Run r23-reduced: Reduced Outline, Detailed Routing to GDS
=========================================================

1. Run
======

Run r23-reduced takes the reduced outline from run r22-reduced's global
routing (record of run r22-reduced, section 1), on the frozen netlist of
commit 4f100d2, to detailed routing, ECO, sign-off and views. Run
r22-reduced-route had stopped its detailed routing in pass 10 at 97
markers, with 77 of pass 5's 230 markers on a net that carried the clock
tree's non-default rule (double spacing), most of them the clients'
nominal-clock root nets at the keep-out's south-west corner (record of
run r22-reduced, section 2).

One change was made for this run (commit 429ce7f): the reduced outline's
detailed routing starts with those rules taken off
(eco/reduced_detail_route.tcl, the flow's PRE_DETAIL_ROUTE_TCL for the
reduced outline), through the procedure that the ECO router and the
cleanup stage share. The global router's guides, made with the rules,
are kept. The hook and that procedure enter the reduced route stage's
digest alone: ``make route OUTLINE=full`` still read its stamp as kept
after the change. Everything else was as in run r22-reduced-route: the
same global-route database kept by its stamps, 12 threads, alone on the
machine, and the 10-pass limit.

2. Detailed routing
===================

``make route OUTLINE=reduced`` started at 14:40. The hook took the rule
off 919 nets. The router's passes (router's log), against run
r22-reduced-route's:

====  =========  ==========  ==================
Pass  Time       Violations  r22-reduced-route
====  =========  ==========  ==================
0     13 min 19  41,438      50,724 (34 min)
1     15 min 18  6,252       9,680 (57 min)
2     8 min 26   4,680       8,014 (50 min)
3     4 min 9    183         936 (35 min)
4     21 s       2           319 (17 min)
5     2 s        1           230
6     1 s        1           169
7     12 s       1           157
10    0 s        1           (not reached)
====  =========  ==========  ==================

Passes 8 and 9 were skipped by the router. Detailed routing took 43 min
33 s (router alone 41 min 55 s) at a peak of 33.6 GB, against 4 h 31 min
for 97 markers in run r22-reduced-route. The marker left is a metal
spacing on M2 between net ``_015743_`` and the keep-out's obstruction at
(193.739, 122.346) um, on the keep-out's west edge.

On the same global routing and the same thread count, the rules were thus
what held run r22-reduced-route back: without them pass 4 reached 2
markers where that run had 319. Whether the same hook would shorten the full
outline's detailed routing (5 h 0 min to one marker in run r22) was not
tried; the full outline's routing is left as signed off.

3. ECO: the cleanup stage
=========================

``make eco OUTLINE=reduced`` started at 15:34 on that routing. Its
cleanup stage (flow/eco_clean.tcl, at commit 429ce7f routing again only
the nets that the markers name) removed the wires of ``_015743_``. The
router stopped once with DRT-1231 at a scan-enable pin that no step had
touched (``u_loop.g_client[28].step_entry[28]``, net22860), removed that
net's wires and ran again: 26 violations after its first pass, 4, then
2, then 1 through its last pass. The one marker left was the same: a
metal spacing on M2 between ``_015743_`` and the keep-out's obstruction,
now at (193.739, 123.192) um, 0.85 um further north along the keep-out's
west edge. The second round again removed the wires of ``_015743_``
alone, and its first pass again counted one marker. The ECO was stopped
there, at 16:12.

The net runs from its driver at (197.05, 120.42) um, south of the
keep-out, to an OA22 at (193.00, 123.12) um, west of it, so it turns the
keep-out's south-west corner: its wire runs on M2 at y = 120.915 um along
the keep-out's south edge, then on M3 at x = 193.725 um, the last track
beside the west edge, and the M2 enclosure of its via there reaches
193.739 um, 13 nm from the obstruction.

Second try (commit 3a779de). The cleanup stage also removed the wires of
every signal net with a pin on a cell within 2 um of a marker, in up to
three rounds, and the router could restart up to five times on DRT-1231.
Moving the rule's removal into flow/ndr.tcl in the same commit, so that
the reduced route stage's digest holds that procedure alone and not the
ECO's routing, made ``make eco OUTLINE=reduced`` route the reduced outline
again from 16:18, on the same inputs otherwise and the same 12 threads,
with a CI run (3 threads) beside its first passes. It repeated the
first routing pass for pass (41,438, 6,252, ... 1) and ended with the
same marker. The cleanup's first round then removed the wires of 81 nets
(the marked one and 80 with a pin within 2 um, 11 of them clock nets),
stopped once with DRT-1231 at the same pin as before, and after the
restart counted 926 violations, then fell to 178 and stayed there: 71 of
them in the bin at (183.6, 118.8) um and 37 at (183.6, 108.0) um, round
the keep-out's corner, on clock leaf nets and scan-enable nets among
others. Its second round would have rerouted 2,777 nets; it was stopped
at 17:27. On this block, rerouting a whole neighbourhood of the routed
corner made far more markers than it removed.

Third try (commit a8da613). The 2 um neighbourhood is taken out. A marker
whose sources name an obstruction gets a temporary guard: an obstruction
over the marker's box grown by 0.1 um, on its metal layer and the routing
layers next to it (here M2 and M3, from (193.639, 122.246) to (193.852,
122.464) um). The nets whose wires come within 0.05 um of a guard on its
layer (read from each wire's path) are routed again with the marked one:
here ``_032936_`` and ``net21895``. The guards stay through the rounds and
are removed before the database is written. The procedure refuses a
report whose markers lack a box: on
tests/cases/eco_clean/marker_without_box.rpt it stopped with "has a
marker without a box". ``make eco OUTLINE=reduced`` started again at
17:29, with the route stage kept by its stamp. After the same DRT-1231
restart its first round went from 75 violations to 22 and stayed: 20 on
the nets rerouted (``net21895`` in 13, ``_032936_`` in 8, and clock and
scan-enable nets beside them), and 2 again between M2 and the keep-out's
obstruction on the same edge, outside the guard, at y = 122.490 and
121.806 um. Its second round set guards there and rerouted 11 nets; it
was stopped at 17:54.

Fourth try (commit a88bcc0). The guard is now a strip 0.05 um wide along
the whole edge of the obstruction that the marker lies against, outside
it, on the via layers next to the marker's metal (V2 to V6; V1 stays open
for the cells' pins), here V2 from (193.702, 120.960) to (193.752,
161.460) um. It bars a via on the last track beside the edge, whose M2
enclosure breaks the spacing, and leaves that track open to wires. Only
the nets with a via in the strip are rerouted with the marked one: none
but ``_015743_`` here. ``make eco OUTLINE=reduced`` started again at 17:57.
After the same DRT-1231 restart its first round went 30, 8, then 6, and
ended with 3: ``_015971_`` with two V2 cuts on the second track from the
edge, too near the guard (cut spacing to it, 4 nm), ``_015743_`` with a V2
inside the guard (a cut short with it, at y = 123.192 um), and one metal
spacing to the obstruction. So the router, with every other net fixed,
still put this net's via on the last track. The second round, on those
two nets with the same guard, counted 19 after its first pass; it was
stopped at 18:36.

4. Detailed routing with the keep-out's edge guarded
====================================================

The four tries of section 3 show that this net finds no other way round
the keep-out's corner while the other nets' wires stand. The guard is
therefore set while the whole block is routed, where every net can
move: the reduced outline's detailed-routing hook now also puts a
temporary obstruction 0.05 um wide along the keep-out's west edge,
outside it, on each via layer from V2 to V6 (from (193.702, 120.960) to
(193.752, 161.460) um), and a post-routing hook
(eco/reduced_detail_route_post.tcl) removes them before the database is
written (commit 57e384e). Wires may still run on the track beside the
edge; only vias are kept off it. The south edge is left unguarded: no
marker was seen there, and it runs 129 um along the rows' M2 tracks.
The hooks enter the reduced route stage's digest; ``make route
OUTLINE=full`` still kept its stamp.

``make route OUTLINE=reduced`` started again at 18:36, 12 threads, alone.
The hook took the rule off 919 nets and set the five guards. The
router's passes (router's log):

====  =========  ==========
Pass  Time       Violations
====  =========  ==========
0     11 min 23  41,419
1     12 min 26  6,263
2     7 min 42   4,805
3     3 min 37   146
4     27 s       14
5     19 s       7
6     13 s       3
7     11 s       3
8     49 s       0
====  =========  ==========

The router stopped at no violation after pass 8 (37 min 13 s; the stage
38 min 39 s, peak 33.7 GB), and the post-routing hook removed the five
guards. The route stage's report holds no marker, so the ECO's cleanup
stage reads it and changes nothing.

5. ECO
======

``make signoff-reduced SIGNOFF_ARGS=--record`` started at 19:17 and ran
``make eco OUTLINE=reduced`` first, with the route stage kept by its
stamp. The cleanup stage read no marker in the router's report and
changed nothing. The threshold-voltage step (eco/vt_eco.tcl) read the
parasitics extracted from the copy of the routed database: before it,
setup +14.70 ps and hold -12.96 ps in its derated view, clk_core's 660
port registers from -22.94 to +34.09 ps of the mean clock arrival of all
27,501 of the clock's registers (555.34 ps at SS, held within 35.05 ps),
and clk_reg's 77 from -2.99 to +4.52 ps. It swapped 36 cells, none moved
or resized (26 scan flops L to R, 3 BUFx3 and 3 BUFx2 L to R, 2 BUFx12 L
to SL, one AO21 and one INV SL to L), for setup +14.70 ps and hold +4.61
ps in its view; at ``u_packer.g_client[14].stored[118]``'s scan input no
swap gained, so that endpoint stays under the step's own 5 ps floor.
Fill, the final report and the GDS followed; the ECO took about 15
minutes.

6. Sign-off
===========

The sign-off run (``signoff run signoff/kannur_csb_reduced.toml`` through
``make signoff-reduced SIGNOFF_ARGS=--record``, with the full outline's
final layout of run r22 as the frozen start) started at 19:31 on the
ECO's results and ended with:

.. code-block:: none

   SIGNOFF PASS kannur_csb_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 16 figures to runs/signoff.csv, the reduced outline's
rows, in place of run r20-reduced's. From its report:

- slack: setup +14.70 ps at func SS (``u_store.g_bank_register[2].word[81]``
  to ``u_store.read_data[85]``), +235.7 ps at TT and +283.0 ps at FF;
  shift +639.8 ps at SS; hold +5.06 ps at FF, +11.8 ps at TT, +16.1 ps at
  SS.
- clocks: 520 ps latency at SS, 72 ps skew; port skew 31.2 ps at SS
  (``u_packer.g_client[24].stored[48]``, 47.05 ps allowed), 0 of 660 port
  registers over; clock slew 32.3 ps at TT.
- electrical: worst slew 0.3008 ns at SS against 0.32 ns, no pin over;
  port buffers passed.
- routing: 0 violations, no open or short; drc: 0 (77,769 markers in the
  17 rules that stock blocks break too not judged); lvs: no short, no
  open of 108,475 nets.
- ir: VDD 2.41%, VSS 1.83%; power 221.2 mW at TT, 177.2 mW of it in the
  macros.
- frozen: 0 changes in logic, ports and pin order against run r22's final
  layout; equiv and rtl passed (scan_en at 0); gatesim 24 of 24.
- mutants 29 of 30 and 19 of 20; coverage 100% of lines and 99.27% of
  branches; goals: die area 49,348.6 um2 against 49,349.
- cells: 109,917 placed, 19,549.8 um2 of cell area, 12,444 of 108,505
  logic cells SLVT (11.5%).

The same make's own checks followed: ``make check-latency`` (8 cycles,
limit 9) and ``make check-final`` (0 rules failed; utilization 54.3% of
the free area at the floorplan, target 54.3% +-1.5; the keep-out empty and
blocked on every routing layer; 16 scan chains of one clock each),
``make scan-shift`` on the final netlist (SCAN PASS, all 16 chains
shifting, 509 s; the netlist with a cut link failed that chain alone, and
the stale write was rejected) and ``make ci-fourstate`` (FOURSTATE PASS,
the run without core reset rejected). The make ended with "make signoff:
every part passed" at 20:39.

The release run, ``signoff run signoff/kannur_csb_reduced.toml
--release -D results=build/flow/results/asap7/kannur_csb/reduced_eco -D
full=build/flow/results/asap7/kannur_csb/full_eco -D full_layout=6_final
--out build/signoff/kannur_csb_reduced_release``, ran on the same results
from 20:14, beside the own checks, with the reduced rows of
runs/signoff.csv as the record run wrote them, from commit 5e5c293,
which committed those rows. It ended at 20:59 with:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kannur_csb_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the release bars applied and the same figures as the record run.

7. Pins and views
=================

``make pin-compare`` on the final layouts of runs r22 and r23-reduced
gave ``PINS PASS: 745 pins, 322 west, 114 north and 295 east identical, 14
south raised by 8.640 um in order`` (runs/pin_compare_excerpt.txt).

``make views OUTLINE=reduced`` ran beside the sign-off run from 19:32 and
passed every check of ``make check-views`` (VIEWS PASS: the netlist's 745
port bits, the GDS read to its end, the abstract 322.92 x 152.82 um with
745 signal pins on M4 and M5 at the outline, 19 M9 straps of each supply,
no obstruction inside the keep-out and no supply pin under an
obstruction, both Liberty models with 745 ports and every arc but
scan_en's, both SPEF files with 108,342 nets, the SDC's periods), and the
abstract without scan_en was rejected. ``scripts/integration_tables.py
build/views/reduced`` first stopped on the models: two scan outputs
(``scan_out[1]``, ``scan_out[14]``) have a larger driver whose tables use
a second template, starting at 11.52 fF, which the script did not read.
It now reads every template and reads such a table at 5 fF by the line
through its first two points (commit 0e06dcc); its output on the full
outline's views of run r22 is unchanged. The datasheet's reduced columns
are from that output.

8. Not done
===========

- The full outline was not routed again with the reduced outline's
  detailed-routing hooks; its released block keeps its own routing.
- The ECO's cleanup stage, with its via guard, was not seen to clear a
  marker on this block (section 3); it had nothing to do in the final
  run.
- DRT-1231 came at the same scan-enable pin (``net22860``) in every
  cleanup try; its cause is not known.
