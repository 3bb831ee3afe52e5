name,figure,value
calambac_dict,bench_page_cycles,4174
calambac_dict,cell_area_um2,8808.04
calambac_dict,core_area_um2,31615.3
calambac_dict,die_area_um2,33212.6
calambac_dict,excepted_endpoints,848
calambac_dict,exceptions,14
calambac_dict,hold_slack_ns,0.013755
calambac_dict,logic_power_mw,9.805
calambac_dict,max_delays_ns,10.943
calambac_dict,period_ns,0.943
calambac_dict,power_mw,67.2994
calambac_dict,setup_slack_ns,0.059524
calambac_dict,synth_cells,42991
calambac_dict,timed_endpoints,104648
calambac_dict,wire_length_um,396258
calambac_dict_eco1,bench_page_cycles,4174
calambac_dict_eco1,cell_area_um2,8828.74
calambac_dict_eco1,core_area_um2,31615.3
calambac_dict_eco1,die_area_um2,33212.6
calambac_dict_eco1,excepted_endpoints,848
calambac_dict_eco1,exceptions,16
calambac_dict_eco1,hold_slack_ns,0.011015
calambac_dict_eco1,logic_power_mw,10.1748
calambac_dict_eco1,max_delays_ns,10.943
calambac_dict_eco1,period_ns,0.943
calambac_dict_eco1,power_mw,67.6537
calambac_dict_eco1,setup_slack_ns,0.061342
calambac_dict_eco1,synth_cells,43141
calambac_dict_eco1,timed_endpoints,104652
calambac_dict_eco1,wire_length_um,431461
calambac_dict_eco2,bench_page_cycles,4174
calambac_dict_eco2,cell_area_um2,8808.04
calambac_dict_eco2,core_area_um2,31615.3
calambac_dict_eco2,die_area_um2,33212.6
calambac_dict_eco2,excepted_endpoints,856
calambac_dict_eco2,exceptions,16
calambac_dict_eco2,hold_slack_ns,0.013755
calambac_dict_eco2,logic_power_mw,9.80975
calambac_dict_eco2,max_delays_ns,10.943
calambac_dict_eco2,period_ns,0.943
calambac_dict_eco2,power_mw,67.3041
calambac_dict_eco2,setup_slack_ns,0.059524
calambac_dict_eco2,synth_cells,43405
calambac_dict_eco2,timed_endpoints,104672
calambac_dict_eco2,wire_length_um,396458
