name,figure,value
psi,bench_read_latency_cycles,4
psi,bench_record_cycles_per_record,2
psi,bench_walk_cycles_per_node,2
psi,cell_area_um2,1.34429e+06
psi,core_area_um2,4.14993e+06
psi,die_area_um2,4.26703e+06
psi,excepted_endpoints,20820
psi,exceptions,20
psi,hold_slack_ns,0.0353
psi,max_delays_ns,38.05
psi,period_ns,8.7
psi,power_mw,98.9447
psi,setup_slack_ns,0.154492
psi,synth_cells,100095
psi,timed_endpoints,63096
psi,wire_length_um,4.65e+06
