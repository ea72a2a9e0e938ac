.. ===========================================================================
.. r04_first_placement.rst  First placements of the full RTL
.. ===========================================================================

=====================================
Run r04: First Placement at Two Lanes
=====================================

1. Runs
=======

Run r03 placed the first netlist (``LOOP_LANES`` 4, 136,255 cells) globally on
an outline of 345.60 by 172.80 um. Run r04 took the same RTL at 2 lanes (114,194
cells) through detailed placement on 324.00 by 162.00 um. Both used the RTL of
commit 78f281a and the flow of commit a4ae327 with the outline and lane count
of r04 set on the command line or in config.mk.

2. Findings
===========

Slack at the slow corner with placement parasitics was far from the goal of
about -47 ps. The endpoint report (``make endpoints``) grouped 4,671 failing
endpoints of r03 by unit. The worst groups were:

.. code-block:: text

   endpoints   worst_ps     total_ps  group
         58     -401.3      -9876.3  u_loop.g_lane[*].gmp_proportional_3[*]
        164     -373.4     -30597.3  u_loop.g_lane[*].gp_slice_2[*][*]
         32     -291.1      -7791.4  u_phase.step_t2[*]
        840     -280.0    -214708.6  u_loop.g_client[*].sent_entry[*]
        200     -263.7     -47741.2  u_phase.leftover_bytes[*]
         40     -255.9      -9290.7  u_store.g_client[*].u_read_place_gate.u_icg
        240     -236.3     -40503.3  u_packer.append_data[*]

The causes were logic depth, not placement. The rate loop summed four slice
products in one cycle through three chained adders (1,260 ps of arrival). The
sent count and GMP error selected one of 40 clients by binary compare, added and
saturated in one cycle before a fan-out to 40 registers. The phase bank and the
store selected per-client state through priority chains of 40 compares. The
packer's 32-lane compaction took about 855 ps on its own.

3. Fixes
========

The RTL was changed unit by unit within the specification: one-hot selects with
AND-OR trees in the calendar, phase bank, store and registers, both carry cases
of the T2 accumulate computed ahead of the carry, a split compaction stage in the
packer (word latency 4 cycles, the limit is 8), and carry-save product trees with
three more pipeline stages in the rate loop. Run r05 places the result.

4. Figures
==========

The figures before and after are given in the following table.

=====  ============  =======  ============  ===========  ============
Run    Stage         Lanes    WNS (ps)      TNS (ps)     Utilization
=====  ============  =======  ============  ===========  ============
r03    global place  4        -375          -756,285     not run
r04    global place  2        -349          -656,660     52.4%
r04    detailed      2        -352          -701,286     52.4%
=====  ============  =======  ============  ===========  ============

Utilization is that of the floorplan check, over the core less the keep-out. In
r04 the floorplan check and the constraint check passed in func, flow and shift
modes. The constraint check first failed in shift mode on 24,166 endpoints that
OpenSTA leaves unclocked behind clock gates held open by scan enable, which led
to the flow mode of the constraints. Hold and routing were not run.
