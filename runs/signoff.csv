name,figure,value
batfish_pme,bench_copy_lines_per_kcycle,1000
batfish_pme,bench_copy_lines_per_kcycle_host_reads,1000
batfish_pme,bench_cycles,25969
batfish_pme,bench_host_requests_per_kcycle,1000
batfish_pme,bench_mixed_end_ns,30236
batfish_pme,bench_mixed_start_ns,20828
batfish_pme,bench_write_latency_cycles,9
batfish_pme,cell_area_um2,19447.4
batfish_pme,core_area_um2,56968.1
batfish_pme,die_area_um2,59049
batfish_pme,excepted_endpoints,0
batfish_pme,exceptions,4
batfish_pme,hold_slack_ns,-0.00116
batfish_pme,period_ns,1.176
batfish_pme,power_mw,206.137
batfish_pme,setup_slack_ns,-0.020199
batfish_pme,synth_cells,107359
batfish_pme,timed_endpoints,108816
batfish_pme,wire_length_um,1.36071e+06
