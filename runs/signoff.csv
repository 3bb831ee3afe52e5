name,figure,value
calambac_dict,bench_page_cycles,4174
calambac_dict,cell_area_um2,8822.53
calambac_dict,core_area_um2,31615.3
calambac_dict,die_area_um2,33212.6
calambac_dict,excepted_endpoints,856
calambac_dict,exceptions,14
calambac_dict,hold_slack_ns,0.01295
calambac_dict,logic_power_mw,11.0507
calambac_dict,max_delays_ns,10.833
calambac_dict,period_ns,0.833
calambac_dict,power_mw,75.9622
calambac_dict,setup_slack_ns,0.05536
calambac_dict,synth_cells,43593
calambac_dict,timed_endpoints,104996
calambac_dict,wire_length_um,418525
calambac_dict_compact,bench_page_cycles,4174
calambac_dict_compact,cell_area_um2,8912.87
calambac_dict_compact,core_area_um2,25144.8
calambac_dict_compact,die_area_um2,26533.5
calambac_dict_compact,excepted_endpoints,856
calambac_dict_compact,exceptions,14
calambac_dict_compact,hold_slack_ns,0.012577
calambac_dict_compact,logic_power_mw,10.9571
calambac_dict_compact,max_delays_ns,10.833
calambac_dict_compact,period_ns,0.833
calambac_dict_compact,power_mw,75.8845
calambac_dict_compact,setup_slack_ns,0.050801
calambac_dict_compact,synth_cells,43593
calambac_dict_compact,timed_endpoints,105004
calambac_dict_compact,wire_length_um,391434
