name,figure,value
gsu_channel,cell_area_um2,5934.99
gsu_channel,core_area_um2,9327.26
gsu_channel,die_area_um2,9551.5
gsu_channel,excepted_endpoints,52
gsu_channel,exceptions,17
gsu_channel,hold_slack_ns,-0.054193
gsu_channel,max_delays_ns,1
gsu_channel,period_ns,1
gsu_channel,setup_slack_ns,-2.5119
gsu_channel,synth_cells,21105
gsu_channel,timed_endpoints,38323
gsu_channel,wire_length_um,224060
