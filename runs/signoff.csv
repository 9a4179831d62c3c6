name,figure,value
wcc_bank,bench_host_accepts_per_cycle,0.9597
wcc_bank,bench_workload_end_ns,15686.1
wcc_bank,bench_workload_start_ns,6279.3
wcc_bank,bench_write_ack_cycles,12
wcc_bank,cell_area_um2,7808.74
wcc_bank,core_area_um2,29668.8
wcc_bank,die_area_um2,30042.1
wcc_bank,excepted_endpoints,0
wcc_bank,exceptions,4
wcc_bank,hold_slack_ns,0.004159
wcc_bank,period_ns,1.176
wcc_bank,power_mw,44.4752
wcc_bank,setup_slack_ns,0.001623
wcc_bank,synth_cells,38558
wcc_bank,timed_endpoints,45698
wcc_bank,wire_length_um,640588
