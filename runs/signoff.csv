name,figure,value
ussela_pnt,bench_cycles,145929
ussela_pnt,bench_drain_cycles,6971
ussela_pnt,bench_ingress_stall_cycles,0
ussela_pnt,cell_area_um2,9641.42
ussela_pnt,core_area_um2,46614.6
ussela_pnt,die_area_um2,47560.4
ussela_pnt,excepted_endpoints,1136
ussela_pnt,exceptions,12
ussela_pnt,hold_slack_ns,0.002802
ussela_pnt,max_delays_ns,5
ussela_pnt,period_ns,1
ussela_pnt,power_mw,23.1416
ussela_pnt,setup_slack_ns,0.0306
ussela_pnt,synth_cells,69974
ussela_pnt,timed_endpoints,43040
ussela_pnt,wire_length_um,514810
