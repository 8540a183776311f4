# ============================================================================
# place.tcl : timing-driven global placement at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan_swap
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# Timing with the constraints' derates and uncertainty, ports against the
# latency of the tree still to come
global_placement -timing_driven -virtual_cts -routability_driven \
  -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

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

check_constraints $report_dir/4_place_check_setup.txt

save_stage 4_place
