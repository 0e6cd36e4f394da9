name,figure,value
puffin,bench_idle_end_ns,28343
puffin,bench_idle_start_ns,5618
puffin,bench_ipc_permille,1000
puffin,bench_recovery_cycles,42
puffin,bench_workload_end_ns,82535
puffin,bench_workload_start_ns,21297
puffin,cell_area_um2,695044
puffin,core_area_um2,2.83956e+06
puffin,die_area_um2,6.19014e+06
puffin,excepted_endpoints,10865
puffin,exceptions,15
puffin,hold_slack_ns,0.128635
puffin,max_delays_ns,11.047
puffin,multicycles,4
puffin,period_ns,8.547
puffin,power_mw,59.7997
puffin,setup_slack_ns,0.166585
puffin,synth_cells,29746
puffin,timed_endpoints,52878
puffin,wire_length_um,4.29668e+06
