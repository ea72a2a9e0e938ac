.. ===========================================================================
.. r07_second_timing_round.rst  Placement after the second timing round
.. ===========================================================================

===========================================
Run r07: Placement After the Second Round
===========================================

1. Run
======

Run r07 took the RTL of commit 07a66f1 through detailed placement on the same
outline of 324.00 by 162.00 um, in a build folder of its own. Flat synthesis gave
98,100 cells, 21,007 um2 with the macros.

2. Changes since r06
====================

The second round removed the depth of each failing group of run r06 without
changing the latency or the specification's tables. The rate loop adds with
Kogge-Stone functions and reduces its six step rows to a carry-save pair before
one add. The phase bank forms the carry into bit 27 as a balanced tree for both
accumulator sources and sends the store the T2 client as a registered one-hot.
The store opens its pointer and count clock gates on early signals and lets the
late take and write decisions steer the data, and it classifies the ECC flags
one cycle later from registered syndromes.

3. Figures
==========

The figures of the placed layouts at the slow corner are given in the following
table. Slack uses the mission-mode constraints and placement parasitics.

=====  ============  ===========  ===========  ==========  ===========  =====
Run    WNS (ps)      TNS (ps)     Endpoints    Cells       Utilization  SLVT
=====  ============  ===========  ===========  ==========  ===========  =====
r06    -101          -7,965       318          107,711     not run      not run
r07    -8.6          -249         49           106,976     50.5%        9.8%
=====  ============  ===========  ===========  ==========  ===========  =====

Utilization is the floorplan check's, over the core less the keep-out at the
floorplan stage; cells include taps. Every failing endpoint of r07 is a write
place of the store:

.. code-block:: text

   Failing endpoints: 49
   endpoints   worst_ps     total_ps  group
         49       -8.6       -249.2  u_store.g_client[*].write_place[*]

The path starts at the packer's registered word client, which the store decodes
to 40 clients before the pointer select, the wrap test and the write decision.
A registered one-hot word select from the packer would take the decode off it.

4. Clock tree
=============

The clock tree of this layout was built once for diagnosis, with the macro clock
pins on leaf nets of the ungated register tree. Before repair the tree's setup
skew is 242 ps on clk_core (518 ps at a store bank register against 304 ps at a
bank clock gate), and the worst hold path ends at a leftover macro, whose clock
arrives 151 ps after that of the register launching its data:

.. code-block:: text

   245.04  clock network delay (propagated)   u_store.read_data[126]/CLK
   303.53  data arrival time                  u_funnel.g_part[1].u_leftover_ram.u_macro/wdata_in[62]
   396.32  clock network delay (propagated)   u_funnel.g_part[1].u_leftover_ram.u_macro/wclk
    50.00  library hold time
  -150.79  slack (VIOLATED)

The tree, not the data path, is the cause: its branches behind the clock
gates and the leaves that carry the macros are balanced only coarsely against
the rest. Routing and the constraint check in each mode were not run on this
layout. The floorplan check passed.
