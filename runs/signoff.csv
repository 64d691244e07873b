name,figure,value
pau,bench_random_request_rate,0.5928
pau,bench_request_rate,1
pau,bench_response_line_rate,0.5
pau,cell_area_um2,11535.1
pau,core_area_um2,27818.8
pau,die_area_um2,28547
pau,excepted_endpoints,2760
pau,exceptions,20
pau,hold_slack_ns,0.007942
pau,max_delays_ns,1
pau,period_ns,1.111
pau,power_mw,182.973
pau,setup_slack_ns,0.048821
pau,synth_cells,65584
pau,timed_endpoints,83295
pau,wire_length_um,693455
