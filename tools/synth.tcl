# ============================================================================
# synth.tcl : gatesyn synthesis of romansh_pdp
# ============================================================================

set out_dir  $env(FLOW_OUT)/synth
set rtl      $env(SYNTH_RTL)
file mkdir $out_dir

set_thread_count $env(FLOW_THREADS)

# Libraries
# Slow corner first, so its units hold; the SRAM view is the last.
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
set_dont_use $env(DONT_USE_CELLS)

# Registers
# Keep every register of the text, under its own name, and in its own polarity,
# so that the sign-off RTL check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources and constraints
read_rtl -top $env(DESIGN_NAME) {*}$rtl
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Synthesis spends any spare time on area, which rebuilt the lane loop's
# prefix carries as a slow chain. Aiming 1.5 ns inside the print clock keeps
# the loop's slack through placement and scan; sign-off keeps 0.36 ns.
set_clock_uncertainty -setup 1.86 [get_clocks pclk]

synthesize -stages $out_dir/stages

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

write_netlist $out_dir/$env(DESIGN_NAME).v
