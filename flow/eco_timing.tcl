# ============================================================================
# eco_timing.tcl : timing of the patched layout on sign-off's parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set out_dir $env(ECO_OUT)
file mkdir $out_dir/reports
open_scenes 10_finish

# The parasitics are sign-off's own extraction of this layout, one file for
# each corner, so that the patch is judged as sign-off will judge it. Without
# them, a first look takes the flow's extraction.
if {$env(ECO_SPEF_DIR) eq ""} {
  extract_corners $out_dir/eco_timing
  set env(ECO_SPEF_CORNERS) {}
}
foreach corner $corners signoff_corner $env(ECO_SPEF_CORNERS) {
  if {$signoff_corner eq ""} {
    continue
  }
  set spef $env(ECO_SPEF_DIR)/$signoff_corner.spef
  if {![file exists $spef]} {
    error "eco_timing: no parasitics $spef"
  }
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
}

report_scenes eco_timing

# ----------------------------------------------------------------------------
# Paths that the patch touches
# ----------------------------------------------------------------------------

# The worst setup and hold slack over every scene of the paths through each
# changed net, taken at the net's loads
set file [open $env(ECO_OUT)/changed_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file

set report [open $out_dir/reports/eco_timing_nets.txt w]
puts $report [format "%-44s %6s %9s %9s" net loads setup_ns hold_ns]
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco_timing: no net $name"
  }
  set setup 1e9
  set hold 1e9
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr loads
    foreach {property side} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e6} {
        set $side [expr {min([set $side], $value)}]
      }
    }
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-44s %6d %9s %9s" $name $loads \
    [expr {$setup < 1e8 ? [format %.3f $setup] : "untimed"}] [expr {$hold < 1e8 ? [format %.3f $hold] : "untimed"}]]
}
close $report
puts [format "eco_timing: %d changed nets, worst setup %.3f ns, worst hold %.3f ns through them" \
  [llength $names] $worst_setup $worst_hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_timing_limits.txt
