# ============================================================================
# eco_apply.tcl : logical edits of release 1.3 on one revision's database
# ============================================================================

source flow/load.tcl

set edit_file   $env(ECO_EDITS)
set chain_file  $env(ECO_CHAINS)
set eco_out     $env(ECO_OUT)
file mkdir $eco_out

read_libraries
read_db $env(ECO_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list and chains
# ----------------------------------------------------------------------------

set edits {}
set file [open $edit_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4} {
    error "eco_apply: unparsed line '$line'"
  }
  lappend edits [lrange $fields 0 3]
}
close $file

# Next register or port after each chained register
set chain_next [dict create]
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "chain"} {
    continue
  }
  set members [lrange $fields 4 end]
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    dict set chain_next [lindex $members $index] [lindex $members [expr {$index + 1}]]
  }
}
close $file

# ----------------------------------------------------------------------------
# Resolution on this database
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_apply: no pin $pin on $inst_name"
  }
  return $iterm
}

proc net_on {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco_apply: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  return $net
}

proc split_pin {path} {
  set cut [string last "/" $path]
  return [list [string range $path 0 [expr {$cut - 1}]] [string range $path [expr {$cut + 1}] end]]
}

proc find_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_apply: no connected port $name"
  }
  return $bterm
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Net of an input port, after its input buffer where it has one
proc port_in_net {name} {
  set net [[find_bterm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# The terminal that takes an output port's logic: its output buffer's input
# where it has one, else the port
proc port_sink {name} {
  set bterm [find_bterm $name]
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && [string match *dbITerm* $driver] && [is_buffer [$driver getInst]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# The one load of a cell's output
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [[net_on $iterm] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "eco_apply: [$inst getName] drives [llength $loads] loads, not one"
      }
      return [lindex $loads 0]
    }
  }
  error "eco_apply: [$inst getName] has no output"
}

# Tie cell of a spare's group whose HI output gives the constant 1
proc tie_high_net {spare} {
  if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_} $spare -> group]} {
    error "eco_apply: $spare has no group"
  }
  set tie [find_inst ${group}_tie0]
  set iterm [$tie findITerm HI]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_${group}_high]
  set guard [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm connect $net
  $tie setDoNotTouch $guard
  return $net
}

set connect {}
set moves {}
set resolved {}
set new_nets [dict create]

proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "eco_apply: net $name exists already"
    }
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $new_nets $name]
}

foreach edit $edits {
  lassign $edit spare pin kind argument
  set iterm [find_iterm $spare $pin]
  switch -- $kind {
    new {
      set net [new_net $argument]
    }
    net {
      set net [$block findNet $argument]
      if {$net eq "NULL"} {
        error "eco_apply: no net $argument"
      }
    }
    pin_net {
      set net [net_on [find_iterm {*}[split_pin $argument]]]
    }
    port_in {
      set net [port_in_net $argument]
    }
    port_net {
      set net [[port_sink $argument] getNet]
    }
    tie {
      if {[lindex [split $argument " "] 0] eq "LO"} {
        if {![is_tied [net_on $iterm]]} {
          error "eco_apply: $spare/$pin is not on a tie"
        }
        lappend resolved [list $spare $pin $kind $argument [[$iterm getNet] getName]]
        continue
      }
      set net [tie_high_net $spare]
    }
    clock_of {
      set net [net_on [find_iterm $argument CLK]]
    }
    reset_of {
      set net [net_on [find_iterm $argument RESET_B]]
    }
    scan_enable_of {
      set net [net_on [find_iterm $argument SCE]]
    }
    scan_after {
      if {![dict exists $chain_next $argument]} {
        error "eco_apply: $argument is on no chain"
      }
      set next [dict get $chain_next $argument]
      set next_pin [find_iterm $next SCD]
      set net [net_on $next_pin]
      set out_net [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $edits $spare] Q] 3]
      lappend moves [list $next_pin [new_net $out_net]]
      lappend resolved [list $spare SCD->next $kind $argument "$next/SCD"]
    }
    drives {
      if {[string match port:* $argument]} {
        set sink [port_sink [string range $argument 5 end]]
      } elseif {[string match after:* $argument]} {
        set sink [single_load [find_inst [string range $argument 6 end]]]
      } else {
        set sink [find_iterm {*}[split_pin $argument]]
      }
      set out_net [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $edits $spare] $pin] 3]
      lappend moves [list $sink [new_net $out_net]]
      if {[string match *dbBTerm* $sink]} {
        lappend resolved [list $spare $pin $kind $argument "port [$sink getName]"]
      } else {
        lappend resolved [list $spare $pin $kind $argument "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      }
      continue
    }
    default {
      error "eco_apply: unknown kind $kind"
    }
  }
  lappend connect [list $iterm $net]
  lappend resolved [list $spare $pin $kind $argument [$net getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net that gains or loses a pin, and every new net, is routed again.
# Spares and their ties are kept from repair by dont_touch, which is lifted
# for the edit and set again after it.
set changed [dict create]
set lost [dict create]
set guarded {}
foreach item [concat $connect $moves] {
  lassign $item iterm net
  set objects [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {[string match *dbITerm* $iterm]} {
    lappend objects [$iterm getInst]
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
}
foreach net [dict values $new_nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend guarded [$iterm getInst]
    }
  }
}
foreach item [concat $connect $moves] {
  lassign $item iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    dict set lost [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}

foreach object [lsort -unique $guarded] {
  $object setDoNotTouch 1
}

foreach {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "eco_apply: net $name is left without pins"
  }
}

set file [open $eco_out/resolved.txt w]
puts $file "# spare pin kind argument net, as resolved on $env(ECO_DB)"
foreach item $resolved {
  puts $file [join $item "  "]
}
close $file

# Chains with the new flip-flops, each after the register that it follows
set scan_after {}
foreach edit $edits {
  lassign $edit spare pin kind argument
  if {$kind eq "scan_after"} {
    dict set scan_after $argument $spare
  }
}
set in [open $chain_file]
set out [open $eco_out/scan_chains.txt w]
set placed 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "chain"} {
    puts $out $line
    continue
  }
  set members {}
  foreach member [lrange $fields 4 end] {
    lappend members $member
    if {[dict exists $scan_after $member]} {
      lappend members [dict get $scan_after $member]
      incr placed
    }
  }
  puts $out [join [concat [lrange $fields 0 2] [expr {[llength $members] - 2}] $members] " "]
}
close $in
close $out
if {$placed != [dict size $scan_after]} {
  error "eco_apply: [expr {[dict size $scan_after] - $placed}] new flip-flops found no place on a chain"
}

set file [open $eco_out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file

puts "eco_apply: [llength $connect] pins joined, [llength $moves] pins moved, [dict size $new_nets] new nets, [dict size $changed] nets changed"

# ----------------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------------

# A net that loses a pin loses its wiring, which may end on that pin. A net
# that only gains pins keeps its wiring, and the router adds the new
# branches to it.
if {[info exists env(ECO_UNROUTE)] && $env(ECO_UNROUTE)} {
  foreach {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
  }
}

write_db $eco_out/1_edit.odb
write_def $eco_out/1_edit.def
write_verilog $eco_out/1_edit.v
