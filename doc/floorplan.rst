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
