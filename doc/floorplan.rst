.. ===========================================================================
.. floorplan.rst  Cell counts, outline and regions of kannur_csb
.. ===========================================================================

=========================
Kannur-CSB Floorplan Data
=========================

1. Cell counts
==============

The planned size was about 50,000 cells at 4 loop-filter lanes. The first
synthesis of the full RTL gave more than twice that, so ``LOOP_LANES`` is set to
2, the count nearest the plan. The counts by unit are given in the following
table, from hierarchical synthesis (``make synth-units``, runs r01 and r02 of the
run table, RTL of commit 78f281a, ASAP7 at the slow corner). A flat synthesis
of the same RTL gives about 5% fewer cells (136,255 at 4 lanes, 114,194 at 2).

====================  ===============  ===============  ==============  ==========
Unit                  Cells, 4 lanes   Cells, 2 lanes   Flops, 2 lanes  Planned
====================  ===============  ===============  ==============  ==========
csb_ingress_packer    28,958           28,958           11,017          17,000
csb_rate_loop         70,464           49,134           7,475           17,000
csb_regs              16,267           16,145           3,534           n/a
csb_elastic_store     13,302           13,302           2,556           3,500
csb_egress_funnel     6,626            6,626            1,373           5,000
csb_phase_bank        5,647            5,647            532             4,500
csb_calendar          614              614              13              800
csb_reg_port          563              563              156             n/a
Total                 142,992          121,540          26,662          50,000
====================  ===============  ===============  ==============  ==========

Each loop-filter lane costs about 10,700 cells, mostly its sixteen slice
products and the wide sums. The per-client state of the packer (40 partial
words of 256 bits) and of the rate loop (about 140 bits a client) are flops, as
planned. The excess over the plan comes from the 40-way selects around that
state, the register file's read multiplexer, and the buffers that the mapper
adds, about 11,000 of which the floorplan stage removes again.

The flow's own flat synthesis (slow corner, the settings of run r13) gives the
following counts for lane counts that do not divide 40 as well, from the RTL
of commit 07a66f1 with only ``LOOP_LANES`` changed (run r13b):

===========  ===========  ===========  ====================
Lanes        Cells        Cell area    Refresh interval
===========  ===========  ===========  ====================
2 (built)    98,100       21,007 um2   20 cycles
3            105,693      22,035 um2   14 cycles
6            131,533      25,447 um2   7 cycles
===========  ===========  ===========  ====================

2. Outline
==========

The trial outline was 324.00 by 162.00 um, set from the flat synthesis at 2
lanes. At RTL freeze the outline was derived again with ``make derive-outline``
(script ``scripts/derive_outline.tcl``) from the floorplan of run r07, the
frozen netlist with scan flops in:

==============================  ===============
Cells at the floorplan          18,057 um2
Macros (20)                     5,384 um2
Full outline                    322.92 x 161.46 um, 299 row pairs
Core less keep-out              46,048 um2
Utilization at the floorplan    50.90%
Reduced outline strip           8.64 um, 6.0% of the free area
Utilization, reduced outline    54.16%
==============================  ===============

The keep-out is the north-east 0.4 W by 0.25 H, rounded outward to the site and
row-pair grid, and the margin is 1.08 um on each side, as in ``flow/outline.tcl``.

3. Clock tree and scan order
============================

The tree builder gets the register clock pins only (``flow/pre_cts.tcl``). The
20 macros' clock pins leave the net before the tree and return after it
(``flow/post_cts.tcl``): each macro gets a BUFx12 of its own beside its pin
edge, driven from the register tree three buffer levels above the input of the
leaf buffer nearest to it. The macros need 50 ps of hold on their inputs and
have 218 ps from clock to output, so they are clocked ahead of the registers
around them. Hung on a leaf net directly (runs r06 and r07), a macro sat at the
end of a wire across the leaf's whole spread and was clocked up to 151 ps after
the registers that fed it (fast corner, r07 before repair).

Useful skew at the store's word counts was tried and is not in the flow.
On the reduced outline's global routing (run r17-reduced) the word counts
(nine bits and a ready flag for each client, behind the clock gate
``u_words_gate``) were the worst endpoints, -15.1 ps at
``u_store.g_client[21].words[5]``: launched from ``u_phase.step_t2[2]`` on
the ungated register tree 613 ps after the edge and captured 450 ps after
it, while the worst path that they launch kept +98.8 ps (placement
parasitics, slow corner). Two clock buffers after each of the 40 gates
(about 45 ps at the slow corner) took the worst slack with placement
parasitics from -7.9 to -0.3 ps but at global routing only to -14.0 ps.
Together with the repair change of section 6, the full outline's global
routing ended at +6.0 ps with 106 endpoints under the margin, against
r15's +34.2 ps and 1, so both were taken out again (record of run
r17-reduced, section 3).

The tree builder puts the 452 clock gates on a tree of their own, clustered
as macros, and pads the register tree's root with delay buffers to meet it.
Its options ``-no_insertion_delay`` (with and without ``-balance_levels``,
which it reports obsolete) and ``-delay_buffer_derate 0.5`` were tried on
the reduced outline's placement: the first puts the gates on the register
tree as plain sinks, so that the gated registers come a gate and its
subtree late, and the tree's hold repair met 6,317 endpoints down to -168
ps; the derate left the tree's hold exactly as before. None is in the flow
(record of run r18-reduced, section 3).

The chains are stitched by location after global placement
(``flow/scan_stitch.tcl``) and reordered after the tree
(``flow/scan_reorder.tcl``): each chain keeps its flops, its ports and its last
flop, and its other flops are ordered by the clock tree, each branch whole and
nearest first, so that consecutive flops share the tree as far down as they can.
A link whose two clock paths part near the root carries the 5% derate on about
500 ps of tree. On the tree of r07 at the fast corner, before repair:

======================================  ==========  =========
SI links                                stitched    reordered
======================================  ==========  =========
Links across leaf nets                  24,200      5,902
Hold misses at SI                       8,109       113
Within the 10 ps hold margin            18,266      672
Worst hold slack at SI                  -39.7 ps    -22.3 ps
======================================  ==========  =========

The reordered chains of that database passed the scan shift simulation
(``scripts/scan_shift.sh``, all 16 chains). With both changes, hold repair at the
tree found 1,821 endpoints and inserted 825 hold buffers in run r08, against
20,779 endpoints in r07, whose repair was stopped after 1,500 passes.

The reduced outline keeps the full outline's chains, link for link, so that
its netlist differs from the frozen one only in buffers and sizes. The
chains of the full outline's tree-stage layout are written out and stitched
in the reduced outline before global placement, so that the placer sees
every link, and its tree stage does not reorder them. Its tree's hold repair
found 2,349 endpoints in run r21-reduced. Stitched after placement instead,
the same chains took global routing from 31.45% to 39.25% of capacity.

4. Routing capacities
=====================

Signals route on M2 to M7, clocks on M4 to M7; M8 and M9 carry the power grid.
Global routing reserves part of each layer's tracks for the detailed router
(``flow/pre_global_route.tcl``, read before global routing; the platform's
setting is read only at the floorplan):

=========  ========  ===============================================
Layers     Reserve   Reason
=========  ========  ===============================================
M2         0.45      the cells' pins; end-of-line and short markers
M3         0.35      were densest there in the first detailed route
M4 to M7   0.10      few pins; the keep-out's south-west corner needs
                     their tracks
=========  ========  ===============================================

With the platform's quarter on every layer, the corner of the keep-out, where
the routes between the north pins and the east region meet, stayed over
capacity after 30 passes. With the quarter on M2 and M3 and a tenth above
(run r08), global routing had no overflow, but M2 and M3 carried 42% and 48% of
their capacity and M7 2%, and the detailed router's first pass left 65,715
violations, most of them on M2 and M3. A reserve of 0.60 on M2 and 0.45 on M3
left the register read multiplexer of the offset registers (one bit of all 40
clients in 7 by 6 um) over capacity; 0.45 and 0.35 route with no overflow and
move 22% of M2's demand and 10% of M3's to M4 to M7 (run r10).

5. Placement density
====================

The detailed router's violations gather where pins are dense, not where cell
area is. In the routed layout of run r12 the worst tenth of the 10.8 um bins
held 57.6% of the violations, with 14.2 signal pins per um2 against 9.2 in the
other occupied bins. The three worst bins at the north edge (x = 162.0 to
183.6 um, y = 140.4 um) held no flop at all and only 34% to 47% of cell area,
but 16 to 21 pins per um2: they hold the calendar decode of ``client_active``
(AO32, AND3, OR4 and OR5 cells between ``cal_client`` and ``client_active``).
The next bins hold the register file's read multiplexers and the offset
registers (``u_regs``, y = 86 to 129 um). The correlation of a bin's
violations with its pin density was 0.37, with its cell area 0.29.

Placement is routability-driven, with the pin-layer reserve of section 4 read
by the placer (``flow/pre_global_place.tcl``). The keep-out's routing
obstructions are lifted during global placement and restored after it
(``flow/post_global_place.tcl``): with them the tiles under the keep-out have
no capacity, while the nets between the north pins and the east region span
them, so the placer's congestion estimate could not fall to its target. Every
cell gets one site of padding on each side. On the synthesis of r12 and the
floorplan with the grid of section 10, the placements compare as follows
(global placement, bins of 10.8 um, run r13a):

=================================  ==========  ==================  ==================
Global placement                   r12         routability         routability and
                                                                   padding (kept)
=================================  ==========  ==================  ==================
Pins per um2, 99th percentile      17.28       16.64               13.67
Pins per um2, densest bin          20.49       17.50               14.55
Bins over 14 pins per um2          32          32                  2
Cell area, densest bin             0.63        0.64                0.58
Half-perimeter wire                745,987 um  756,395 um          803,744 um
=================================  ==========  ==================  ==================

Routability mode alone inflated the cells by 2.1% and left the densest bins
as they were. Padding spreads the whole netlist at about 58% including the
pads, for 7.7% more wire.

6. Repair margins
=================

Each repair ahead of detailed routing works on estimated parasitics, so it
keeps a margin for the shift that routing brings, as measured in run r12:

=========  ===========================  ============================  ==========
Check      Estimate in r12              Sign-off of r12               Margin
=========  ===========================  ============================  ==========
Setup      +0.16 ps at global route     -35.1 ps, store read data     35 ps
Hold       +7.1 ps at the tree          -6.5 ps, ``scan_in[0]``       10 ps
Slew       0.32 ns at global route      0.360 ns at ``_121277_/A2``   20%
=========  ===========================  ============================  ==========

Both margins apply at the tree, with placement parasitics, where r12 had
+0.71 ps of setup and +7.1 ps of hold, so its shifts to sign-off were 35.8 ps
and 13.6 ps. The setup margin cannot be reached at every endpoint, so that
repair is bounded to 300 passes, at the tree and at global route alike. The hold shift of 13.6 ps was that of the
one path from ``scan_in[0]``, which had no port buffer. A hold margin of
20 ps found 15,796 endpoints at the tree of run r13 and had inserted over
7,000 buffers without reducing the total when it was stopped, so hold keeps
r12's 10 ps, and hold repair may use the setup slack down to zero. Global-route parasitics showed -83 ps on
the store's read data after the tree of run r13 had held 35 ps with
placement parasitics, so the setup margin applies at global route too. Hold
is repaired there to 5 ps only, because each moved cell is routed again with
its neighbours before the next. The slew of ``_121277_/A2`` came from net ``net18744``, a
placement buffer (BUFx10) driving 48 sinks over 177 um of routed wire, 12.5%
over the limit that global-route parasitics had met.

The ECO's setup repair leaves out the repair's closing swap of critical
paths to faster threshold voltages (``-skip_crit_vt_swap``), and so does
the reduced outline's global routing (``eco/reduced_global_route.tcl``).
On the reduced outline's tree, the global-route repair's passes reached
+0.96 ps, and the closing swap of 370 cells then took the worst slack to
-15.1 ps and the endpoints under the margin from 86 to 739 (record of run
r18-reduced, section 2). On the full outline the same swap, of 207 cells,
took +17.3 to +34.2 ps (run r18), and at the tree it helped the reduced
outline (+32.4 ps with it, +16.3 ps without), so the full outline's global
routing and both outlines' trees keep it. Why the swap hurts the denser outline's
global routing was not traced.

7. Detailed routing memory
==========================

The detailed router's memory grows through its first pass and stays there. In
run r12 it reached 18.7 GB at 10% of the first pass and 44.4 GB at its end, on
12 threads. A second thread count and a second allocator barely changed it,
whereas removing the rails' V1 cuts did (first pass on r12's global-route
database, memory at 10% and 20% of the pass):

==========================================  ========  ========  =============
Router run                                  10%       20%       30%
==========================================  ========  ========  =============
r12, 12 threads                             18.7 GB   27.8 GB   32.6 GB
4 threads                                   16.0 GB   not run   not run
11 threads, jemalloc                        16.4 GB   25.3 GB   not run
11 threads, rail V1 cuts removed            11.5 GB   17.3 GB   19.9 GB
==========================================  ========  ========  =============

The rails' V1 connection had a cut every 0.036 um, 4.4 million fixed shapes,
which every worker of the router loads. Without them the first pass also ran
twice as fast (30% in 3 min 49 s against 7 min 49 s) and had the same
violations at 30% (11,520 against 11,524). The grid now places one V1 cut
every 0.54 um on the rails (Kannur-CSB Specification, section 10).

8. The ECO stage
================

The flow's last stage (``make eco``, flow/eco.tcl) repairs what routed
parasitics show, on the routed database, in a results variant of its own
that sign-off reads. It reads the routing's parasitics from SPEF: extracted
with the platform's rules in a session of its own (flow/eco_extract.tcl),
which gave r12's worst setup slack exactly as sign-off did (-35.13 ps
against -35.1 ps), or a sign-off run's SS and FF files. No session that
writes a database extracts: on r14's routed block, a database written after
extraction in the same session made the router report two million
violations at 30% of its first pass (run r14's record, section 7). It repairs slew and capacitance with a 10% margin, hold to 5 ps
with setup free to fall to zero, setup to 5 ps in at most 300 passes, and
slew again, since the setup repair's swaps to faster cells raise input
capacitance. Cells that the repair does not touch are locked while the
detailed placer legalizes the new and resized ones, so that only these move;
the nets of every new, resized or moved cell lose their wires and are routed
again, as do both nets of a pin that changed net on a cell that did not move
(the setup repair swaps commutative pins) and the nets of a removed cell. The repair and the incremental global routing run in one session
(flow/eco.tcl), which writes the repaired database; detailed routing, fill
and the timing with new parasitics run in a second one (flow/eco_route.tcl),
because in one session the timer with both corners' parasitics and the
router together reached 46.9 GB on r14's routed block. The second session
counts the nets with and without wires before and after routing, to show
how much of the block was routed again, and writes the router's report after
every pass. A pin left without access (DRT-1231, seen on other blocks on
untouched nets) has its net's wires removed and the router runs once more;
the pin is read from the router's log, which the stage captures, since the
error that reaches Tcl carries only the message number; the router may run
three times in all.

Two changes follow run r15's ECO, whose router stopped twice with DRT-1231
at untouched scan pins (the second with three of the new hold buffers
beside it) and then kept 2,939 markers on the clock tree's double-spacing
rule through 60 passes, its first passes taking 14 to 32 minutes each for
165 nets (record of run r15, section 5). The repair's legalization now uses
the flow's padding of one site on each side, so that no new cell abuts an
old one, and the router runs with the tree's non-default rules taken off;
sign-off holds those nets to the kit's own spacing. That the abutment caused
the stops is inferred from the places, not shown.

The repair alone (``make eco-repair``, which routes and keeps nothing) on
r12's routed database, 3 threads:

=====================  ===================  ==============================
Figure                 Before               After repair (not routed)
=====================  ===================  ==============================
Setup, SS              -35.13 ps            +5.38 ps
Hold, FF               -15.53 ps            +5.18 ps
Slew nets found        27                   2 left (3 pins, 326 ps)
Cells changed          none                 75 (35 slew and 15 hold
                                            buffers, 25 resized)
Nets to route again    none                 167
=====================  ===================  ==============================

The second slew repair found the two nets left after setup repair and
changed nothing on them; why it could not is not traced yet.

On run r14's routed block the repair took setup from -3.37 to +7.18 ps and
hold from -6.32 to +5.01 ps in the stage's view, changing 15 cells and
leaving 33 nets to route. Its detailed routing, in one session and in two,
walked the whole block and reported 2,125,585 violations at 30% of the first
pass, where the router on the unchanged block reports about 1,200 to 1,600
(run r14's record, section 4). The cause was the extraction in the writing
session (section 7 of that record). With parasitics from sign-off's SPEF,
the routing of the same repair reached 2,735 violations at 80% of its first
pass, stopped on DRT-1231 at an untouched scan-enable pin, removed that
net's wires and ran again: 5,938 violations after the second first pass
(29 min, 36.3 GB). It was then killed for memory by another run's router
started beside it, so the stage's convergence on a routed block is still
not shown and it has written no database yet.
