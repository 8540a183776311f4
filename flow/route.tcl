# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_scenes 7_cts
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Tie cells keep a site free on each side, since some neighbours break npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity held back by layer
foreach {layer share} $env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

# Any overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $out_dir/reports/8_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes 8_global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design_rules
repair_timing -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) {*}[hold_options]
detailed_placement
check_placement -verbose

global_route -congestion_report_file $out_dir/reports/8_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 8_global_route_repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM inputs carry the gate area of the run-time LEF, so nets into the
# macros are judged too. The margin covers wires that detailed routing lengthens.
repair_antennas $env(DIODE_CELL) -ratio_margin $env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $out_dir/reports/8_route_antenna_global.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_signals $out_dir/reports/8_route_drc.rpt
report_wiring 8_route

save_stage 8_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction comes after the database is saved, since it drops the router's
# patches.
extract_corners $out_dir/8_route
report_stage 8_route
report_macro_clocks 8_route
check_constraints $out_dir/reports/8_route_check_setup.txt unread_inputs
