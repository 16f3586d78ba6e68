name,figure,value
balaton_sgm,bench_pixels_per_clock,1
balaton_sgm,cell_area_um2,576245
balaton_sgm,core_area_um2,8.00999e+06
balaton_sgm,die_area_um2,8.1397e+06
balaton_sgm,excepted_endpoints,76
balaton_sgm,exceptions,13
balaton_sgm,hold_slack_ns,0.101491
balaton_sgm,max_delays_ns,53.24
balaton_sgm,period_ns,12.12
balaton_sgm,power_mw,181.208
balaton_sgm,setup_slack_ns,0.04755
balaton_sgm,synth_cells,47677
balaton_sgm,timed_endpoints,34356
balaton_sgm,wire_length_um,3.63451e+06
balaton_sgm_eco1,bench_pixels_per_clock,1
balaton_sgm_eco1,cell_area_um2,580493
balaton_sgm_eco1,core_area_um2,8.00999e+06
balaton_sgm_eco1,die_area_um2,8.1397e+06
balaton_sgm_eco1,excepted_endpoints,92
balaton_sgm_eco1,exceptions,13
balaton_sgm_eco1,hold_slack_ns,0.096116
balaton_sgm_eco1,max_delays_ns,53.24
balaton_sgm_eco1,period_ns,12.12
balaton_sgm_eco1,power_mw,181.61
balaton_sgm_eco1,setup_slack_ns,0.043173
balaton_sgm_eco1,synth_cells,47318
balaton_sgm_eco1,timed_endpoints,34530
balaton_sgm_eco1,wire_length_um,3.69995e+06
balaton_sgm_eco2,bench_pixels_per_clock,1
balaton_sgm_eco2,cell_area_um2,581275
balaton_sgm_eco2,core_area_um2,8.00999e+06
balaton_sgm_eco2,die_area_um2,8.1397e+06
balaton_sgm_eco2,excepted_endpoints,94
balaton_sgm_eco2,exceptions,13
balaton_sgm_eco2,hold_slack_ns,0.101408
balaton_sgm_eco2,max_delays_ns,53.24
balaton_sgm_eco2,period_ns,12.12
balaton_sgm_eco2,power_mw,181.598
balaton_sgm_eco2,setup_slack_ns,0.043602
balaton_sgm_eco2,synth_cells,47377
balaton_sgm_eco2,timed_endpoints,34560
balaton_sgm_eco2,wire_length_um,3.71348e+06
balaton_sgm_w8,bench_pixels_per_clock,1
balaton_sgm_w8,cell_area_um2,442293
balaton_sgm_w8,core_area_um2,6.34433e+06
balaton_sgm_w8,die_area_um2,6.46054e+06
balaton_sgm_w8,excepted_endpoints,132
balaton_sgm_w8,exceptions,13
balaton_sgm_w8,hold_slack_ns,0.100583
balaton_sgm_w8,max_delays_ns,53.24
balaton_sgm_w8,period_ns,12.12
balaton_sgm_w8,power_mw,141.146
balaton_sgm_w8,setup_slack_ns,0.198909
balaton_sgm_w8,synth_cells,34084
balaton_sgm_w8,timed_endpoints,30655
balaton_sgm_w8,wire_length_um,2.57735e+06
balaton_sgm_w8_eco1,bench_pixels_per_clock,1
balaton_sgm_w8_eco1,cell_area_um2,442715
balaton_sgm_w8_eco1,core_area_um2,6.34433e+06
balaton_sgm_w8_eco1,die_area_um2,6.46054e+06
balaton_sgm_w8_eco1,excepted_endpoints,134
balaton_sgm_w8_eco1,exceptions,13
balaton_sgm_w8_eco1,hold_slack_ns,0.098877
balaton_sgm_w8_eco1,max_delays_ns,53.24
balaton_sgm_w8_eco1,period_ns,12.12
balaton_sgm_w8_eco1,power_mw,141.176
balaton_sgm_w8_eco1,setup_slack_ns,0.198909
balaton_sgm_w8_eco1,synth_cells,34140
balaton_sgm_w8_eco1,timed_endpoints,30679
balaton_sgm_w8_eco1,wire_length_um,2.58503e+06
balaton_sgm_w8_spare,bench_pixels_per_clock,1
balaton_sgm_w8_spare,cell_area_um2,443823
balaton_sgm_w8_spare,core_area_um2,6.34433e+06
balaton_sgm_w8_spare,die_area_um2,6.46054e+06
balaton_sgm_w8_spare,excepted_endpoints,90
balaton_sgm_w8_spare,exceptions,13
balaton_sgm_w8_spare,hold_slack_ns,0.098279
balaton_sgm_w8_spare,max_delays_ns,53.24
balaton_sgm_w8_spare,period_ns,12.12
balaton_sgm_w8_spare,power_mw,141.658
balaton_sgm_w8_spare,setup_slack_ns,0.117032
balaton_sgm_w8_spare,synth_cells,34018
balaton_sgm_w8_spare,timed_endpoints,30616
balaton_sgm_w8_spare,wire_length_um,2.57936e+06
