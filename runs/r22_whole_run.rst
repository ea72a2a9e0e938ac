.. ===========================================================================
.. r22_whole_run.rst  Full outline on the RTL of 4f100d2
.. ===========================================================================

=====================================================
Run r22: Full Outline on the Mended Store and Guards
=====================================================

1. Run
======

Commit 4f100d2 changes the RTL after the freeze of 07a66f1, for two faults
that the bench did not cover:

- The elastic store formed its write address, eight times the map's base
  plus the pointer, in 9 bits. A client whose map broke the rule base +
  count <= 40 wrote past word 511 onto the low words of bank 0, which
  belong to legal clients, with valid ECC. The address is now 10 bits and a
  bank is written only when bits 9 to 7 name it, so words 384 and up reach
  no macro.
- Every functional assertion was guarded by the reset alone, so an RTL
  simulation of shift mode, in which every clock gate is open, stopped on
  the store's collision assertion. Each is now held off while ``scan_en``
  is high as well.

The netlist gains one flop (the address's bit 9, 27,583 scan flops) and a
few gates, and the outline derived from it is unchanged (``make
derive-outline``: 18,106 um2 of cells, 51.01% of the core less the
keep-out). Run r22 lays the full outline out again from an empty build
folder, on the Makefile's 12 threads, with ``make cts OUTLINE=full`` and
then ``make eco OUTLINE=full`` at commit 4f100d2 (the ECO stage at the
flow files of 1c0496f, which read the routed parasitics for each corner by
name). The bench, coverage and mutants were run on the same RTL beside it
(section 6).

2. Stages to detailed routing
=============================

The stages' times and peaks (ORFS logs), with run r18's:

====================  ===========  ===========  ===========
Stage                 Time         Peak memory  r18 time
====================  ===========  ===========  ===========
Synthesis             3 min 32 s   1.0 GB       3 min 29 s
Floorplan and grid    1 min 27 s   1.3 GB       1 min 19 s
Global placement      8 min 36 s   2.3 GB       8 min 37 s
Resizing and detail   2 min 8 s    1.6 GB       2 min 15 s
Clock tree            12 min 50 s  3.2 GB       15 min 22 s
Global routing        28 min 53 s  4.6 GB       21 min 49 s
====================  ===========  ===========  ===========

The tree stage inserted 2,174 hold buffers and ended at setup -22.56 ps
and hold +8.60 ps. Global routing had no overflow, 1,449,590 um, 33.02% of
capacity (M2 53.12%, M3 58.39%, M7 3.08%; r18 32.08%). Its setup repair
ended at +15.42 ps, with 98 endpoints under the 35 ps margin (r18 +34.2
ps, one), and hold at +5.08 ps after 65 buffers:

.. code-block:: none

       final |       0 |     911 |      119 |      7 |    37 |    +0.1% |   15.424 |  ...  |     98 | u_phase.u_context_ram.u_macro/wdata_in[31]
       final |       0 |      65 |            0 |    +0.0% |   5.076 |   0.000 | u_funnel.out_data[208]$_SDFF_PP0_/SI

3. Detailed routing
===================

Detailed routing started at 19:09, 31 min into ``make eco OUTLINE=full``,
on 12 threads. Its passes, against run r18's (router's log):

========  ================  =========  =========
Pass      r22 time          r22 viol.  r18 viol.
========  ================  =========  =========
0         42 min 17 s       49,523     48,412
1         61 min 26 s       8,125      7,861
2         50 min 42 s       6,272      5,954
3         29 min 20 s       606        395
4         14 min 18 s       175        19
5         12 min 27 s       92         5
6         19 min 58 s       19         5
7         12 min 15 s       18         0
8         10 min 0 s        18         (ended)
9         27 min 13 s       6
10        1 min 56 s        2
11        4 min 24 s        2
15 to 63  under 7 min each  1
========  ================  =========  =========

Passes 12 to 14 and some later ones were skipped by the router. The stage
ended at 00:09 after its last pass (63), 4 h 59 min 53 s of detailed
routing in all (ORFS log, peak 40.8 GB for the process), with one
violation left:

.. code-block:: none

   violation type: Metal Spacing
       srcs: obstruction: ... net:scan_in_buffered_11
       bbox = (193.7390, 158.6340) - (193.7520, 158.6520) on Layer M2

It is an M2 wire of the buffered ``scan_in[11]`` 13 nm west of the
keep-out's edge, too close to the keep-out's routing obstruction, which
the GDS does not contain.

After pass 8 (4 h 13 min) the 18 violations were metal spacing,
end-of-line keep-out and two shorts on M4, four spacing violations on M3
and two cut spacing violations (V3, V6), and the router went on to its
stubborn-tiles passes. The peak was 39.8 GB in the router's report.

The router's report after its fifth pass (92 violations) put 67 of them in
one 10.8 um bin, with its lower-left corner at (151.2, 129.6) um (``python3
scripts/drc_map.py`` on 5_route_drc.rpt-5.rpt). The global-routing
database holds 427 cells there, among them the 40 clock gates of the
registers' per-client map clocks (``u_regs.g_client[*].map_clk``) with a
BUFx12 root buffer each, 73 BUFx12 in all, which carry the tree's
double-spacing rule. The gates share one write decode, so the placer puts
them side by side. Spreading them was not tried in this run.

Every pass left more than r18's at the same pass, and the router's process
stayed between 34 and 40 GB. The reduced outline's stages to global
routing (section 5) ran beside passes 5 to 8, and the bench,
coverage and mutants (section 6) and CI beside passes 1 and 2, so the
times are longer than alone.

4. ECO stage
============

The ECO stage followed in the same make at 00:07. Extraction in its own
session took 1 min 14 s. The repair, which now reads the routed
parasitics for each corner by name, read setup -13.79 ps and hold -1.09 ps
on the routed block (r18: +4.90 and -6.37 ps, with one read for both
corners). It inserted 6 slew buffers and 7 hold buffers and resized 2
cells, and reached setup +8.02 ps, but one hold endpoint stayed at -1.09
ps (RSZ-0064, ``u_packer.append_data[53]$_DFF_P_/SI``): 15 cells new,
resized or moved, 30 nets rerouted, 6 min 40 s.

Before routing, the script took the tree's non-default rule off 931 nets.
The router stopped with DRT-1231 twice, at the untouched scan-enable pins
of ``u_regs.g_client[24].offset_entry[8]`` and
``u_packer.g_client[9].stored[157]``, and the script removed each net's
wires and ran it again. The third run started at 335 violations, reached
66 after its third pass (r18's reached 0 after its sixth) and ended with
66 after 45 passes at 00:48. After its fifth pass 19 of them were on
``net27117``, 10 on ``net27115``, 9 on ``net27118`` and 15 on
``net23749``, the scan-enable net whose wires the first restart had
removed; they lie west of x = 54 um and around (205, 108) um. The timing
from the new routing's extraction was far from the repair's view:

.. code-block:: none

   ECO: after repair and routing
   worst slack max -32.83
   worst slack min -1.59
   tns max -647.54

The make was stopped at 00:55 in the flow's final report, before the
stage's stamp was written, so ``make eco OUTLINE=full`` runs the whole ECO
again from the routed database, which its stamp keeps. The hold endpoint
needed a repair that the script did not make yet (insert_buffer with a
delay cell at the endpoint, or a slower twin on the path as in the
reduced outline's ECO), and the setup lost in the ECO's routing, with the
violations on the rerouted scan-enable and new nets, had to be traced
before the next ECO.

The worst path after the ECO's routing, read from its final database
with the flow's final SPEF for each corner (a scratch session), runs from
``u_phase.far_t1`` to ``u_phase.accumulator_t2[31]`` through two HB1xp67
delay cells, ``wire27117`` and ``wire27114``, that the ECO's first
repair_design had inserted as wire buffers. They drove 12.7 and 14.5 fF
at 294 and 273 ps of slew, 159 and 129 ps of delay. The script had freed
the delay cells for its hold repair before repair_design. flow/eco.tcl now
frees them for the hold repair alone, a change run in the second form
below.
Their nets (net27114 to net27118) carried most of the router's
violations.

The ECO run again
-----------------

``make eco OUTLINE=full`` ran four more times on the same routed
database (stamps from synthesis to detailed routing held), on 12
threads. In each, extraction and the repair read setup -13.79 ps and hold
-1.09 ps before the repair, the hold repair inserted 7 buffers and left
``u_packer.append_data[53]$_DFF_P_/SI`` at -1.09 ps (RSZ-0064), setup
repair swapped 2 cells to their faster twins and reached +8.02 ps, and
the router stopped twice with DRT-1231 at the same untouched scan-enable
pins as before, each time running again after that net's wires were
removed (net23749, then net23950).

Second form (commit 69eef23 and the hold mend; not committed by itself).
The delay cells were free for the hold repair alone, and a new step put a
delay cell (HB1xp67, RVT) ahead of each hold endpoint that the repair
left, for up to three rounds. The first repair_design, with its 10%
margin, buffered seven nets that were under the limits (the report
before the repair lists no pin over them): four BUFx2 repeaters
(wire27116 to wire27119) on long scan and clock-gate enable nets, one
BUFx16f on a net of 73 loads, one more BUFx2. The mend put three cells
ahead of the same pin: once the first was in, its nets had lost their
routed parasitics and the timer read the wire-load model (-13.69 ps, then
-2.00 ps). The route stage's one marker net, ``scan_in_buffered_11``, was
routed again too. 18 cells new, resized or moved, 35 nets rerouted. The
router's third run went from 268 violations after pass 0 to 52, 47 and 46,
and kept 46 to its last pass (22 min 5 s, peak 33.8 GB): 29 on the
repeaters' nets, which ran north-south along x = 50 to 52 um between y =
72 and 124 um, and 9 on net23749. The timing from the routing's
extraction read setup +5.58 ps and hold +5.04 ps; the earlier -32.83 ps
did not come back, since no delay cell was a wire buffer.

Third form (not committed). repair_design with no margin, the margin
sought by swapping each driver over 90% of the 320 ps limit to its faster
twin (7 drivers; two pins were left between 288 and 320 ps), one round
of the hold mend, and twins swapped in place keeping their wires (9
cells). A second repair_design after setup repair first stopped the stage
with RSZ-0074 (no tree from the global routes of net17752, to 1 pin of
11) and was dropped. 8 cells new, resized or moved, 17 nets rerouted. The
router went from 424 violations after pass 0 to 98, 93 and 92, and kept
92 (21 min 36 s, peak 34.1 GB): 39 of them on the output nets of three
buffers swapped in place with their wires kept (net21753 of place21754,
net18633 of place18634, net18650 of place18651), 21 on net22567 and 15
on net23749. Setup +6.42 ps and hold +5.15 ps from its
extraction. The make was stopped in the fill step.

Fourth form (commit c036d75, as run). repair_design with no margin and
no second repair_design; twins swapped in place lose their wires as
before; one round of the hold mend; the route stage's marker net routed
again. The repair inserted the 7 hold buffers and the delay cell
``eco_hold_1`` (HB1xp67, RVT) ahead of ``u_packer.append_data[53]`` pin
SI, whose setup slack there was 322.74 ps, and swapped 2 cells: 10 cells
new, resized or moved, 21 nets rerouted, setup +8.02 ps and hold +5.04
ps in the repair's view. The router's third run went from 142 violations
after pass 0 to 21 after pass 1 and kept 21 to its last pass (20 min 0 s,
peak 34.1 GB): 15 on net23749 (shorts and end-of-line spacing to
untouched nets and to a leaf clock net of the registers' offset tree), 3
shorts of ``_012902_``, and single shorts elsewhere, among them the
rerouted ``scan_in_buffered_11`` to ``_073151_`` on M4. Setup +6.45 ps
and hold +5.15 ps from its extraction.

The router, on a routed block, reroutes only near the nets that were
opened, and the old wires in its way stay, so a new stage,
flow/eco_clean.tcl (``make eco-clean-now`` on the ECO's routed database,
the same step that ``make eco`` now runs after the ECO's router), removed
the wires of the 15 signal nets that the 21 markers name on either side,
clock nets among them, and ran the router again with the fill taken out.
It met no DRT-1231 and went from 108 violations after pass 0 to 1 and
then 0 (20 min 4 s, peak 33.5 GB). The timing from the new routing's
extraction:

.. code-block:: none

   ECO: round 1 ended with 0 violations
   ECO: after repair and routing
   worst slack max 6.02
   worst slack min 5.15
   tns max 0.00

The fourth form ran at the scripts of c036d75 but for two things that the
commit changed after the run started: the routing and finish of
flow/eco_route.tcl, which the commit moved unchanged into
flow/eco_router.tcl to share with the cleanup stage, and two figures in
a comment of flow/eco.tcl. The ECO's stamp therefore does not match
c036d75, and the next ``make eco OUTLINE=full`` runs the ECO again; at
the same thread count it is expected to give the same database, which
has not been seen.


First sign-off
--------------

``make signoff-now SIGNOFF_REDUCED=no SIGNOFF_ARGS=--record`` (the
sign-off run and the project's own checks on the ECO's results as they
stood, without the flow's stamps) ran at 04:32 beside ``make views
OUTLINE=full`` and ended in 61 min with SIGNOFF FAIL: 27 checks passed,
frozen, antenna, rebuilt, levels, faults and record not applicable, and
clocks failed on one item:

.. code-block:: none

   PASS  routing      6 of 6 items passed, 1282 s
   FAIL  clocks       15 of 16 items passed, 3298 s
           fail port_skew/func/SS/clk_core: 0.059992 ns (at most 0.04705), u_phase.tx_valid$_SDFF_PP0_/CLK at 0.5785, mean 0.5185; 15 of 660 port registers over

Its figures (report.json): setup +6.02 ps at func SS, +256.9 ps at TT,
+295.3 ps at FF, shift +624.0 ps at SS; hold +5.54 ps at FF, +13.2 ps at
TT, +18.1 ps at SS; 0 router violations and 0 DRC violations (79,009
markers in the 17 rules that stock blocks break too, not judged); IR drop
2.01% (14.0 mV); power 222.0 mW at TT (177.2 mW in the macros); clock
latency 518.5 ps at SS, skew 135.5 ps, clock slew 46.9 ps; 109,951 placed
cells, 19,585 um2 of cells, 1,200,129 um of wire and 1,437,878 vias;
gate-level simulation 24 of 24, equivalence and rtl passed (rtl: 251 of
86,162 compare points rest on 20,000 random cycles). The run wrote
runs/signoff.csv with these figures (--record). The project's own checks
passed: latency 8 cycles (limit 9), floorplan (0 rules failed), scan shift
and four-state.

``make views OUTLINE=full`` on the same results passed ``make
check-views`` (VIEWS PASS; the copy without scan_en rejected on that pin
alone).

The full outline's ECO repairs setup, hold and slew, and port skew is not
among them. The ECO now ends with eco/vt_eco.tcl, the reduced outline's
threshold-voltage ECO (renamed from reduced_eco.tcl), whose first step
brings each port register's clock toward its clock's mean by its leaf and
branch buffers, on the cleaned routing with its parasitics (``make
eco-vt-now OUTLINE=full``).


Threshold-voltage step
----------------------

``make eco-vt-now OUTLINE=full`` ran eco/vt_eco.tcl on the cleaned
routing with its parasitics (eco.spef). Its first form held port
registers to the mean of the port registers alone, without the scan
ports (631 registers, mean 576.40 ps in its derated view), found three
over its 35.05 ps and swapped their leaf buffers; it was stopped before
its finish, and the database was put back. Sign-off's report reads port
skew against the mean of all the clock's registers (its sink arrivals
give 0.518506 ns over 27,505 clk_core registers, its mean), and counts
660 port registers. In its second form (commit d8caa75) the step takes
the mean of all the clock's scan registers (27,501, 553.74 ps in the
derated view), counts the scan ports, and swaps up to four buffers from
the leaf up:

.. code-block:: none

   ECO: clk_core, 660 port registers of 27501, mean clock arrival of all 553.74 ps at the slow corner, held within 35.05 ps
   ECO: clock of u_phase.tx_valid$_SDFF_PP0_ +55.89 ps from the mean
   ECO: clock of u_phase.tx_valid$_SDFF_PP0_ now +38.94 ps from the mean
   ECO: clock of u_regs.cal_client\[2\]$_SDFFE_PP0P_ +59.37 ps from the mean
   ECO: clock of u_regs.cal_client\[2\]$_SDFFE_PP0P_ now +42.03 ps from the mean
   ECO: clk_core port register clocks from -34.98 to +42.03 ps of the first mean
   ECO: 10 cells swapped to another threshold voltage, none moved or resized
   ECO:   8 x BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   ECO:   2 x BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R
   worst slack max 6.10
   worst slack min 5.15

Swaps higher in the tree (clkbuf_2_3_0 and clkbuf_3_6_0 of the core
tree) were taken back, since a worst slack would have fallen below its
5 ps floor, so two registers stay over the step's own 35.05 ps. The
view's offsets differ from sign-off's by a few ps either way (tx_valid
+55.89 ps against sign-off's +60.0 ps before the step; cal_client[2]
+59.37 ps against +56.7 ps from sign-off's sink arrivals). The flow's
fill, final report and GDS followed.


Release sign-off
----------------

``make signoff-now SIGNOFF_REDUCED=no SIGNOFF_ARGS=--release
SIGNOFF_OUT=build/signoff/kannur_csb_release`` from commit d8caa75, on the
ECO's results after the threshold-voltage step, ran from 05:59 beside
``make views OUTLINE=full`` and ended with:

.. code-block:: none

   PASS  clocks       16 of 16 items passed, 2973 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kannur_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record compared the figures with runs/signoff.csv as the first
sign-off run of this block had written it (--record), before the
threshold-voltage step. Port skew at SS is now 41.2 ps at
``u_regs.cal_client[2]`` (mean 0.5182 ns; 47.05 ps allowed; 0 of 660 over),
and 25.4 ps at FF. Setup +6.10 ps at func SS, +256.9 ps at TT, +302.8 ps
at FF, shift +624.0 ps at SS; hold +5.54 ps at FF, +13.2 ps at TT, +18.1
ps at SS; worst slew 0.3193 ns at SS (0.32 ns allowed), at the scan input
of ``u_packer.g_client[11].stored[155]``; drop VDD 2.01% and VSS 1.66%;
222.0 mW at TT; clock latency 518 ps at SS, skew 136 ps; routing, DRC and
LVS clean; gate-level simulation 24 of 24; mutants 29 of 30 and 19 of 20;
coverage 100% and 99.27%. ``make views OUTLINE=full`` on the same results
passed ``make check-views``, and doc/integration.rst's full-outline
figures come from these views and this run. The same make's own checks
then passed: latency 8 cycles (limit 9), floorplan (0 rules failed), scan
shift through all 16 chains of the final netlist (SCAN PASS) with the
cut-link case rejected, and four-state with its negative case ("make
signoff: every part passed; the reduced outline and the pin comparison
were left out"). This is release 2.0 of the full outline. CI (.ci/run)
passed from a clean clone of d403290 with an empty HOME in 10 min 55 s.


5. Reduced outline to global routing
====================================

``make grt OUTLINE=reduced`` (run r22-reduced) started at 22:41 beside the
full outline's router, with the chains of r22's tree-stage layout (27,583
flops in 16 chains) stitched before global placement. The tree stage
inserted 2,582 hold buffers and ended at setup +20.15 ps and hold +0.48
ps. Global routing had no overflow, 1,319,170 um, 31.63% of capacity (M2
54.64%, M3 54.63%, M7 2.71%; r21-reduced 31.45%), and its repair ended at
setup +28.69 ps with 6 endpoints under the 35 ps margin and hold +5.05 ps
after 41 buffers. The stage ended at 23:22. Its detailed routing has not
run, and its ``[frozen]`` check against the full outline was not run on
these layouts.

6. Bench, coverage and mutants
==============================

``signoff run signoff/kannur_csb.toml --only
lock,design,bench,coverage,mutants`` at commit 5598c18 (the RTL of
4f100d2 and the bench with its two new tests) passed every check: bench
16 of 16 items with 22.7 s of RTL simulation, 100% of lines and 99.27% of
branches, mutants 29 of 30 over all modules and 19 of 20 in control logic.
The survivors:

.. code-block:: none

   survivor 5 (all): rtl/csb_rf_64x64.sv:15: u_store.g_bank[0].g_column[0].u_ram.clk inverted at pin wclk of u_funnel.g_part[2].u_leftover_ram.u_macro
   survivor 96 (control): rtl/csb_phase_bank.sv:375: u_core_reset.rst stuck at 0 as the condition of 'valid_late <= '0;', in the logic of u_phase.valid_late

The same bench on the RTL of a551777, before the mend, failed the two
runs that carry the new tests:

.. code-block:: none

   fail run/test=corereset: %Error: csb_elastic_store.sv:487: Assertion failed in kannur_csb_tb.dut.u_store: store word 10 read and written on one edge
   fail run/test=regreset: BENCH FAIL, after: ERROR regreset cycle 11700: client 0 word 6 byte 0 is 26, expected 1e; the turn's bytes are word 358 of client 1

CI (``.ci/run``) passed at 5598c18 from a clean clone with an empty HOME in
14 min 40 s.

7. What this run does not show
==============================

- The reduced outline on the new netlist past global routing.
- The ECO from the committed flow in one make: its steps ran as they were
  written (``make eco`` with the fourth form, then ``make eco-clean-now``
  and ``make eco-vt-now`` by hand), so the stamp does not match, and
  whether one ``make eco OUTLINE=full`` gives the same block at 12
  threads has not been seen.
- A path-by-path comparison of the ECO's view and sign-off's: the slacks
  agreed to within 0.4 ps (setup +6.02 and +6.02 ps, hold +5.15 and +5.54
  ps before the threshold-voltage step), the port-register offsets to a
  few ps either way, and the cause of those differences was not traced.
- The views read together in OpenSTA, as was done on run r18's views.
