name,figure,value
kannur_csb,bench_egress_bytes_per_kcycle,23559
kannur_csb,bench_latency_cycles,8
kannur_csb,bench_turns_per_kcycle,1000
kannur_csb,cell_area_um2,19585
kannur_csb,core_area_um2,51097.1
kannur_csb,die_area_um2,52138.7
kannur_csb,excepted_endpoints,332
kannur_csb,exceptions,8
kannur_csb,hold_slack_ns,0.005539
kannur_csb,max_delays_ns,0.941
kannur_csb,period_ns,0.941
kannur_csb,power_mw,222.004
kannur_csb,setup_slack_ns,0.006023
kannur_csb,synth_cells,98412
kannur_csb,timed_endpoints,114904
kannur_csb,wire_length_um,1.20013e+06
kannur_csb_reduced,bench_egress_bytes_per_kcycle,23559
kannur_csb_reduced,bench_latency_cycles,8
kannur_csb_reduced,bench_turns_per_kcycle,1000
kannur_csb_reduced,cell_area_um2,19549.8
kannur_csb_reduced,core_area_um2,48325.7
kannur_csb_reduced,die_area_um2,49348.6
kannur_csb_reduced,excepted_endpoints,332
kannur_csb_reduced,exceptions,8
kannur_csb_reduced,hold_slack_ns,0.005063
kannur_csb_reduced,max_delays_ns,0.941
kannur_csb_reduced,period_ns,0.941
kannur_csb_reduced,power_mw,221.186
kannur_csb_reduced,setup_slack_ns,0.014702
kannur_csb_reduced,synth_cells,98412
kannur_csb_reduced,timed_endpoints,114904
kannur_csb_reduced,wire_length_um,1.07776e+06
