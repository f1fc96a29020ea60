name,figure,value
marietta_hpp,bench_pass_cycles,86
marietta_hpp,bench_words_per_cycle,1
marietta_hpp,cell_area_um2,1.35975e+06
marietta_hpp,core_area_um2,3.52257e+06
marietta_hpp,die_area_um2,3.62689e+06
marietta_hpp,excepted_endpoints,574
marietta_hpp,exceptions,13
marietta_hpp,hold_slack_ns,0.064645
marietta_hpp,max_delays_ns,6.4
marietta_hpp,period_ns,7.142
marietta_hpp,power_mw,61.635
marietta_hpp,setup_slack_ns,0.941061
marietta_hpp,synth_cells,41182
marietta_hpp,timed_endpoints,66016
marietta_hpp,wire_length_um,6.18285e+06
marietta_hpp_155,bench_pass_cycles,83
marietta_hpp_155,bench_words_per_cycle,1
marietta_hpp_155,cell_area_um2,1.35975e+06
marietta_hpp_155,core_area_um2,3.52257e+06
marietta_hpp_155,die_area_um2,3.62689e+06
marietta_hpp_155,excepted_endpoints,574
marietta_hpp_155,exceptions,13
marietta_hpp_155,hold_slack_ns,0.064645
marietta_hpp_155,max_delays_ns,6.4
marietta_hpp_155,period_ns,6.43
marietta_hpp_155,power_mw,65.0904
marietta_hpp_155,setup_slack_ns,0.22906
marietta_hpp_155,synth_cells,41182
marietta_hpp_155,timed_endpoints,66016
marietta_hpp_155,wire_length_um,6.18285e+06
