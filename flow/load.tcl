# ============================================================================
# load.tcl : libraries, databases and constraints for each stage
# ============================================================================

set out_dir $env(FLOW_OUT)
set design  $env(DESIGN_NAME)
set_thread_count $env(FLOW_THREADS)

proc env_number {name} {
  return [expr {double($::env($name))}]
}

# Slow corner and the SRAM view, for timing-driven steps
proc read_libraries {} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
}

# The router's own settings and options, as procedures: keep_logic (repairs
# keep the synthesized logic: sizes, buffers and clones only, no pin swaps and
# no rebuilt cones, since the north revision's frozen table allows no more
# against the base, and both revisions repair from one placement) and
# repair_timing_in_place (repair that moves no standing cell).
source $::env(FLOW_TOOL_TCL)

# The previous stage's database, with libraries, constraints and wire values
proc open_stage {name} {
  read_libraries
  read_db $::out_dir/$name.odb
  keep_logic
  read_sdc $::env(SDC_FUNC)
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
}

# Database and DEF of a finished stage
proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

# Scan twin of a flip-flop master, or "" where it has none
proc scan_twin {db master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+_[0-9]+)$} $master_name -> prefix enable rest]} {
    return ""
  }
  set twin "${prefix}s${enable}${rest}"
  if {[$db findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# North strip line, from the core, the macros and the strip's share of the free area
proc strip_line {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set strip [expr {$::env(STRIP_SHARE) * ($core_width * $core_height - $macro_area) / $core_width}]
  return [expr {double([$core yMax]) / $dbu - $strip}]
}

# Unconstrained ends, unclocked registers, missing output delays and loops fail
# the stage. Clock pins tied off on purpose (the SRAMs' deselected port 1) are
# counted apart, and so are the cases named in excusals: scan_data for scan data
# pins still unconnected before the stitch, unread_inputs for inputs that
# nothing reads, which the timer lists as unconstrained ends once the port
# budgets name a reference pin.
proc check_constraints {report excusals} {
  set block [ord::get_db_block]
  set failed {}
  set waiting 0
  set unread 0
  set tied 0
  foreach option {-unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks} {
    check_setup -verbose $option > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      set name [string trim $line]
      if {$name eq "" || [string match Warning:* $name]} {
        continue
      }
      set bterm [$block findBTerm $name]
      if {"unread_inputs" in $excusals && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
        continue
      }
      set iterm [$block findITerm $name]
      if {"scan_data" in $excusals && $iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        incr waiting
        continue
      }
      if {$iterm ne "NULL" && $option eq "-no_clock" && [$iterm getNet] ne "NULL" && [is_tied [$iterm getNet]]} {
        incr tied
        continue
      }
      lappend failed "$option $name"
    }
  }
  puts "constraints: $waiting scan data pins wait for the stitch, $unread inputs unread, $tied clock pins tied off"
  if {[llength $failed]} {
    puts [join $failed "\n"]
    error "constraints: [llength $failed] points unconstrained or unclocked"
  }
}

# Whether a net is driven by a tie cell
proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tracing through the netlist

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Whether a data net's fan-in, through a few gates, holds a register of
# another domain, or is a tie
proc crosses_in {net own domain} {
  set front [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [driver_of $net]
      if {$driver eq "" || [string match *dbBTerm* $driver]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[string match *conb* [$master getName]] && $depth == 0} {
        return 1
      }
      if {[dict exists $domain $inst]} {
        if {[dict get $domain $inst] ne $own} {
          return 1
        }
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return 0
}

# Boxes between the SRAMs in microns: the ring street, the two channels and
# the band north of the macros
proc macro_gaps {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [list [$box xMin] [$box xMax]]
      lappend ys [list [$box yMin] [$box yMax]]
    }
  }
  set columns [lsort -unique -integer -index 0 $xs]
  set rows    [lsort -unique -integer -index 0 $ys]
  if {[llength $columns] != 3 || [llength $rows] != 3} {
    error "macro_gaps: SRAMs not in three rows of three"
  }
  set core [$block getCoreArea]
  lassign [lindex $rows 0] lower_y -
  lassign [lindex $rows 1] - street_ly
  lassign [lindex $rows 2] street_uy block_uy
  lassign [lindex $columns 0] block_lx channel0_lx
  lassign [lindex $columns 1] channel0_ux channel1_lx
  lassign [lindex $columns 2] channel1_ux block_ux
  set gaps [dict create \
    street   [list $block_lx $street_ly $block_ux $street_uy] \
    channel0 [list $channel0_lx $lower_y $channel0_ux $block_uy] \
    channel1 [list $channel1_lx $lower_y $channel1_ux $block_uy] \
    north    [list [$core xMin] $block_uy [$core xMax] [$core yMax]]]
  dict for {name box} $gaps {
    set microns {}
    foreach value $box {
      lappend microns [expr {double($value) / $dbu}]
    }
    dict set gaps $name $microns
  }
  return $gaps
}
