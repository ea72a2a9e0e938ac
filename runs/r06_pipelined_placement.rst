.. ===========================================================================
.. r06_pipelined_placement.rst  Placement of the pipelined RTL
.. ===========================================================================

=======================================
Run r06: Placement of the Pipelined RTL
=======================================

1. Run
======

Run r06 took the RTL of commit 8a7aa03 (first timing round, packer index fixed)
at 2 lanes through detailed placement on the 324.00 by 162.00 um outline. Flat
synthesis gave 97,795 cells, 20,949 um2 with the macros, and 27,498 flops, all
swapped to scan flops and stitched into 16 chains.

2. Findings
===========

At detailed placement the slow corner gives -101 ps WNS and -7,965 ps TNS with
placement parasitics, against -352 ps and -701,286 ps in run r04. The remaining
groups are few and short of the goal by under 110 ps:

.. code-block:: text

   endpoints   worst_ps     total_ps  group
         11     -101.0       -826.2  u_loop.g_lane[*].proportional_4[*]
          3      -69.0       -110.5  u_store.quarter_uncorrectable_t6[*]
        167      -63.8      -4169.6  u_phase.leftover_bytes[*]
          4      -61.5        -99.9  u_store.quarter_corrected_t6[*]
         40      -49.9      -1410.8  u_store.g_client[*].u_words_gate.u_icg
         38      -48.6      -1031.7  u_store.g_client[*].u_read_place_gate.u_icg

The first placement of this RTL (run r05) timed scan enable at speed in the flow
constraints, which showed -1,340 ps to the placer. The flow mode now keeps only
the hold check of scan enable. A synthesis with ABC mapped for 750 ps gave the
same netlist as for 941 ps, because the speed script takes no delay target, so
the remaining paths are left to the RTL.

3. Checks on this layout
========================

The checks below were run on the placed database of r06.

====================================================  =====================================
Check                                                 Result
====================================================  =====================================
Floorplan check                                       passed
Constraint check, func, flow and shift modes          passed
``signoff run --early`` (lock, placement, sdc,        SIGNOFF PARTIAL, no failure
constrained, exceptions)
``signoff run --only crossings``                      passed (on the layout of run r05)
Scan shift simulation, 16 chains of 1827 or 1828      SCAN PASS, bad case rejected
flops on clk_core and 82 on clk_reg
====================================================  =====================================

Clock tree synthesis stopped twice in the project's hook after the tree was
built, because the first way of finding the register tree's leaf nets found
none; the hook was rewritten. Hold, routing and the whole sign-off run were not
reached in this run.
