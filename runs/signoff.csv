name,figure,value
ussela_pnt,bench_cycles,145667
ussela_pnt,bench_drain_cycles,6709
ussela_pnt,bench_ingress_stall_cycles,0
ussela_pnt,cell_area_um2,12116.2
ussela_pnt,core_area_um2,50956.7
ussela_pnt,die_area_um2,51944.2
ussela_pnt,excepted_endpoints,1134
ussela_pnt,exceptions,12
ussela_pnt,hold_slack_ns,0.010038
ussela_pnt,max_delays_ns,5
ussela_pnt,period_ns,1
ussela_pnt,power_mw,23.2922
ussela_pnt,setup_slack_ns,0.053487
ussela_pnt,synth_cells,89754
ussela_pnt,timed_endpoints,51744
ussela_pnt,wire_length_um,596113
