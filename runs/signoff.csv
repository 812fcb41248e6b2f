name,figure,value
psi,bench_read_latency_cycles,4
psi,bench_record_cycles_per_record,2
psi,bench_walk_cycles_per_node,2
psi,cell_area_um2,1.32203e+06
psi,core_area_um2,4.14993e+06
psi,die_area_um2,4.26703e+06
psi,excepted_endpoints,52165
psi,exceptions,21
psi,hold_slack_ns,0.049924
psi,max_delays_ns,78.05
psi,period_ns,8.7
psi,power_mw,96.3073
psi,setup_slack_ns,0.063542
psi,synth_cells,98013
psi,timed_endpoints,73915
psi,wire_length_um,4.50082e+06
