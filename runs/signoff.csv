name,figure,value
marietta_hpp,bench_pass_cycles,86
marietta_hpp,bench_words_per_cycle,1
marietta_hpp,cell_area_um2,1.28753e+06
marietta_hpp,core_area_um2,3.52257e+06
marietta_hpp,die_area_um2,3.62689e+06
marietta_hpp,excepted_endpoints,574
marietta_hpp,exceptions,13
marietta_hpp,hold_slack_ns,0.068749
marietta_hpp,max_delays_ns,7
marietta_hpp,period_ns,7.142
marietta_hpp,power_mw,61.4746
marietta_hpp,setup_slack_ns,0.93863
marietta_hpp,synth_cells,40920
marietta_hpp,timed_endpoints,66004
marietta_hpp,wire_length_um,6.33555e+06
marietta_hpp-eco,bench_pass_cycles,86
marietta_hpp-eco,bench_words_per_cycle,1
marietta_hpp-eco,cell_area_um2,1.28782e+06
marietta_hpp-eco,core_area_um2,3.52257e+06
marietta_hpp-eco,die_area_um2,3.62689e+06
marietta_hpp-eco,excepted_endpoints,574
marietta_hpp-eco,exceptions,13
marietta_hpp-eco,hold_slack_ns,0.06876
marietta_hpp-eco,max_delays_ns,7
marietta_hpp-eco,period_ns,7.142
marietta_hpp-eco,power_mw,61.4929
marietta_hpp-eco,setup_slack_ns,0.938656
marietta_hpp-eco,synth_cells,41026
marietta_hpp-eco,timed_endpoints,66016
marietta_hpp-eco,wire_length_um,6.34614e+06
