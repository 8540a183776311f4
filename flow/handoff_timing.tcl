# ============================================================================
# handoff_timing.tcl : port group slack, flat or through the Liberty view
# ============================================================================

set view        $env(TIMING_VIEW)
set corner      $env(TIMING_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set out_dir     $env(TIMING_OUT)
set design      $env(DESIGN_NAME)
file mkdir $out_dir

set library [dict get [list slow $env(SLOW_LIB) fast $env(FAST_LIB)] $corner]
set reference_file $out_dir/reference_$corner.tcl

# Port groups by interface, as the functional constraints budget them
set groups {
  contone_in  in   {ct_data[*] ct_valid}
  fire_ready  in   {fire_ready}
  line_start  in   {line_start}
  resets      in   {prst_n hresetn}
  ahb_in      in   {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  ct_ready    out  {ct_ready}
  fire_out    out  {fire_data[*] fire_die[*] fire_addr[*] fire_sol fire_valid}
  ahb_out     out  {hreadyout hresp hrdata[*] irq}
  scan_out    out  {scan_out[*]}
}

# Worst slack of the paths from or to a port group, or "none"
proc worst_slack {direction ports side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_groups {file_name} {
  set report [open $file_name w]
  foreach {group direction ports} $::groups {
    set setup [worst_slack $direction $ports max]
    set hold  [worst_slack $direction $ports min]
    set line [format "%-12s %-4s %10s %10s" $group $direction $setup $hold]
    puts "timing: $::view $::corner $line"
    puts $report $line
  }
  close $report
}

read_liberty $library
read_liberty $env(SRAM_LIB)

# ----------------------------------------------------------------------------
# Flat: routed netlist, parasitics and the block's constraints
# ----------------------------------------------------------------------------

# The hand-off constraints of the functional mode are read, which name the
# reference register of each clock's budgets.
if {$view eq "flat"} {
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  set sdc_file $handoff_dir/${design}_func.sdc
  read_sdc $sdc_file
  report_groups $out_dir/flat_$corner.txt

  # Clock arrival at each reference register, late and early, for the
  # shifted wrapper run
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set reference [open $reference_file w]
  foreach clock {pclk hclk} {
    set pattern [format {set_input_delay [^\n]*-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}} $clock]
    if {![regexp $pattern $text -> name]} {
      error "handoff_timing: $sdc_file names no reference pin for $clock"
    }
    set pin [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "timing: flat %s %s counts from %s, late %.3f, early %.3f" $corner $clock $name $late $early]
    puts $reference "set reference_arrival($clock,late) $late"
    puts $reference "set reference_arrival($clock,early) $early"
  }
  close $reference
  exit
}

# ----------------------------------------------------------------------------
# Abstract: one instance of the Liberty view in a wrapper
# ----------------------------------------------------------------------------

read_liberty $handoff_dir/${design}_$corner.lib

# Wrapper with the block's own ports, each straight through
set netlist [open $handoff_dir/$design.v]
set text [read $netlist]
close $netlist
set start [string first "module $design " $text]
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
  error "handoff_timing: no module $design in the netlist"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} \
  [string range $text $start $end]]
set ports {}
foreach declaration $declarations {
  lappend ports [lindex [regexp -inline {(\w+)\s*;} $declaration] 1]
}
set wrapper [open $out_dir/${design}_wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join $ports {, }]);"
foreach declaration $declarations {
  puts $wrapper "  [string trim $declaration]"
}
set connections [lmap port $ports { format ".%s(%s)" $port $port }]
puts $wrapper "  $design u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $out_dir/${design}_wrapper.v
link_design ${design}_wrapper

# Shifted run: propagated clocks, and every budget moved by the arrival at the
# flat run's reference register, late for setup and early for hold, as the
# flat run counts it. This leaves the view's own error.
if {$view eq "shifted"} {
  source $reference_file

  proc shifted_delay {command sign arguments} {
    set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
    set arrival [expr {"-min" in $arguments ? "early" : "late"}]
    set index [lsearch -regexp $arguments {^-?[0-9.]+$}]
    set value [expr {[lindex $arguments $index] + $sign * $::reference_arrival($clock,$arrival)}]
    $command {*}[lreplace $arguments $index $index $value]
  }
  rename set_input_delay block_set_input_delay
  rename set_output_delay block_set_output_delay
  proc set_input_delay {args} {
    shifted_delay block_set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    shifted_delay block_set_output_delay -1 $args
  }
}

# Budgets counted from the clock port: with ::clock_tree_built unset, the
# sign-off helper of the constraints names the clock alone. The view carries
# the tree's insertion delay as clock tree path arcs, which the timer takes
# off the view's arcs while the clock is ideal, so that the budgets then
# count from the clock at the block's registers.
read_sdc $env(SDC_FUNC)
if {$view eq "shifted"} {
  set_propagated_clock [all_clocks]
}

report_groups $out_dir/${view}_$corner.txt
