name,figure,value
romansh_pdp,bench_line_cycles,629
romansh_pdp,cell_area_um2,731562
romansh_pdp,core_area_um2,4.37267e+06
romansh_pdp,die_area_um2,4.46412e+06
romansh_pdp,excepted_endpoints,8498
romansh_pdp,exceptions,16
romansh_pdp,hold_slack_ns,0.089976
romansh_pdp,max_delays_ns,72
romansh_pdp,multicycles,3
romansh_pdp,period_ns,12
romansh_pdp,power_mw,163.27
romansh_pdp,setup_slack_ns,0.727026
romansh_pdp,synth_cells,51657
romansh_pdp,timed_endpoints,88643
romansh_pdp,wire_length_um,3.48573e+06
romansh_pdp_north,bench_line_cycles,629
romansh_pdp_north,cell_area_um2,731428
romansh_pdp_north,core_area_um2,4.14253e+06
romansh_pdp_north,die_area_um2,4.23222e+06
romansh_pdp_north,excepted_endpoints,8498
romansh_pdp_north,exceptions,16
romansh_pdp_north,hold_slack_ns,0.089657
romansh_pdp_north,max_delays_ns,72
romansh_pdp_north,multicycles,3
romansh_pdp_north,period_ns,12
romansh_pdp_north,power_mw,161.86
romansh_pdp_north,setup_slack_ns,0.34648
romansh_pdp_north,synth_cells,51657
romansh_pdp_north,timed_endpoints,88643
romansh_pdp_north,wire_length_um,3.32333e+06
