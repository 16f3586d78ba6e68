name,figure,value
balaton_sgm,bench_pixels_per_clock,1
balaton_sgm,cell_area_um2,578240
balaton_sgm,core_area_um2,8.00999e+06
balaton_sgm,die_area_um2,8.1397e+06
balaton_sgm,excepted_endpoints,74
balaton_sgm,exceptions,13
balaton_sgm,hold_slack_ns,0.100799
balaton_sgm,max_delays_ns,53.24
balaton_sgm,period_ns,12.12
balaton_sgm,power_mw,181.618
balaton_sgm,setup_slack_ns,0.070951
balaton_sgm,synth_cells,47671
balaton_sgm,timed_endpoints,34311
balaton_sgm,wire_length_um,3.65903e+06
