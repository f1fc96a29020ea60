name,figure,value
marietta_hpp,bench_pass_cycles,86
marietta_hpp,bench_words_per_cycle,1
marietta_hpp,cell_area_um2,1.29641e+06
marietta_hpp,core_area_um2,3.52257e+06
marietta_hpp,die_area_um2,3.62689e+06
marietta_hpp,excepted_endpoints,574
marietta_hpp,exceptions,13
marietta_hpp,hold_slack_ns,0.061872
marietta_hpp,max_delays_ns,7
marietta_hpp,period_ns,7.142
marietta_hpp,power_mw,61.7985
marietta_hpp,setup_slack_ns,0.686642
marietta_hpp,synth_cells,41026
marietta_hpp,timed_endpoints,66016
marietta_hpp,wire_length_um,6.34194e+06
