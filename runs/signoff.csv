name,figure,value
manatee_ddc,bench_output_msps,64.006
manatee_ddc,cell_area_um2,22069
manatee_ddc,core_area_um2,61222
manatee_ddc,die_area_um2,63508.1
manatee_ddc,excepted_endpoints,784
manatee_ddc,exceptions,13
manatee_ddc,hold_slack_ns,0.003562
manatee_ddc,max_delays_ns,0.909
manatee_ddc,period_ns,0.909
manatee_ddc,power_mw,202.744
manatee_ddc,setup_slack_ns,0.022077
manatee_ddc,synth_cells,103911
manatee_ddc,timed_endpoints,137274
manatee_ddc,wire_length_um,1.12564e+06
manatee_ddc_eco,bench_output_msps,64.006
manatee_ddc_eco,cell_area_um2,22055.8
manatee_ddc_eco,core_area_um2,61222
manatee_ddc_eco,die_area_um2,63508.1
manatee_ddc_eco,excepted_endpoints,784
manatee_ddc_eco,exceptions,13
manatee_ddc_eco,hold_slack_ns,0.006866
manatee_ddc_eco,max_delays_ns,0.909
manatee_ddc_eco,period_ns,0.909
manatee_ddc_eco,power_mw,202.793
manatee_ddc_eco,setup_slack_ns,0.003012
manatee_ddc_eco,synth_cells,103911
manatee_ddc_eco,timed_endpoints,137274
manatee_ddc_eco,touched_cells,2556
manatee_ddc_eco,wire_length_um,1.13021e+06
