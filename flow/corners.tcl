# ============================================================================
# corners.tcl : every mode at both corners, for stages after placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set modes   $env(FLOW_MODES)
set corners {slow fast}

# One scene for each mode and corner. The SRAMs have a typical view only,
# which serves both corners under the constraints' 10% derate.
proc open_scenes {name} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(FAST_LIB)
  read_liberty $::env(SRAM_LIB)
  read_db $::out_dir/$name.odb
  set_cut_resistance
  keep_logic

  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty [list $::env(SLOW_LIB) $::env(SRAM_LIB)]
    define_scene ${mode}_fast -mode $mode -liberty [list $::env(FAST_LIB) $::env(SRAM_LIB)]
  }
  set_mode [lindex $::modes 0]

  read_mode_constraints
  set_dont_use $::env(REPAIR_DONT_USE)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # Wire estimates follow the slow corner's extraction rules, since plain
  # layer values put the clock latency a third under the extracted one.
  wire_estimates_from [calibrated_rules $::env(RCX_SLOW)]
}

# Cut resistance of the kit, in ohms for one cut
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(RCX_VIA_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# The kit's extraction rules with each routing layer's capacitance scaled by
# RCX_LAYER_SCALE, written to the stage's folder. The rules number the
# routing layers from li1 up, as the technology's routing levels do, and
# their RESOVER tables hold resistance alone.
proc calibrated_rules {rules} {
  set tech [ord::get_db_tech]
  set factors {}
  foreach {layer factor} $::env(RCX_LAYER_SCALE) {
    dict set factors [[$tech findLayer $layer] getRoutingLevel] $factor
  }
  file mkdir $::out_dir/rcx
  set path $::out_dir/rcx/[file tail $rules]
  set in [open $rules]
  set out [open $path w]
  set level 0
  set table ""
  set number {[-+0-9.eE]+}
  while {[gets $in line] >= 0} {
    if {![regexp {^Metal ([0-9]+) (\S+)} $line -> level table]
        && $table ne "RESOVER" && [dict exists $factors $level]
        && [regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s*$" $line -> distance coupling fringe ohms]} {
      set factor [dict get $factors $level]
      set line "$distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $ohms"
    }
    puts $out $line
  }
  close $in
  close $out
  return $path
}

# Constraints of each mode. Once ::clock_tree_built is set, the port budgets
# count from the mean arrival of the built tree.
proc read_mode_constraints {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  }
  set_mode [lindex $::modes 0]
}

# The scan ports are held by case analysis in every mode, so the timer takes
# the scan enable tree for a constant and checks no slew on it, which
# sign-off does. Design-rule repairs and counts run with the holds lifted,
# and the constraints are read again after them.
proc lift_scan_holds {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode [lindex $::modes 0]
}

# Slew, capacitance and fanout repair on every net, the scan enable tree too
proc repair_design_rules {} {
  lift_scan_holds
  repair_design
  read_mode_constraints
}

# Detailed route on the signal layers, met1 to met4, since met5 carries the
# grid alone
proc route_signals {drc_report} {
  detailed_route \
    -output_drc $drc_report \
    -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
}

# Router markers left after mending, antenna violations and wiring faults
proc report_wiring {stage} {
  set markers [route_markers]
  set antennas [check_antennas -report_file $::out_dir/reports/${stage}_antenna.txt]
  set opens [wiring_faults]
  puts "[regsub {^[0-9]+_} $stage {}]: $markers router violations, $antennas antenna violations, $opens wiring faults"
}

# Parasitics of the routed design, one extraction for each corner
proc extract_corners {spef_stem} {
  foreach corner $::corners rules [list $::env(RCX_SLOW) $::env(RCX_FAST)] {
    extract_parasitics -ext_model_file [calibrated_rules $rules]
    write_spef ${spef_stem}_$corner.spef
  }
  foreach corner $::corners {
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner ${spef_stem}_$corner.spef
    }
  }
}

# Worst and total slack of setup and hold in every scene
proc report_scenes {stage} {
  set report [open $::out_dir/reports/${stage}_slack.txt w]
  set line [format "%-14s %9s %10s %9s %10s" scene setup_ws setup_tns hold_ws hold_tns]
  puts $line
  puts $report $line
  foreach mode $::modes {
    foreach corner $::corners {
      set scene [sta::find_scene ${mode}_$corner]
      set figures {}
      foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        lappend figures $worst $total
      }
      set line [format "%-14s %9.3f %10.3f %9.3f %10.3f" ${mode}_$corner {*}$figures]
      puts "timing: $stage $line"
      puts $report $line
    }
  }
  close $report
}

# Paths and clocks of a stage
proc report_stage {stage} {
  set report_dir $::out_dir/reports
  report_scenes $stage
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${stage}_hold.txt
  report_clock_skew > $report_dir/${stage}_skew.txt
  report_clock_skew -hold >> $report_dir/${stage}_skew.txt
  report_clock_latency > $report_dir/${stage}_latency.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
  report_design_area
}

# SRAM clock pins against the mean late arrival at the registers
proc report_macro_clocks {stage} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set report [open $::out_dir/reports/${stage}_macro_clocks.txt w]
  set line [format "%-28s %8.3f" "registers ($count)" $mean]
  puts "clock: $stage $line"
  puts $report $line
  foreach pin [get_pins -hierarchical */clk0] {
    set arrival [get_property $pin arrival_max_rise]
    set line [format "%-28s %8.3f %+7.3f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    puts "clock: $stage $line"
    puts $report $line
  }
  close $report
}

