name,figure,value
jialing_chip,bench_estimate_cycles,1.63114e+06
jialing_chip,cell_area_um2,1.16393e+06
jialing_chip,core_area_um2,4.36952e+06
jialing_chip,die_area_um2,7.9132e+06
jialing_chip,excepted_endpoints,811
jialing_chip,exceptions,18
jialing_chip,hold_slack_ns,0.031577
jialing_chip,max_delays_ns,65.88
jialing_chip,multicycles,23
jialing_chip,period_ns,8.47
jialing_chip,power_mw,40.4139
jialing_chip,setup_slack_ns,0.127137
jialing_chip,synth_cells,59396
jialing_chip,timed_endpoints,47612
jialing_chip,wire_length_um,4.45844e+06
jialing_chip-eco1,bench_estimate_cycles,1.63114e+06
jialing_chip-eco1,cell_area_um2,1.24119e+06
jialing_chip-eco1,core_area_um2,4.50489e+06
jialing_chip-eco1,die_area_um2,8.09748e+06
jialing_chip-eco1,excepted_endpoints,654
jialing_chip-eco1,exceptions,18
jialing_chip-eco1,hold_slack_ns,0.026033
jialing_chip-eco1,max_delays_ns,65.88
jialing_chip-eco1,multicycles,23
jialing_chip-eco1,period_ns,8.47
jialing_chip-eco1,power_mw,61.3889
jialing_chip-eco1,setup_slack_ns,0.030758
jialing_chip-eco1,synth_cells,68317
jialing_chip-eco1,timed_endpoints,47589
jialing_chip-eco1,wire_length_um,4.75144e+06
