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
