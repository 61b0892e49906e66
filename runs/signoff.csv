name,figure,value
ddm_lane,bench_cycles,5065
ddm_lane,bench_otuc_gbps,106.18
ddm_lane,cell_area_um2,11484.6
ddm_lane,core_area_um2,17298.2
ddm_lane,die_area_um2,17583.5
ddm_lane,excepted_endpoints,0
ddm_lane,exceptions,4
ddm_lane,hold_slack_ns,-0.008976
ddm_lane,period_ns,1.176
ddm_lane,power_mw,30.199
ddm_lane,setup_slack_ns,0.0202
ddm_lane,synth_cells,65563
ddm_lane,timed_endpoints,47876
ddm_lane,wire_length_um,401440
ddm_top,bench_capacity_gbps,136.05
ddm_top,bench_cycles,5065
ddm_top,bench_otuc_gbps,106.18
ddm_top,cell_area_um2,4548.68
ddm_top,core_area_um2,183910
ddm_top,die_area_um2,187931
ddm_top,excepted_endpoints,2646
ddm_top,exceptions,10
ddm_top,hold_slack_ns,-0.409186
ddm_top,max_delays_ns,12.604
ddm_top,period_ns,1.176
ddm_top,power_mw,341.609
ddm_top,setup_slack_ns,-0.041217
ddm_top,synth_cells,24507
ddm_top,timed_endpoints,24581
ddm_top,wire_length_um,527453
