# ============================================================================
# place.tcl : timing-driven global placement at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan_swap
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Keep-outs during global placement
# ----------------------------------------------------------------------------

# Left to itself the placer spread the corner turn's staging over the ring
# street, the channels and the north band, and the street then carried over
# 1,100 nets on fewer than 600 tracks. The keep-outs guide global placement
# alone and are removed after it, so that repair and legalization may still
# put buffers into them.
set block [ord::get_db_block]
set gaps  [macro_gaps $block]
set keep_outs {}

# Logic north of the eastern columns would reach the street only down a
# channel. The band over the western columns stays open, since its wires run
# west along the band to the west column.
lassign [dict get $gaps north] x1 y1 x2 y2
set open_columns $env(NORTH_OPEN_COLUMNS)
if {$open_columns > 0 && $open_columns < 3} {
  set x1 [lindex [dict get $gaps channel[expr {$open_columns - 1}]] 0]
}
if {$open_columns < 3} {
  lappend keep_outs [create_blockage -region [list $x1 $y1 $x2 $y2] -soft]
}

# Channels carry wires and the buffers at the macro control pins.
foreach channel {channel0 channel1} {
  lappend keep_outs [create_blockage -region [dict get $gaps $channel] -max_density $env(CHANNEL_DENSITY)]
}

# The street is left to the ring's queues, port registers and read capture.
lappend keep_outs [create_blockage -region [dict get $gaps street] -max_density $env(STREET_DENSITY)]

# Every wire between the west column and the south band turns the corner
# under the westmost bottom SRAM, whose bottom-edge pins drop into the same
# rows. Lanes packed there overflowed global routing by 1,650 tracks (run R6),
# so the corner, on both sides of the column's edge, gets a ceiling.
lassign [dict get $gaps street] street_lx - - -
lassign [dict get $gaps channel0] - lower_y - -
set core_ly [expr {double([[$block getCoreArea] yMin]) / [[$block getTech] getDbUnitsPerMicron]}]
if {$env(CORNER_DENSITY) < 100} {
  set corner [list [expr {$street_lx - $env(CORNER_WEST)}] $core_ly [expr {$street_lx + $env(CORNER_EAST)}] $lower_y]
  lappend keep_outs [create_blockage -region $corner -max_density $env(CORNER_DENSITY)]
}

# In the north revision the interface flip-flops of the east column packed the
# narrow rows east of the macros to over 70%, so there they get a ceiling.
if {[info exists env(EAST_EDGE_DENSITY)]} {
  lassign [dict get $gaps street] - - street_ux -
  lassign [dict get $gaps channel0] - lower_y - block_uy
  set core_ux [expr {double([[$block getCoreArea] xMax]) / [[$block getTech] getDbUnitsPerMicron]}]
  lappend keep_outs [create_blockage -region [list $street_ux $lower_y $core_ux $block_uy] -max_density $env(EAST_EDGE_DENSITY)]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing with the constraints' derates and uncertainty, ports against the
# latency of the tree still to come. A routing target under 1 swells cells
# in crowded places earlier, which took most of the overflow left at the
# south band's west end.
global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $env(PLACE_ROUTE_TARGET) \
  -density $env(PLACE_DENSITY) {*}[placement_options $env(PLACE_SEED)]

foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}

# Every tied pin gets a tie cell of its own beside it. A shared tie placed far
# from the reset synchronizers fed their D pins through 1,700 um of buffers,
# whose slew the timer could not see on a constant net, and sign-off read
# 0.80 ns there (run S7).
repair_tie_fanout -separation $env(TIE_SEPARATION) [get_lib_pins */$env(TIE_HI_PORT)]
repair_tie_fanout -separation $env(TIE_SEPARATION) [get_lib_pins */$env(TIE_LO_PORT)]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $out_dir/reports
file mkdir $report_dir

report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_wns > $report_dir/4_place_wns.txt
report_tns > $report_dir/4_place_tns.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/4_place_hold.txt
report_design_area

check_constraints $report_dir/4_place_check_setup.txt scan_data

save_stage 4_place
