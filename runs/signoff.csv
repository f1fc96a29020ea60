name,figure,value
marietta_hpp,bench_pass_cycles,86
marietta_hpp,bench_words_per_cycle,1
marietta_hpp,cell_area_um2,1.4846e+06
marietta_hpp,core_area_um2,3.52257e+06
marietta_hpp,die_area_um2,3.62689e+06
marietta_hpp,excepted_endpoints,576
marietta_hpp,exceptions,13
marietta_hpp,hold_slack_ns,0.083806
marietta_hpp,max_delays_ns,6.4
marietta_hpp,period_ns,7.142
marietta_hpp,power_mw,47.9373
marietta_hpp,setup_slack_ns,0.798813
marietta_hpp,synth_cells,41343
marietta_hpp,timed_endpoints,66068
marietta_hpp,wire_length_um,6.06715e+06
marietta_hpp_155,bench_pass_cycles,83
marietta_hpp_155,bench_words_per_cycle,1
marietta_hpp_155,cell_area_um2,1.4846e+06
marietta_hpp_155,core_area_um2,3.52257e+06
marietta_hpp_155,die_area_um2,3.62689e+06
marietta_hpp_155,excepted_endpoints,576
marietta_hpp_155,exceptions,13
marietta_hpp_155,hold_slack_ns,0.083806
marietta_hpp_155,max_delays_ns,6.4
marietta_hpp_155,period_ns,6.43
marietta_hpp_155,power_mw,49.4205
marietta_hpp_155,setup_slack_ns,0.086813
marietta_hpp_155,synth_cells,41343
marietta_hpp_155,timed_endpoints,66068
marietta_hpp_155,wire_length_um,6.06715e+06
marietta_hpp_decks,bench_pass_cycles,83
marietta_hpp_decks,bench_words_per_cycle,1
marietta_hpp_decks,cell_area_um2,1.4846e+06
marietta_hpp_decks,core_area_um2,3.52257e+06
marietta_hpp_decks,die_area_um2,3.62689e+06
marietta_hpp_decks,excepted_endpoints,576
marietta_hpp_decks,exceptions,13
marietta_hpp_decks,hold_slack_ns,0.083806
marietta_hpp_decks,max_delays_ns,6.4
marietta_hpp_decks,period_ns,6.43
marietta_hpp_decks,power_mw,49.4205
marietta_hpp_decks,setup_slack_ns,0.086813
marietta_hpp_decks,synth_cells,41343
marietta_hpp_decks,timed_endpoints,66068
marietta_hpp_decks,wire_length_um,6.06715e+06
marietta_hpp_eco,bench_pass_cycles,86
marietta_hpp_eco,bench_words_per_cycle,1
marietta_hpp_eco,cell_area_um2,1.39923e+06
marietta_hpp_eco,core_area_um2,3.52257e+06
marietta_hpp_eco,die_area_um2,3.62689e+06
marietta_hpp_eco,excepted_endpoints,574
marietta_hpp_eco,exceptions,13
marietta_hpp_eco,hold_slack_ns,0.070839
marietta_hpp_eco,max_delays_ns,6.4
marietta_hpp_eco,period_ns,7.142
marietta_hpp_eco,power_mw,63.0497
marietta_hpp_eco,setup_slack_ns,0.943478
marietta_hpp_eco,synth_cells,41265
marietta_hpp_eco,timed_endpoints,66024
marietta_hpp_eco,wire_length_um,6.2041e+06
marietta_hpp_eco_155,bench_pass_cycles,83
marietta_hpp_eco_155,bench_words_per_cycle,1
marietta_hpp_eco_155,cell_area_um2,1.39923e+06
marietta_hpp_eco_155,core_area_um2,3.52257e+06
marietta_hpp_eco_155,die_area_um2,3.62689e+06
marietta_hpp_eco_155,excepted_endpoints,574
marietta_hpp_eco_155,exceptions,13
marietta_hpp_eco_155,hold_slack_ns,0.070839
marietta_hpp_eco_155,max_delays_ns,6.4
marietta_hpp_eco_155,period_ns,6.43
marietta_hpp_eco_155,power_mw,66.6602
marietta_hpp_eco_155,setup_slack_ns,0.231477
marietta_hpp_eco_155,synth_cells,41265
marietta_hpp_eco_155,timed_endpoints,66024
marietta_hpp_eco_155,wire_length_um,6.2041e+06
