name,figure,value
event_builder,bench_link_mrecords_per_s,31.21
event_builder,bench_merge_mrecords_per_s,62.51
event_builder,cell_area_um2,2.85214e+06
event_builder,core_area_um2,6.28174e+06
event_builder,die_area_um2,6.39658e+06
event_builder,excepted_endpoints,130764
event_builder,exceptions,66
event_builder,hold_slack_ns,0.096419
event_builder,max_delays_ns,15.999
event_builder,period_ns,8
event_builder,power_mw,113.314
event_builder,setup_slack_ns,0.027635
event_builder,synth_cells,98032
event_builder,timed_endpoints,247425
event_builder,wire_length_um,9.83805e+06
