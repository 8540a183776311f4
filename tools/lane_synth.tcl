# ============================================================================
# lane_synth.tcl : synthesis of pdp_ht_lane alone, scan flops only
# ============================================================================

set out_dir  [lindex $argv 0]
set kit_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count 4

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit_dir/lef/sky130_fd_sc_hd.lef

set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
read_rtl -top pdp_ht_lane rtl/pdp_clock_gate.sv rtl/pdp_ht_lane.sv
read_sdc constraints/pdp_ht_lane.sdc

# Synthesis spends any spare time on area, so it aims 1.5 ns inside the
# clock to keep the loop's 1.0 ns of slack after placement and scan.
set_clock_uncertainty -setup 1.86 [get_clocks pclk]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort high

report_results
report_estimate -path_count 2 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/pdp_ht_lane.v
