name,figure,value
gsu_channel,bench_gather16_gbps,32
gsu_channel,bench_gather64_gbps,14.23
gsu_channel,bench_gather_gbps,32
gsu_channel,bench_scatter_gbps,32
gsu_channel,cell_area_um2,5680.73
gsu_channel,core_area_um2,10383.9
gsu_channel,die_area_um2,10619.7
gsu_channel,excepted_endpoints,34
gsu_channel,exceptions,12
gsu_channel,hold_slack_ns,0.002559
gsu_channel,max_delays_ns,1
gsu_channel,period_ns,1
gsu_channel,power_mw,9.11277
gsu_channel,setup_slack_ns,-0.005151
gsu_channel,synth_cells,21352
gsu_channel,timed_endpoints,38330
gsu_channel,wire_length_um,237750
gsu_top,bench_gather16_gbps,32
gsu_top,bench_gather64_gbps,14.23
gsu_top,bench_gather_gbps,32
gsu_top,bench_scatter_gbps,32
gsu_top,cell_area_um2,12452.8
gsu_top,core_area_um2,118133
gsu_top,die_area_um2,119876
gsu_top,excepted_endpoints,3400
gsu_top,exceptions,24
gsu_top,hold_slack_ns,-0.230544
gsu_top,max_delays_ns,1
gsu_top,period_ns,1
gsu_top,power_mw,110.049
gsu_top,setup_slack_ns,-0.138221
gsu_top,synth_cells,55378
gsu_top,timed_endpoints,69758
gsu_top,wire_length_um,1.08814e+06
