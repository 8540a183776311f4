name,figure,value
romansh_pdp,bench_line_cycles,629
romansh_pdp,cell_area_um2,739170
romansh_pdp,core_area_um2,4.37267e+06
romansh_pdp,die_area_um2,4.46412e+06
romansh_pdp,excepted_endpoints,10319
romansh_pdp,exceptions,15
romansh_pdp,hold_slack_ns,0.099813
romansh_pdp,max_delays_ns,107
romansh_pdp,period_ns,12
romansh_pdp,power_mw,165.589
romansh_pdp,setup_slack_ns,0.678682
romansh_pdp,synth_cells,51657
romansh_pdp,timed_endpoints,88645
romansh_pdp,wire_length_um,3.44681e+06
romansh_pdp_north,bench_line_cycles,629
romansh_pdp_north,cell_area_um2,734874
romansh_pdp_north,core_area_um2,4.14253e+06
romansh_pdp_north,die_area_um2,4.23222e+06
romansh_pdp_north,excepted_endpoints,10319
romansh_pdp_north,exceptions,15
romansh_pdp_north,hold_slack_ns,0.081702
romansh_pdp_north,max_delays_ns,107
romansh_pdp_north,period_ns,12
romansh_pdp_north,power_mw,164.931
romansh_pdp_north,setup_slack_ns,0.499357
romansh_pdp_north,synth_cells,51657
romansh_pdp_north,timed_endpoints,88645
romansh_pdp_north,wire_length_um,3.31129e+06
