name,figure,value
pau,bench_random_request_rate,0.5928
pau,bench_request_rate,1
pau,bench_response_line_rate,0.5
pau,cell_area_um2,10220.6
pau,core_area_um2,25124.8
pau,die_area_um2,25817.1
pau,excepted_endpoints,2772
pau,exceptions,20
pau,hold_slack_ns,0.00639
pau,max_delays_ns,1
pau,period_ns,1.111
pau,power_mw,119.428
pau,setup_slack_ns,0.057041
pau,synth_cells,46230
pau,timed_endpoints,87684
pau,wire_length_um,565369
pau_1ghz,bench_random_request_rate,0.5923
pau_1ghz,bench_request_rate,1
pau_1ghz,bench_response_line_rate,0.5
pau_1ghz,cell_area_um2,10145.6
pau_1ghz,core_area_um2,25124.8
pau_1ghz,die_area_um2,25817.1
pau_1ghz,excepted_endpoints,2786
pau_1ghz,exceptions,20
pau_1ghz,hold_slack_ns,0.006938
pau_1ghz,max_delays_ns,1
pau_1ghz,period_ns,1
pau_1ghz,power_mw,127.883
pau_1ghz,setup_slack_ns,0.029973
pau_1ghz,synth_cells,42088
pau_1ghz,timed_endpoints,88253
pau_1ghz,wire_length_um,593096
pau_1ghz_eco2,bench_random_request_rate,0.5923
pau_1ghz_eco2,bench_request_rate,1
pau_1ghz_eco2,bench_response_line_rate,0.5
pau_1ghz_eco2,cell_area_um2,10145.6
pau_1ghz_eco2,core_area_um2,25124.8
pau_1ghz_eco2,die_area_um2,25817.1
pau_1ghz_eco2,excepted_endpoints,2786
pau_1ghz_eco2,exceptions,20
pau_1ghz_eco2,hold_slack_ns,0.006938
pau_1ghz_eco2,max_delays_ns,1
pau_1ghz_eco2,period_ns,1
pau_1ghz_eco2,power_mw,127.883
pau_1ghz_eco2,setup_slack_ns,0.030113
pau_1ghz_eco2,synth_cells,42134
pau_1ghz_eco2,timed_endpoints,88253
pau_1ghz_eco2,wire_length_um,593190
pau_1ghz_eco3,bench_random_request_rate,0.5923
pau_1ghz_eco3,bench_request_rate,1
pau_1ghz_eco3,bench_response_line_rate,0.5
pau_1ghz_eco3,cell_area_um2,10159.8
pau_1ghz_eco3,core_area_um2,25124.8
pau_1ghz_eco3,die_area_um2,25817.1
pau_1ghz_eco3,excepted_endpoints,2806
pau_1ghz_eco3,exceptions,20
pau_1ghz_eco3,hold_slack_ns,0.007598
pau_1ghz_eco3,max_delays_ns,1
pau_1ghz_eco3,period_ns,1
pau_1ghz_eco3,power_mw,127.897
pau_1ghz_eco3,setup_slack_ns,0.028189
pau_1ghz_eco3,synth_cells,44603
pau_1ghz_eco3,timed_endpoints,88293
pau_1ghz_eco3,wire_length_um,596195
pau_1ghz_eco4,bench_random_request_rate,0.5923
pau_1ghz_eco4,bench_request_rate,1
pau_1ghz_eco4,bench_response_line_rate,0.5
pau_1ghz_eco4,cell_area_um2,10159.9
pau_1ghz_eco4,core_area_um2,25124.8
pau_1ghz_eco4,die_area_um2,25817.1
pau_1ghz_eco4,excepted_endpoints,2810
pau_1ghz_eco4,exceptions,20
pau_1ghz_eco4,hold_slack_ns,0.002019
pau_1ghz_eco4,max_delays_ns,1
pau_1ghz_eco4,period_ns,1
pau_1ghz_eco4,power_mw,127.898
pau_1ghz_eco4,setup_slack_ns,0.028189
pau_1ghz_eco4,synth_cells,46612
pau_1ghz_eco4,timed_endpoints,88297
pau_1ghz_eco4,wire_length_um,597348
pau_eco1,bench_random_request_rate,0.5928
pau_eco1,bench_request_rate,1
pau_eco1,bench_response_line_rate,0.5
pau_eco1,cell_area_um2,10227.8
pau_eco1,core_area_um2,25124.8
pau_eco1,die_area_um2,25817.1
pau_eco1,excepted_endpoints,2774
pau_eco1,exceptions,20
pau_eco1,hold_slack_ns,0.00675
pau_eco1,max_delays_ns,1
pau_eco1,period_ns,1.111
pau_eco1,power_mw,119.443
pau_eco1,setup_slack_ns,0.026821
pau_eco1,synth_cells,44998
pau_eco1,timed_endpoints,87704
pau_eco1,wire_length_um,566267
pau_eco2,bench_random_request_rate,0.5928
pau_eco2,bench_request_rate,1
pau_eco2,bench_response_line_rate,0.5
pau_eco2,cell_area_um2,10227.8
pau_eco2,core_area_um2,25124.8
pau_eco2,die_area_um2,25817.1
pau_eco2,excepted_endpoints,2774
pau_eco2,exceptions,20
pau_eco2,hold_slack_ns,0.007071
pau_eco2,max_delays_ns,1
pau_eco2,period_ns,1.111
pau_eco2,power_mw,119.444
pau_eco2,setup_slack_ns,0.026891
pau_eco2,synth_cells,45107
pau_eco2,timed_endpoints,87704
pau_eco2,wire_length_um,566383
pau_eco3,bench_random_request_rate,0.5928
pau_eco3,bench_request_rate,1
pau_eco3,bench_response_line_rate,0.5
pau_eco3,cell_area_um2,10240.9
pau_eco3,core_area_um2,25124.8
pau_eco3,die_area_um2,25817.1
pau_eco3,excepted_endpoints,2794
pau_eco3,exceptions,20
pau_eco3,hold_slack_ns,0.006478
pau_eco3,max_delays_ns,1
pau_eco3,period_ns,1.111
pau_eco3,power_mw,119.457
pau_eco3,setup_slack_ns,0.02686
pau_eco3,synth_cells,46664
pau_eco3,timed_endpoints,87744
pau_eco3,wire_length_um,569362
pau_eco4,bench_random_request_rate,0.5928
pau_eco4,bench_request_rate,1
pau_eco4,bench_response_line_rate,0.5
pau_eco4,cell_area_um2,10241.6
pau_eco4,core_area_um2,25124.8
pau_eco4,die_area_um2,25817.1
pau_eco4,excepted_endpoints,2798
pau_eco4,exceptions,20
pau_eco4,hold_slack_ns,0.001021
pau_eco4,max_delays_ns,1
pau_eco4,period_ns,1.111
pau_eco4,power_mw,119.458
pau_eco4,setup_slack_ns,0.026849
pau_eco4,synth_cells,46316
pau_eco4,timed_endpoints,87748
pau_eco4,wire_length_um,570313
