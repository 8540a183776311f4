name,figure,value
romansh_pdp,bench_line_cycles,629
romansh_pdp,cell_area_um2,719599
romansh_pdp,core_area_um2,4.31141e+06
romansh_pdp,die_area_um2,4.40221e+06
romansh_pdp,excepted_endpoints,8590
romansh_pdp,exceptions,13
romansh_pdp,hold_slack_ns,0.094881
romansh_pdp,max_delays_ns,72
romansh_pdp,period_ns,12
romansh_pdp,power_mw,118.662
romansh_pdp,setup_slack_ns,0.356639
romansh_pdp,synth_cells,43774
romansh_pdp,timed_endpoints,89326
romansh_pdp,wire_length_um,3.92865e+06
romansh_pdp_eco,bench_line_cycles,629
romansh_pdp_eco,cell_area_um2,712366
romansh_pdp_eco,core_area_um2,4.31141e+06
romansh_pdp_eco,die_area_um2,4.40221e+06
romansh_pdp_eco,excepted_endpoints,8534
romansh_pdp_eco,exceptions,15
romansh_pdp_eco,hold_slack_ns,0.066886
romansh_pdp_eco,max_delays_ns,72
romansh_pdp_eco,multicycles,3
romansh_pdp_eco,period_ns,12
romansh_pdp_eco,power_mw,118.967
romansh_pdp_eco,setup_slack_ns,0.394266
romansh_pdp_eco,synth_cells,42912
romansh_pdp_eco,timed_endpoints,89239
romansh_pdp_eco,wire_length_um,3.92195e+06
romansh_pdp_north,bench_line_cycles,629
romansh_pdp_north,cell_area_um2,703021
romansh_pdp_north,core_area_um2,4.09013e+06
romansh_pdp_north,die_area_um2,4.17922e+06
romansh_pdp_north,excepted_endpoints,8586
romansh_pdp_north,exceptions,13
romansh_pdp_north,hold_slack_ns,0.053419
romansh_pdp_north,max_delays_ns,72
romansh_pdp_north,period_ns,12
romansh_pdp_north,power_mw,119.496
romansh_pdp_north,setup_slack_ns,0.374241
romansh_pdp_north,synth_cells,43774
romansh_pdp_north,timed_endpoints,89324
romansh_pdp_north,wire_length_um,3.92503e+06
romansh_pdp_north_eco,bench_line_cycles,629
romansh_pdp_north_eco,cell_area_um2,698656
romansh_pdp_north_eco,core_area_um2,4.09013e+06
romansh_pdp_north_eco,die_area_um2,4.17922e+06
romansh_pdp_north_eco,excepted_endpoints,8530
romansh_pdp_north_eco,exceptions,15
romansh_pdp_north_eco,hold_slack_ns,-0.001843
romansh_pdp_north_eco,max_delays_ns,72
romansh_pdp_north_eco,multicycles,3
romansh_pdp_north_eco,period_ns,12
romansh_pdp_north_eco,power_mw,119.699
romansh_pdp_north_eco,setup_slack_ns,-0.001827
romansh_pdp_north_eco,synth_cells,42912
romansh_pdp_north_eco,timed_endpoints,89237
romansh_pdp_north_eco,wire_length_um,4.06378e+06
