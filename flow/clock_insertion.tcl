# ============================================================================
# clock_insertion.tcl : insertion delay and skew of each clock
# ============================================================================

set corner      $env(TIMING_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set out_dir     $env(TIMING_OUT)
set design      $env(DESIGN_NAME)
file mkdir $out_dir

set library [dict get [list slow $env(SLOW_LIB) fast $env(FAST_LIB)] $corner]
read_liberty $library
read_liberty $env(SRAM_LIB)
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef

# Hand-off constraints of the functional mode, less the input driver of the
# clock ports, so that the delays count from a clock edge at the port
set sdc_file $out_dir/clocks_$corner.sdc
set in [open $handoff_dir/${design}_func.sdc]
set out [open $sdc_file w]
while {[gets $in line] >= 0} {
  if {![regexp {^set_driving_cell .*\[get_ports \{(pclk|hclk)\}\]} $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc_file

# Nominal delays at the corner: the 5% derate of the constraints is taken
# off, as in the Liberty views.
unset_timing_derate
set_propagated_clock [all_clocks]

# Arrivals are searched in full before any is read, since a lone query of
# a clock buffer pin crashed the timer.
report_checks -path_delay max -group_path_count 1 > /dev/null

# Late arrival of the rising edge at a pin, in ns
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e9} {
    return ""
  }
  return $time
}

set report [open $out_dir/insertion_$corner.txt w]
foreach clock {pclk hclk} {
  set registers {}
  set macros {}
  set tied {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [arrival $pin]
    set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $env(SRAM_CELL)}]
    if {$time ne "" && $is_macro} {
      lappend macros $time
    } elseif {$time ne ""} {
      lappend registers $time
    } elseif {$is_macro} {
      lappend tied [get_full_name $pin]
    } else {
      error "clock_insertion: no clock arrival at [get_full_name $pin]"
    }
  }
  if {![llength $registers]} {
    error "clock_insertion: $clock reaches no register"
  }

  # The SRAMs' second port is deselected, and its clock pin tied off.
  if {[llength $tied]} {
    puts "insertion: $corner $clock [llength $tied] SRAM clock pins without a clock, such as [lindex $tied 0]"
  }
  foreach {sinks times} [list registers $registers srams $macros] {
    if {![llength $times]} {
      set line [format "%-5s %-9s %6d %8s %8s %8s %8s" $clock $sinks 0 - - - -]
    } else {
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-5s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $sinks [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    puts "insertion: $corner $line"
    puts $report $line
  }
}
close $report
