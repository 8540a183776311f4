# ============================================================================
# path_groups.tcl : worst setup path of each path group
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# One corner and one mode, as the sign-off command times them
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_db $out_dir/10_finish.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $out_dir/final_slow.spef

set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set data_inputs       [get_ports {ct_data* ct_valid fire_ready line_start hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set data_outputs      [get_ports {ct_ready fire_* hreadyout hresp hrdata* irq}]
set lane_cells        [get_cells g_lane*.u_lane.*]
set ring_macros       [get_cells u_ring?.u_macro]
set reset_stages      [get_cells {u_prst_sync.stage2* u_hrst_sync.stage2* u_cfg_cdc.u_*_reset_*.stage2*}]

set groups [list \
  "port inputs"                  [list -from $data_inputs] \
  "port outputs"                 [list -to $data_outputs] \
  "lane loop"                    [list -from $lane_cells -to $lane_cells] \
  "corner turn to ring macros"   [list -to $ring_macros] \
  "ring macro reads"             [list -from $ring_macros] \
  "error store macro reads"      [list -from [get_cells u_err?.u_macro]] \
  "map macro reads"              [list -from [get_cells u_map.u_macro]] \
  "reset tree, synchronizers"    [list -from $reset_stages] \
  "reset tree, hresetn"          [list -from [get_ports hresetn]] \
  "reset tree, prst_n"           [list -from [get_ports prst_n]] \
  "crossings, pclk to hclk"      [list -from [get_clocks pclk] -to [get_clocks hclk]] \
  "crossings, hclk to pclk"      [list -from [get_clocks hclk] -to [get_clocks pclk]]]

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set summary [open $report_dir/path_groups.txt w]
set paths   [open $report_dir/path_groups_paths.txt w]
set line [format "%-28s %8s  %-44s %s" group slack_ns startpoint endpoint]
puts $summary $line
puts "paths: $line"

foreach {name selection} $groups {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  if {[llength $ends] == 0} {
    error "path_groups: no path in group '$name'"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set line [format "%-28s %8.3f  %-44s %s" $name $slack $from $to]
  puts $summary $line
  puts "paths: $line"

  puts $paths "==== $name"
  puts $paths [report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 {*}$selection]
}
close $summary
close $paths
