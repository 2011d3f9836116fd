name,figure,value
manatee_ddc,bench_output_msps,64.006
manatee_ddc,cell_area_um2,21760.2
manatee_ddc,core_area_um2,61222
manatee_ddc,die_area_um2,63508.1
manatee_ddc,excepted_endpoints,772
manatee_ddc,exceptions,13
manatee_ddc,hold_slack_ns,0.006946
manatee_ddc,max_delays_ns,0.909
manatee_ddc,period_ns,0.909
manatee_ddc,power_mw,202.064
manatee_ddc,setup_slack_ns,0.034645
manatee_ddc,synth_cells,106530
manatee_ddc,timed_endpoints,137279
manatee_ddc,wire_length_um,1.08085e+06
manatee_ddc_eco,bench_output_msps,64.006
manatee_ddc_eco,cell_area_um2,21751.1
manatee_ddc_eco,core_area_um2,61222
manatee_ddc_eco,die_area_um2,63508.1
manatee_ddc_eco,excepted_endpoints,772
manatee_ddc_eco,exceptions,13
manatee_ddc_eco,hold_slack_ns,0.006946
manatee_ddc_eco,max_delays_ns,0.909
manatee_ddc_eco,period_ns,0.909
manatee_ddc_eco,power_mw,202.068
manatee_ddc_eco,setup_slack_ns,0.03037
manatee_ddc_eco,synth_cells,106530
manatee_ddc_eco,timed_endpoints,137279
manatee_ddc_eco,touched_cells,708
manatee_ddc_eco,wire_length_um,1.08451e+06
