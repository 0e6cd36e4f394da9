name,figure,value
puffin,bench_idle_end_ns,28385
puffin,bench_idle_start_ns,5660
puffin,bench_ipc_permille,1000
puffin,bench_recovery_cycles,42
puffin,bench_workload_end_ns,82578
puffin,bench_workload_start_ns,21340
puffin,cell_area_um2,700834
puffin,core_area_um2,2.83956e+06
puffin,die_area_um2,6.19014e+06
puffin,excepted_endpoints,10919
puffin,exceptions,15
puffin,hold_slack_ns,0.135613
puffin,max_delays_ns,11.047
puffin,multicycles,4
puffin,period_ns,8.547
puffin,power_mw,59.9459
puffin,setup_slack_ns,0.22863
puffin,synth_cells,29416
puffin,timed_endpoints,52912
puffin,wire_length_um,4.36976e+06
