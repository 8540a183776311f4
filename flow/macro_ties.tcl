# ============================================================================
# macro_ties.tcl : SRAM input pins with their drivers and port-1 ties
# ============================================================================

if {[info exists env(TIES_DB)]} {
  set database $env(TIES_DB)
} else {
  set database build/flow/base/6_detail_place.odb
}
if {[info exists env(TIES_LIST)]} {
  set list_file $env(TIES_LIST)
} else {
  set list_file build/checks/macro_ties.txt
}
if {![file exists $database]} {
  puts "macro_ties: no database $database"
  puts "macro_ties: FAIL"
  exit 1
}

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# Every driver of a net: instance outputs and the design's input ports
proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found $bterm
    }
  }
  return $found
}

proc is_iterm {object} {
  return [string match *dbITerm* $object]
}

proc describe {object} {
  if {[is_iterm $object]} {
    set inst [$object getInst]
    return "[$inst getName]/[[$object getMTerm] getName] ([[$inst getMaster] getName])"
  }
  return "port [$object getName]"
}

proc is_tie_cell {inst} {
  return [string match *__conb_* [[$inst getMaster] getName]]
}

# Port a clock net comes from, through buffers and inverters, or what stops
# the trace
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [$net getName]"
    }
    set driver [lindex $drivers 0]
    if {![is_iterm $driver]} {
      if {$inversions % 2} {
        return "inverted [$driver getName]"
      }
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]

    # The SRAM wrapper's clock gate passes the clock from its CLK pin.
    if {[regexp {__sdlclkp_[0-9]+$} $master]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        return "open clock of [$inst getName]"
      }
      continue
    }
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clk kind]} {
      return [describe $driver]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return "open input of [$inst getName]"
    }
  }
  return "no port within 64 cells"
}

# Port-1 pins and the tie output that each must take
proc port1_level {pin} {
  if {$pin eq "csb1"} {
    return HI
  }
  if {$pin eq "clk1" || [string match {addr1\[*\]} $pin]} {
    return LO
  }
  return ""
}

# ----------------------------------------------------------------------------
# Each macro input pin
# ----------------------------------------------------------------------------

set listing [open $list_file w]
set failures {}
set macros 0
set pins 0
set ties 0

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set macro [$inst getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr pins
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $listing "$macro $pin - unconnected"
      lappend failures "$macro/$pin is unconnected"
      continue
    }
    set drivers [drivers_of $net]
    set text [join [lmap driver $drivers {describe $driver}] ", "]
    if {$text eq ""} {
      set text "no driver"
    }
    puts $listing "$macro $pin [$net getName] $text"
    if {[llength $drivers] != 1} {
      lappend failures "$macro/$pin on [$net getName] has [llength $drivers] drivers"
      continue
    }
    set driver [lindex $drivers 0]
    set tied [expr {[is_iterm $driver] && [is_tie_cell [$driver getInst]]}]

    # Port 0 takes logic, a tie only on a write mask that is always full,
    # and its clock from pclk through buffers, even inverters and the
    # wrapper's clock gate only
    set level [port1_level $pin]
    if {$level eq ""} {
      if {$tied && ![string match {wmask0\[*\]} $pin]} {
        lappend failures "$macro/$pin is tied by [describe $driver]"
      }
      if {$pin eq "clk0" && [clock_source $net] ne "pclk"} {
        lappend failures "$macro/clk0 is not clocked from pclk: [clock_source $net]"
      }
      continue
    }

    # Port 1 takes its own tie cell's output, whose net reaches nothing but
    # port-1 pins of this macro that want the same level. Antenna repair may
    # add a diode to a long tie wire, which draws no current and is allowed.
    if {!$tied || [[$driver getMTerm] getName] ne $level} {
      lappend failures "$macro/$pin wants a tie cell's $level output, has [describe $driver]"
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $driver} {
        continue
      }
      if {[string match sky130_fd_sc_hd__diode_* [[[$other getInst] getMaster] getName]]} {
        continue
      }
      set other_pin [[$other getMTerm] getName]
      if {[$other getInst] ne $inst || [port1_level $other_pin] ne $level} {
        lappend failures "$macro/$pin: tie net [$net getName] also reaches [describe $other]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend failures "$macro/$pin: tie net [$net getName] also reaches a port"
    }
    incr ties
  }
}
close $listing

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "macro_ties: $macros macros, $pins input pins, $ties port-1 pins tied, listing $list_file"
foreach failure [lsort -unique $failures] {
  puts "macro_ties: $failure"
}
if {$macros != 9 || $pins == 0 || [llength $failures]} {
  puts "macro_ties: FAIL $database ([llength $failures] faults, $macros macros)"
  exit 1
}
puts "macro_ties: PASS $database"
