name,figure,value
romansh_pdp,bench_line_cycles,629
romansh_pdp,cell_area_um2,708283
romansh_pdp,core_area_um2,4.28508e+06
romansh_pdp,die_area_um2,4.37561e+06
romansh_pdp,excepted_endpoints,10289
romansh_pdp,exceptions,15
romansh_pdp,hold_slack_ns,0.081409
romansh_pdp,max_delays_ns,72
romansh_pdp,period_ns,12
romansh_pdp,power_mw,159.003
romansh_pdp,setup_slack_ns,0.948172
romansh_pdp,synth_cells,50612
romansh_pdp,timed_endpoints,88201
romansh_pdp,wire_length_um,3.21849e+06
