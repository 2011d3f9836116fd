name,figure,value
manatee_ddc,bench_output_msps,64.006
manatee_ddc,cell_area_um2,21840.6
manatee_ddc,core_area_um2,61222
manatee_ddc,die_area_um2,63508.1
manatee_ddc,excepted_endpoints,784
manatee_ddc,exceptions,13
manatee_ddc,hold_slack_ns,0.007055
manatee_ddc,max_delays_ns,0.909
manatee_ddc,period_ns,0.909
manatee_ddc,power_mw,201.159
manatee_ddc,setup_slack_ns,0.014267
manatee_ddc,synth_cells,103911
manatee_ddc,timed_endpoints,137274
manatee_ddc,wire_length_um,1.15835e+06
manatee_ddc_eco,bench_output_msps,64.006
manatee_ddc_eco,cell_area_um2,21820.8
manatee_ddc_eco,core_area_um2,61222
manatee_ddc_eco,die_area_um2,63508.1
manatee_ddc_eco,excepted_endpoints,784
manatee_ddc_eco,exceptions,13
manatee_ddc_eco,hold_slack_ns,0.006355
manatee_ddc_eco,max_delays_ns,0.909
manatee_ddc_eco,period_ns,0.909
manatee_ddc_eco,power_mw,201.214
manatee_ddc_eco,setup_slack_ns,0.005358
manatee_ddc_eco,synth_cells,103911
manatee_ddc_eco,timed_endpoints,137274
manatee_ddc_eco,touched_cells,2257
manatee_ddc_eco,wire_length_um,1.16312e+06
