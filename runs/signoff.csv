name,figure,value
rsp,bench_cell_interval_cycles,236
rsp,bench_cycles,154958
rsp,bench_power_from_ns,109299
rsp,bench_power_to_ns,449723
rsp,bench_update_cycles,43257
rsp,cell_area_um2,1.23412e+06
rsp,core_area_um2,3.8217e+06
rsp,die_area_um2,3.94338e+06
rsp,die_aspect,1.39997
rsp,excepted_endpoints,23602
rsp,exceptions,11
rsp,hold_slack_ns,0.08841
rsp,max_delays_ns,76.4212
rsp,period_ns,8.5106
rsp,power_mw,16.2391
rsp,setup_slack_ns,0.079017
rsp,synth_cells,45599
rsp,timed_endpoints,57186
rsp,wire_length_um,3.33794e+06
