name,figure,value
gre_port,bench_payload128_gbps,711.6
gre_port,bench_payload_gbps,775.9
gre_port,bench_retire_gbps,1196.7
gre_port,cell_area_um2,4601.97
gre_port,core_area_um2,6539.33
gre_port,die_area_um2,6723.45
gre_port,excepted_endpoints,1308
gre_port,exceptions,24
gre_port,hold_slack_ns,0.004143
gre_port,max_delays_ns,2.13333
gre_port,period_ns,0.853333
gre_port,power_mw,4.9962
gre_port,setup_slack_ns,0.051233
gre_port,synth_cells,18351
gre_port,timed_endpoints,37620
gre_port,wire_length_um,161677
torpoint_gre,bench_payload128_gbps,711.6
torpoint_gre,bench_payload_gbps,775.9
torpoint_gre,bench_retire_gbps,1196.7
torpoint_gre,cell_area_um2,11475.4
torpoint_gre,core_area_um2,132265
torpoint_gre,die_area_um2,133136
torpoint_gre,excepted_endpoints,1024
torpoint_gre,exceptions,28
torpoint_gre,hold_slack_ns,0.005913
torpoint_gre,max_delays_ns,4.63333
torpoint_gre,period_ns,0.853333
torpoint_gre,power_mw,202.609
torpoint_gre,setup_slack_ns,0.011276
torpoint_gre,synth_cells,50927
torpoint_gre,timed_endpoints,88091
torpoint_gre,wire_length_um,1.91698e+06
