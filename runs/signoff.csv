name,figure,value
jialing_chip,bench_estimate_cycles,1.63114e+06
jialing_chip,cell_area_um2,1.24119e+06
jialing_chip,core_area_um2,4.50489e+06
jialing_chip,die_area_um2,8.09748e+06
jialing_chip,excepted_endpoints,654
jialing_chip,exceptions,18
jialing_chip,hold_slack_ns,0.025963
jialing_chip,max_delays_ns,65.88
jialing_chip,multicycles,23
jialing_chip,period_ns,8.47
jialing_chip,power_mw,61.3883
jialing_chip,setup_slack_ns,0.030967
jialing_chip,synth_cells,68317
jialing_chip,timed_endpoints,47589
jialing_chip,wire_length_um,4.75137e+06
