name,figure,value
ddm_lane,bench_cycles,5065
ddm_lane,bench_otuc_gbps,106.18
ddm_lane,cell_area_um2,11253.8
ddm_lane,core_area_um2,17327.1
ddm_lane,die_area_um2,17612.6
ddm_lane,excepted_endpoints,0
ddm_lane,exceptions,4
ddm_lane,hold_slack_ns,-0.001022
ddm_lane,period_ns,1.176
ddm_lane,power_mw,29.9378
ddm_lane,setup_slack_ns,0.10835
ddm_lane,synth_cells,65793
ddm_lane,timed_endpoints,47876
ddm_lane,wire_length_um,404760
ddm_top,bench_capacity_gbps,136.05
ddm_top,bench_cycles,5065
ddm_top,bench_otuc_gbps,106.18
ddm_top,cell_area_um2,5091.69
ddm_top,core_area_um2,184180
ddm_top,die_area_um2,188203
ddm_top,excepted_endpoints,2646
ddm_top,exceptions,10
ddm_top,hold_slack_ns,-1.24052
ddm_top,max_delays_ns,12.604
ddm_top,period_ns,1.176
ddm_top,power_mw,343.831
ddm_top,setup_slack_ns,-0.079325
ddm_top,synth_cells,24507
ddm_top,timed_endpoints,24581
ddm_top,wire_length_um,549682
