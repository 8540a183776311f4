# ============================================================================
# detail_place.tcl : legal placement of the stitched design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_stitch
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# Tie cells keep a site free on each side, since some neighbours break npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Electrical repair and setup repair on placement estimates
# Without them a weak gate drove a long net in the corner turn's channel
# select, with a 3.2 ns slew, and the path missed by 1.0 ns.
estimate_parasitics -placement
set_dont_use $env(REPAIR_DONT_USE)
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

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
report_checks -path_delay max -group_path_count 5 > $report_dir/6_detail_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/6_detail_place_hold.txt
report_design_area

check_constraints $report_dir/6_detail_place_check_setup.txt scan_data

save_stage 6_detail_place
