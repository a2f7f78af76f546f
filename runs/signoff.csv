name,figure,value
bsi_partition,bench_dwell_cycles,516
bsi_partition,bench_workload_end_ns,23839
bsi_partition,bench_workload_start_ns,4904
bsi_partition,cell_area_um2,7214.46
bsi_partition,core_area_um2,21185.2
bsi_partition,die_area_um2,22544
bsi_partition,excepted_endpoints,0
bsi_partition,exceptions,2
bsi_partition,hold_slack_ns,0.002704
bsi_partition,period_ns,0.94118
bsi_partition,power_mw,9.72878
bsi_partition,setup_slack_ns,0.008672
bsi_partition,synth_cells,39130
bsi_partition,timed_endpoints,39018
bsi_partition,wire_length_um,296991
bsi_top,bench_dwell_cycles,516
bsi_top,bench_workload_end_ns,23839
bsi_top,bench_workload_start_ns,4904
bsi_top,cell_area_um2,4504.65
bsi_top,core_area_um2,227067
bsi_top,die_area_um2,227067
bsi_top,excepted_endpoints,636
bsi_top,exceptions,12
bsi_top,hold_slack_ns,0.006707
bsi_top,max_delays_ns,0.94118
bsi_top,period_ns,0.94118
bsi_top,power_mw,91.7989
bsi_top,setup_slack_ns,0.016426
bsi_top,synth_cells,19544
bsi_top,timed_endpoints,30418
bsi_top,wire_length_um,477150
