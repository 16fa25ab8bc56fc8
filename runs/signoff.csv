name,figure,value
event_builder,bench_link_mrecords_per_s,31.21
event_builder,cell_area_um2,2.89783e+06
event_builder,core_area_um2,6.06702e+06
event_builder,die_area_um2,6.18113e+06
event_builder,excepted_endpoints,135958
event_builder,exceptions,64
event_builder,hold_slack_ns,0.033512
event_builder,max_delays_ns,15.999
event_builder,period_ns,8
event_builder,power_mw,167.632
event_builder,setup_slack_ns,0.053781
event_builder,synth_cells,113661
event_builder,timed_endpoints,247674
event_builder,wire_length_um,9.87175e+06
