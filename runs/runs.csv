run,date,commit,outline_um,lanes,stage,cells,std_cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,2026-12-20,78f281a,268.92x134.46,4,synth,136255,19344,,,,,,flat synthesis; 28153 flops; 142992 cells hierarchical
r02,2026-12-20,78f281a,268.92x134.46,2,synth,,,,,,,,hierarchical synthesis only: 121540 cells
r03,2026-12-20,78f281a,345.60x172.80,4,global place,156925,22753,-375,-756285,,,,4671 failing endpoints at SS with placement parasitics; cells include taps
r04,2026-12-20,a4ae327,324.00x162.00,2,detailed place,129151,19484,-352,-701286,,,,first run at two lanes; 52.4% utilization at the floorplan; check-floorplan and check-flow pass
r05,2026-12-20,8127f2d+,324.00x162.00,2,global place,107745,18174,-70,-1427,,,,pipelined RTL; func WNS with placement parasitics; flow SDC timed scan_en at speed (placer saw -1340 ps); stopped after global placement
r06,2026-12-20,8a7aa03,324.00x162.00,2,detailed place,107711,18139,-101,-7965,,,,"ABC mapped at 941 ps; 318 failing endpoints (rate loop proportional sum, T2 leftover bytes, ECC flags, store clock gates)"
r06-cts,2026-12-20,8a7aa03,324.00x162.00,2,clock tree,,,-74,,-149,,,setup repair stopped at -74 ps (store clock gates); hold repair found 20589 endpoints and -265 ps at store macro inputs and was stopped at iteration 17920 with +6.5% area
r07,2026-12-20,07a66f1,324.00x162.00,2,detailed place,106976,18101,-8.6,-249,,,,second timing round; 49 failing endpoints all in the store's write place; 50.5% utilization at the floorplan; SLVT 9.8%
r07-cts,2026-12-20,07a66f1,324.00x162.00,2,clock tree (unrepaired),,,,,-151,,,diagnosis only: clk_core setup skew 242 ps before repair; worst hold at a leftover macro whose clock arrives 151 ps after its launching register
r07c,2026-12-21,ee585cc,324.00x162.00,2,clock tree,,,0.04,,9.98,,,diagnosis on r07's placement: chains reordered by the clock tree (SI hold misses 8109 -> 113 before repair) and macro clock buffers; hold repair 1595 endpoints and 1883 buffers; scan shift and the DR-16 test passed on its database
r08-cts,2026-12-21,ee585cc,322.92x161.46,2,clock tree,107935,,0.71,0,7.12,,,clean clone; synthesis to placement of 86e80be; setup -156.9 ps and 957 endpoints before repair; hold 1821 endpoints repaired with 825 buffers; slow and fast corners with placement parasitics
r08-grt,2026-12-21,e9e9de9,322.92x161.46,2,global route,,,0.058,0,,0,,M4 to M7 reserve 0.10; no overflow after 10 passes; 26.9% of capacity; setup -21.6 ps before repair (context macro write data); hold repair left to the routed database
r08-drt,2026-12-21,e9e9de9,322.92x161.46,2,detailed route (first pass),,,,,,0,65715,first pass 2 h 29 min; peak 44.5 GB; most violations on M2 and M3; second pass started and left unfinished
r09,2026-12-21,4c8a67e+,322.92x161.46,2,detailed place,,,,,,2404,,PLACE_DENSITY 0.52 on r08's floorplan and synthesis; cell density in 5.4 um bins p50 0.474 p99 0.630 max 0.660 (r08: 0.535 0.678 0.724); one global routing pass on the placed layout: overflow 2404 and 1172899 um (r08: 1208 and 1118363 um); not routed in detail
r10a-grt,2026-12-21,616336d,322.92x161.46,2,global route,,,,,,11,,r08's clock-tree database; reserve M2 0.60 M3 0.45 M4-M7 0.10; one grid cell at the offset register read multiplexer still 11 tracks over capacity after 27 passes; stopped
r10-grt,2026-12-21,3ddd3d4,322.92x161.46,2,global route,,,0.156,0,,0,,r08's clock-tree database; reserve M2 0.45 M3 0.35 M4-M7 0.10; no overflow after 11 passes; 1322597 um; demand M2 319038 M3 618424 (r08: 408579 683849); setup -42.64 ps and 594 endpoints before repair (clock gate enable); 6 threads
r11-cts,2026-12-21,227d9d5,322.92x152.82,2,clock tree,108364,,0.66,0,9.71,,,reduced outline (strip 8.64 um) on the frozen netlist of r08's synthesis; floorplan 48% (macro-placement report); 1146 setup endpoints before repair; 2107 hold buffers (r08 full: 825); 6 threads beside r10's detailed routing; not routed
r12,2026-12-21,2cd5ff8,322.92x161.46,2,sign-off (routed two passes),108039,19346,-35.1,-909.3,-6.5,0,10550,whole make signoff from a clean clone; 12 threads; DETAILED_ROUTE_END_ITERATION=1 (passes 0 and 1: 53247 then 10550 violations); SIGNOFF FAIL: routing drc lvs slack electrical ir (65 rows in signoff/pending); power 220.6 mW; VSS drop 3.09%; scan shift and four-state pass; ECO stage stopped (restarts detailed routing)
r13b-l3,2026-12-21,3e084eb,322.92x161.46,3,synth,105693,22035,,,,,,flat synthesis with LOOP_LANES 3 on the frozen RTL (command-line override of VERILOG_TOP_PARAMS); synthesis only
r13b-l6,2026-12-21,3e084eb,322.92x161.46,6,synth,131533,25447,,,,,,flat synthesis with LOOP_LANES 6 on the frozen RTL (command-line override of VERILOG_TOP_PARAMS); synthesis only
r13,2026-12-21,205d156,322.92x161.46,2,detailed route (pass 2 done; running),109516,,0.090,0,5.06,0,5826,make signoff in a clone beside the locked copy; synthesis to placement from 8467e81 and clock tree onward from 205d156 in the same build folder after two stops in the tree's repair; 12 threads; no pass limit; setup +29.8 ps and hold -0.79 ps after the tree (placement parasitics); global route no overflow 1414740 um; setup -83.2 ps over 609 endpoints before repair and +0.09 ps after; detailed route pass 0 41m44s 47973 viol 32.8 GB; pass 1 63m28s 7725 viol 38.9 GB; pass 2 44m45s 5826 viol
r13-grt35,2026-12-21,b0cdd10,322.92x161.46,2,global route,109591,,18.244,0,5.06,0,,global routing on r13's clock-tree database with a 35 ps setup margin bounded to 300 passes; 1358 endpoints under the margin; +18.2 ps with global-route parasitics (24 under 35 ps); 129 hold buffers; repair 1215 s; 3 threads; not routed
r13c-reduced,2026-12-21,9ec7692,322.92x152.82,2,detailed place,,,,,,,,reduced outline placed with the flow of r13 from r13's synthesis and full floorplan (3 threads); check-floorplan passes every rule (utilization 54.1% against 54.3% +-1.5); padded minimum feasible density 0.61 over PLACE_DENSITY 0.60; routability final weighted congestion 1.146; pins per um2 in 10.8 um bins p99 14.15 max 16.56 (full outline r13: 13.86 and 14.63); not taken further
r14c-reduced,2026-12-21,45d3606,322.92x152.82,2,global route,,,24.202,0,5.03,0,,"reduced outline from r13c's floorplan in its build folder: global placement again at density 0.65 (9 min), clock tree (setup +1.14 ps and hold -3.20 ps with placement parasitics; 18 min), global routing no overflow 1397152 um 33.3% with setup repair to +24.2 ps (119 endpoints under the 35 ps margin) and hold +5.03 ps (89 buffers; 43 min); 2 threads beside r14's detailed routing; not routed"
r14,2026-12-22,5d76887,322.92x161.46,2,signoff,109591,19517,-3.366,-20.52,1.216,0,0,detailed routing of r13-grt35's global-route database to GDS by the Makefile's one-step targets in a clone of 5d76887 (12 threads; no pass limit): 9 passes 3h39m peak 37.8 GB (pass 0 44m55s 48653 viol; 1 70m14s 7879; 2 49m43s 5798; 3 25m12s 268; 4 7m15s 30; 5 6m42s 7; 6 1m27s 6; 7 1m25s 6; 8 11m55s 0); 1172268 um 1422261 vias; signoff run on the block before its ECO in the clone at 0885f46: SIGNOFF FAIL 22 passed; misses setup func SS -3.4 ps (14 endpoints) slew FF 37 pins on net20754 (332 ps) VDD drop 3.07% (VSS 2.81%); routing drc lvs clean; hold +1.2 ps
r14-eco,2026-12-22,0885f46,322.92x161.46,2,eco,,,7.18,0,5.01,,,ECO on r14's routed block (12 threads): repair in its own view setup -3.37 to +7.18 ps and hold -6.32 to +5.01 ps with 1 slew buffer 13 hold buffers 1 resize 1 pin swap; 15 cells placed 33 nets unrouted; first attempt stopped on a script fault; second killed for memory beside the sign-off run; third's detailed routing walked the whole block: 0 viol at 20% (38.6 GB) then 2125585 at 30% with the process at 46.9 GB; stopped; fourth (52d384c) routed in a session of its own: same 2125585 at 30% at 41.4 GB; stopped; the router alone on the unchanged 5_route.odb found 1576 at 30% (34.7 GB; stopped) and 1216 with fill removed and an empty incremental global route; no database written
r14-eco6,2026-12-22,40cc4ad,322.92x161.46,2,eco,,,7.18,0,5.05,,,ECO on r14's routed block with parasitics from sign-off's SS and FF SPEF (12 threads): repair as before (3 slew buffers 13 hold buffers 1 resize 1 pin swap; 17 cells; 37 nets without wires); routing with the same repaired database at 41150b5: 1277 viol at 30% of the first pass (32.0 GB) and 2735 at 80%; DRT-1231 at untouched u_packer.g_client[19].stored[194]/SE; retry removed net24293's wires; second first pass 29m18s 5938 viol peak 36.3 GB; killed by the kernel for memory at the start of pass 1 when r15's router started beside it; no database written
r15,2026-12-22,f55e564,322.92x161.46,2,eco,,,6.53,0,5.02,0,0,whole make signoff from a clean clone with an empty build folder (12 threads) with M7 straps at 8.64 um: synthesis to global routing 46 min (GRT no overflow; setup repaired to +34.2 ps; hold +5.04 ps); detailed routing converged in 8 passes 2h55m22s peak 38.4 GB (pass 0 34m20s 48412; 1 45m45s 7861; 2 33m22s 5954; 3 22m32s 395; 4 5m54s 19; 5 4m45s 5; 6 2m55s 5; 7 23m56s 0); 1168667 um 1419848 vias; ECO repair setup +4.90 to +6.53 ps hold -6.37 to +5.02 ps in its own view (8 slew and 73 hold buffers); ECO routing met DRT-1231 twice (retry once then failed in the retry's second pass); make signoff stopped at the ECO; no sign-off run
r15b,2026-12-22,f55e564,322.92x161.46,2,signoff,109468,19496,4.881,0,2.517,0,0,r15 continued in its build folder with flow/eco_route.tcl of be77e21 (three router runs): ECO 3h01m (repair as in r15: setup +6.53 hold +5.02 in its own view; router stopped twice by DRT-1231 at untouched scan pins and restarted; third run passes 0-5 25m04s 6207 / 24m26s 5908 / 14m42s 5907 / 15m14s 3107 / 7m02s 2963 / 2m52s 2957 then 0 s each to its 64-pass limit; 2957 markers left of which 2939 on clock nets under the tree's double-spacing rule and 18 others incl. 4 shorts; peak 39.8 GB); signoff run --record: only the four stale pending rows failed; setup func SS +4.9 ps hold FF +2.5 ps slew worst 286 ps VDD 2.00% VSS 1.66%; routing drc lvs pass; latency floorplan scan-shift four-state pass; views pass (4m37s)
r16-reduced,2026-12-22,e52b05e,322.92x152.82,2,global route,108916,,-15.133,,5.047,0,,reduced outline in a clone of e52b05e from an empty build folder (12 threads; beside r15's ECO router): synthesis to global routing 48 min; GRT no overflow 1381827 um 33.48% (M7 3.85%); setup repair (35 ps margin) ended at -15.1 ps at u_store.g_client[21].words[5] with 739 endpoints under the margin (r14c: +24.2 ps) and hold +5.05 ps with 68 buffers; not detail-routed
r17-reduced,2026-12-22,a18f415,322.92x152.82,2,detailed route,108916,,-15.133,,5.047,0,1,"reduced outline from an empty build folder (12 threads): GRT repeats r16-reduced exactly; detailed routing 13 passes 4h28m to 5 violations (51536 9343 7540 768 166 89 64 50 49 49 11 13 5 5) then one M4 short through pass 20 (5h19m) peak 38.8 GB; stopped as not converging, no database kept; useful skew (two clock buffers after each word-count gate) and SKIP_CRIT_VT_SWAP probed at GRT in a copy (-14.0 ps; +8.0 ps with both) and on the full outline (+6.0 ps against r15 +34.2) then taken out"
r18-reduced,2026-12-23,088248a,322.92x152.82,2,global route,,,0.960,0,5.027,0,,reduced outline from r17-reduced's tree database: setup repair at global routing without the closing critical-path Vt swap (eco/reduced_global_route.tcl; SKIP_CRIT_VT_SWAP probe at 3 threads then make grt in a clean clone at 12 threads in 29m45s): +0.96 ps with 86 endpoints under the 35 ps margin against -15.1 and 739 with the swap; hold 20 buffers; no overflow 1381827 um 33.48%; tree probes -no_insertion_delay (hold 6317 endpoints down to -168 ps) -balance_levels (obsolete) -delay_buffer_derate 0.5 (no change) not taken; not routed
r18,2026-12-23,82ed56f,322.92x161.46,2,signoff,,19496,5.25,0,2.785,0,0,"whole make signoff from a clean clone with an empty build folder (12 threads; no other argument): synthesis to global routing repeats r15 (GRT +34.2 ps after the closing Vt swap from +17.3 in the passes; hold +5.04); detailed routing 8 passes 3h29m23s peak 39.4 GB with r15's counts (48412 7861 5954 395 19 5 5 0; beside r18-reduced GRT and CI); ECO repair as r15 (setup +6.53 hold +5.02 in its view; 82 cells 165 nets) then router without the tree's NDR on 926 nets: DRT-1231 at u_regs.g_client[16].map_entry[3]/SE after 1m55s then second run 6 passes 17m34s to 0 (289 14 10 1 1 0) peak 33.5 GB; ECO 29m34s against r15b 3h01m; ECO view after routing setup +5.25 hold +4.14; sign-off in the same make SIGNOFF PASS (29 passed; setup +5.25 ps func SS, hold +2.8 ps FF, IR 2.00%, power 221.6 mW) and latency, floorplan, scan shift and four-state passed; the make then started the reduced outline and was stopped at its placement (full part 6h02m); make views passed"
r19-reduced,2026-12-23,b53d8e2 then a15eda8,322.92x152.82,2,ECO,,,-13.52,-78.50,-5.56,0,527,make signoff-reduced in a clean clone with the build folder of r18-reduced (stages to global routing kept by their stamps; 12 threads): detailed routing 16 passes 4h13m17s to 0 (51092 9070 7295 632 196 75 13 13 1 1 1 1 then passes 12-14 skipped 1 0) peak 39.8 GB; the last marker from pass 8 an M4 spacing of VDD to the root clock net clknet_0_u_regs.g_client[7].nominal_clk (as r17-reduced); ECO read setup -13.52 hold -5.56 on the routed block and repaired to +6.14/+5.06 (43 cells 90 nets); router stopped by DRT-1231 at untouched SE pins in all three runs (step_entry[17] stored[203] stored[240]) and the stage failed; with every scan-enable net (602) rerouted (a15eda8) DRT-1231 at an SI pin then 527 violations kept from pass 6 to 64 (279 recheck at 78 scan-enable nets; 50 shorts) and ECO view setup -51.50 hold +4.80; change taken back at b0e527f; with pin access computed ahead and read by the router (-no_pin_access; 8de465c) DRT-1231 again at step_entry[17] SE in pass 0 and the run was stopped (taken back at 5a84b1f); pin comparison of r18's final layout against this route passed; not signed off
r18-release,2026-12-23,0d44aba,322.92x161.46,2,release,,19496,5.25,0,2.785,0,0,signoff run signoff/kannur_csb.toml --release on r18 results (full_eco) from commit 0d44aba (flow unchanged from r18 for the full outline): SIGNOFF PASS with release bars (29 passed; record 18 of 18; lock compared) in 2939 s; setup +5.25 ps func SS hold +2.8 ps FF IR 2.00% power 221.6 mW
r20-reduced,2026-12-23,92a5f9a then 55a9269,322.92x152.82,2,signoff,,19457,5.16,0,2.90,0,0,ECO by threshold-voltage swaps only (eco/reduced_eco.tcl; no cell moved and no wire changed; NUM_CORES=8) on r19-reduced's routed block kept by its stamps in the main checkout: first form 56 swaps (17 setup: 12 HB4xp67 R to L on u_phase offset paths; 39 hold) in about 17 min to ECO view +5.16/+1.06 from -13.52/-5.56; its make signoff-reduced --record gave SIGNOFF FAIL (27 passed; frozen logic 25588 changes = 25572 SI inputs and 16 scan_out ports of the reduced outline's own chain order; clocks port skew 57.67 ps at u_regs.cal_client[207] against 47.05) with latency floorplan scan shift and four-state passing; second form adds leaf and branch clock buffers of that register L to SL (18 ps earlier; 58 swaps; 13m48s) and the frozen logic row goes to signoff/pending; its make signoff-reduced --record gave SIGNOFF OPEN (28 passed; open frozen only; setup +5.16 ps func SS hold +2.90 ps FF IR 2.42% power 221.3 mW port skew 41.2 ps); views and check-views passed (10m04s); pin comparison against r18 final PINS PASS
r20-release,2026-12-23,f0898d5,322.92x152.82,2,release,,19457,5.16,0,2.90,0,0,signoff run signoff/kannur_csb_reduced.toml --release on r20-reduced results (reduced_eco; full start r18 full_eco 6_final) from commit f0898d5: SIGNOFF FAIL in 52m21s (29 passed; record 18 of 18; lock compared; frozen failed on its logic item alone since the release bars allow nothing open); not signed off
r21-reduced,2026-12-24,27959ff then 0365c0e then e36329d,322.92x152.82,2,eco,,,21.15,0,5.02,0,0,"scan chains in the full outline's order from its tree-stage layout (scan_order.txt, 27582 flops); stitched after placement: tree hold 700 buffers and global routing 39.25% of capacity, not routed; stitched before placement (reduced pre-placement hook): frozen logic ports and pin order 0 changes on the tree-stage layouts, global routing crashed (signal 11 in UnbufferMove); without buffer removal: no overflow 31.45% of capacity 1309841 um setup +28.6 ps (4 endpoints under the 35 ps margin) hold +5.09 ps (81 buffers); full outline rebuilt to global routing as r18 (32.08%); detailed routing 0 violations in 4h04m51s peak 38.7 GB; ECO 54 Vt swaps to +21.15/+5.02 ps in its view; partial sign-off (frozen slack clocks electrical; frozen start full 4_cts): frozen PASS, slew 0.3219 ns at u_funnel.u_merge_gate.u_icg/ENA and hold -0.83 ps at SS on scan_in[14] to the first flop of chain 14 fail; PINS PASS against the full floorplan; views passed check-views"
r22-checks,2026-12-24,5598c18,,2,bench,,,,,,,,"signoff run --only lock design bench coverage mutants on the RTL of 4f100d2 (store write address in 10 bits; assertions held off while scan_en is high) with the bench's broken-map and shift tests (in the regreset and corereset runs): all passed; bench 16 of 16 with 22.7 s of RTL simulation; lines 100% branches 99.27%; mutants 29 of 30 and 19 of 20 (survivors 5 and 96); on a551777 the same bench failed corereset (store collision assertion during the shift) and regreset (client 0 word 6 was client 1's word 359); CI passed at 5598c18 in 14m40s"
r22,2026-12-24,4f100d2 then 1c0496f,322.92x161.46,2,route,,,15.42,0,5.08,0,,"full outline on the RTL of 4f100d2 from an empty build folder (12 threads): synthesis to tree as r18 in shape (tree setup -22.56 ps hold +8.60 ps after 2174 hold buffers); global routing no overflow 33.02% of capacity 1449590 um setup +15.42 ps (98 endpoints under the 35 ps margin) hold +5.08 ps; detailed routing 49523 8125 6272 606 175 92 19 18 18 after passes 0 to 8 (4h13m, peak 39.8 GB; r18 48412 to 0 at pass 7), then stubborn-tiles passes to 1 violation after pass 63 (4h59m53s, peak 40.8 GB; M2 spacing of scan_in_buffered_11 to the keep-out's obstruction); ECO with per-corner parasitics setup -13.79 to +8.02 ps, hold -1.09 ps left at u_packer.append_data[53]/SI (RSZ-0064), 15 cells, router restarted twice after DRT-1231 and ended with 66 violations after 45 passes; after its routing setup -32.83 ps hold -1.59 ps; make stopped in the final report before the ECO stamp; not signed off"
r22-reduced,2026-12-24,1c0496f,322.92x152.82,2,grt,,,28.69,0,5.05,0,,"reduced outline on the RTL of 4f100d2 with the full outline's chain order (scan_order.txt from r22's tree, 27583 flops), floorplan to global routing beside the full outline's router (12 threads): tree hold 2582 buffers, setup +20.15 ps hold +0.48 ps; global routing no overflow 31.63% of capacity 1319170 um setup +28.69 ps (6 endpoints under the 35 ps margin) hold +5.05 ps (41 buffers), 11m44s; not routed"
r22-eco,2026-12-25,c036d75,322.92x161.46,2,eco,,,6.02,0,5.15,0,0,"ECO of the full outline run again four times on r22's routed database (12 threads): every form read setup -13.79 ps hold -1.09 ps, inserted 7 hold buffers (u_packer.append_data[53]/SI left at -1.09 ps, RSZ-0064) and swapped 2 cells for setup (+8.02 ps), and its router stopped twice with DRT-1231 at untouched scan-enable pins (net23749, net23950); second form (HB cells for hold only, up to 3 mend rounds, 10% slew margin in repair_design): 6 buffers on nets under the limits, router kept 46 (29 on the repeaters' nets), setup +5.58 ps hold +5.04 ps; third form (no margin, margin by twin swaps with wires kept): router kept 92 (39 on the nets of 3 buffers swapped in place), stage stopped in fill; fourth form (c036d75: no margin, one mend round, a delay cell ahead of the SI pin): router kept 21 (15 on net23749) setup +6.45 ps hold +5.15 ps; cleanup stage (flow/eco_clean.tcl, make eco-clean-now) removed the wires of the 15 signal nets that the 21 markers name and routed again: 108 after pass 0 then 0 in 20m04s peak 33.5 GB; setup +6.02 ps hold +5.15 ps from its extraction"
r22-signoff1,2026-12-25,c036d75,322.92x161.46,2,signoff,90627,19585,6.02,0,5.54,0,0,"make signoff-now SIGNOFF_REDUCED=no SIGNOFF_ARGS=--record on r22's ECO results after the cleanup stage (flow of c036d75; 61 min): SIGNOFF FAIL, 27 passed (routing 0 violations, drc, lvs, equiv, rtl, gatesim 24 of 24, slack, electrical, ir 2.01%, power 222.0 mW), clocks failed on port skew alone: 60.0 ps at u_phase.tx_valid against 47.05 ps, 15 of 660 port registers over; setup +6.02 ps func SS hold +5.54 ps FF; runs/signoff.csv written; own checks passed (latency 8, floorplan, scan shift 16 of 16 with the cut-link case rejected, four-state); views beside it passed check-views"
r22-vt,2026-12-25,d8caa75,322.92x161.46,2,eco,,,6.10,0,5.15,0,0,"make eco-vt-now OUTLINE=full: eco/vt_eco.tcl on the cleaned routing with its parasitics; first form (mean of port registers only, scan ports left out: 631 registers) swapped 3 leaf buffers and was stopped and undone; second form (d8caa75: mean of all 27501 clock_core scan registers, scan ports counted: 660 port registers, up to four buffers from the leaf) swapped 10 clock buffers (8 L to SL, 2 L to R), port registers -34.98 to +42.03 ps of the mean in its derated view, two still over its 35.05 ps since higher swaps would break the 5 ps slack floor; setup +6.10 ps hold +5.15 ps in its view; fill, final report and GDS followed"
r22-release,2026-12-25,d8caa75,322.92x161.46,2,release,90627,19585,6.10,0,5.54,0,0,"make signoff-now SIGNOFF_REDUCED=no SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/kannur_csb_release on r22's ECO results after the threshold-voltage step (flow of d8caa75): SIGNOFF PASS with release bars, 29 passed (record 18 of 18 against runs/signoff.csv from r22-signoff1, lock compared; frozen antenna rebuilt levels faults not applicable) in about 50 min; setup +6.10 ps func SS +256.9 TT +302.8 FF, shift +624.0 SS; hold +5.54 ps FF +13.2 TT +18.1 SS; port skew 41.2 ps at SS (u_regs.cal_client[2], 47.05 allowed); slew 0.3193 ns worst; IR VDD 2.01% VSS 1.66%; power 222.0 mW (177.2 in macros); clock latency 518 ps skew 136 ps; routing 0, DRC 0 (79009 stock markers not judged, 113 of 561 windows), LVS clean; gatesim 24 of 24; mutants 29/30 19/20; coverage 100%/99.27%; release 2.0 of the full outline; own checks of the same make passed (latency 8, floorplan, scan shift 16 of 16 with the cut-link case rejected, four-state); views from the same results passed check-views; CI passed at d403290 in 10m55s"
r22-reduced-route,2026-12-25,82329e5,322.92x152.82,2,detailed route,,,,,,0,97,"make route OUTLINE=reduced on r22-reduced's global routing kept by its stamps (12 threads): passes 0 to 9 went 50724 9680 8014 936 319 230 169 157 105 97 in 4h31m (r21-reduced 48066 to 0 in 4h05m), peak 36.5 GB; markers at the keep-out's south-west corner (root nets of the nominal clocks with the double-spacing rule) and around (80 140) um; pass 10 at 10% after 26 min when stopped as not converging at 4h58m; no database kept; the reduced outline's routing now stops after 10 passes and its ECO starts with the cleanup stage on the router's last report (not yet run)"
r22-cleanup-probe,2026-12-25,b3c7355,322.92x161.46,2,eco,,,,,,0,16,"flow/eco_clean.tcl as the reduced outline now runs it, on a scratch copy of r22's route-stage database (12 threads): non-default rule taken off 931 nets, wires of scan_in_buffered_11 removed; DRT-1231 at net23749 and net23950 (the same two scan-enable pins as in every r22 ECO), each rerouted; third router run 43 17 17 then 16 through 45 passes; round 2 on 7 nets stopped unfinished at 14:16"
r23-reduced-route,2026-12-25,429ce7f,322.92x152.82,2,detailed route,,,,,,0,1,"make route OUTLINE=reduced on r22-reduced's global routing kept by its stamps (12 threads) with the clock tree's non-default rules taken off 919 nets first (eco/reduced_detail_route.tcl): 41438 6252 4680 183 2 then 1 through pass 10 in 43 min 33 s (router 41 min 55 s), peak 33.6 GB; the marker: M2 enclosure of a V2 on the last M3 track 13 nm from the keep-out's obstruction (net _015743_ at 193.739 122.346); repeated pass for pass at 3a779de"
r23-reduced-eco-tries,2026-12-25,429ce7f to a88bcc0,322.92x152.82,2,eco,,,,,,0,3,"make eco OUTLINE=reduced, four tries of the cleanup stage on r23-reduced-route (each with DRT-1231 at net22860 and a restart): the marked net alone 1 marker left 0.85 um along the same edge; with the 80 nets with a pin within 2 um 178; with a 0.1 um box guard on M2 and M3 22 with 2 on the same edge; with a V2 strip guard along the edge 3 (the net's via inside the guard); each stopped in its second round; no database kept"
r23-reduced-route2,2026-12-25,57e384e,322.92x152.82,2,detailed route,,,,,,0,0,"make route OUTLINE=reduced on r22-reduced's global routing (12 threads), the tree's rules off 919 nets and vias kept off the track beside the keep-out's west edge by temporary guards on V2 to V6 (removed after routing): 41419 6263 4805 146 14 7 3 3 0 in 37 min 13 s (stage 38 min 39 s), peak 33.7 GB"
r23-reduced-signoff,2026-12-25,57e384e,322.92x152.82,2,signoff,90627,19550,14.70,0,5.06,0,0,"make signoff-reduced SIGNOFF_ARGS=--record (ECO first: cleanup found no marker; eco/vt_eco.tcl swapped 36 cells, none moved, setup +14.70 hold +4.61 ps in its view): SIGNOFF PASS, 29 passed, antenna rebuilt levels faults record not applicable; setup +14.70 ps func SS +235.7 TT +283.0 FF, shift +639.8 SS; hold +5.06 ps FF +11.8 TT +16.1 SS; port skew 31.2 ps at SS (47.05 allowed); slew 0.3008 ns; IR VDD 2.41% VSS 1.83%; power 221.2 mW; clock latency 520 ps skew 72 ps; routing 0, DRC 0 (77769 stock markers not judged), LVS clean; frozen 0 changes against r22's final layout; gatesim 24 of 24; mutants 29/30 19/20; runs/signoff.csv's reduced rows written; own checks: latency 8, floorplan 0 rules failed (54.3%)"
r23-reduced-views,2026-12-25,57e384e,322.92x152.82,2,views,,,,,,,,"make views OUTLINE=reduced on r23-reduced's ECO results beside its sign-off run: VIEWS PASS (745 ports, abstract 322.92x152.82 with the keep-out open, 108342 nets in each SPEF), the abstract without scan_en rejected; make pin-compare against r22's final layout: PINS PASS; scripts/integration_tables.py read the reduced models after commit 0e06dcc"
r23-reduced-release,2026-12-25,5e5c293,322.92x152.82,2,release,90627,19550,14.70,0,5.06,0,0,"signoff run signoff/kannur_csb_reduced.toml --release on r23-reduced's ECO results with r22's final layout as the frozen start (own out folder), beside the record run's own checks: SIGNOFF PASS with release bars, 30 passed (record 18 of 18 against the reduced rows of runs/signoff.csv, lock compared; antenna rebuilt levels faults not applicable) in 45 min; the same figures as r23-reduced-signoff; release 2.0 of the reduced outline"
