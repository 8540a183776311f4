# ============================================================================
# scan_order.tcl : scan flip-flops, their units and their order in the chains,
# sourced by the stitch and, for the gate order, by global placement. Sets
# flops, domain, units and chains, where block and dbu are set.
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flip-flops and their domains
# ----------------------------------------------------------------------------

set flops {}
set domain [dict create]
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {pclk hclk}} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# A synchronizer's first stage takes a foreign register or a constant and
# feeds one register of its own domain. It is stitched just ahead of that
# register, so that its output still reaches that register alone and never
# ends a chain.
set follower [dict create]
set first_stages 0
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  set d_net [[$inst findITerm D] getNet]
  if {$q_net eq "NULL" || $d_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [llength [$q_net getBTerms]]} {
    continue
  }
  set next [[lindex $sinks 0] getInst]
  if {[[lindex $sinks 0] getMTerm] eq "NULL" || [[[lindex $sinks 0] getMTerm] getName] ne "D"
      || ![dict exists $domain $next] || [dict get $domain $next] ne [dict get $domain $inst]} {
    continue
  }
  if {[crosses_in $d_net [dict get $domain $inst] $domain]} {
    dict set follower $inst $next
    incr first_stages
  }
}
puts "scan stitch: [llength $flops] scan flip-flops, $first_stages synchronizer first stages, $spares spare flip-flops left off the chains"

# Units of one flop, or a first stage with its second
set taken [dict create]
dict for {first second} $follower {
  dict set taken $second 1
}
set units {pclk {} hclk {}}
foreach inst $flops {
  if {[dict exists $taken $inst]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  dict lappend units [dict get $domain $inst] $unit
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Horizontal bands, west to east and back, from south to north
set band [expr {round($env(SCAN_BAND) * $dbu)}]
proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# The last fields of items {row along name item}, by row, then along the row,
# then by name
proc in_serpentine_order {keyed} {
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc serpentine_plain {units band} {
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[serpentine_key $x $y $band] [$inst getName] $unit]
  }
  return [in_serpentine_order $keyed]
}

# Where SCAN_GATE_ORDER is 1, the registers behind one clock gate follow each
# other in their chain, at the place of their centre, since the tree below a
# gate is built apart from the rest. Stitched by location alone, the chains
# went from gate to gate at almost every step in the corner turn: 2,169 of
# the 2,174 corner-turn scan inputs that took hold buffers in run N20 were
# reached from a register under another clock root, and those buffers took
# 15,160 um2 of the west column. The order is not yet taken by either
# revision (runs R18, R19 and N26 to N28, run record "Spare cells, re-fitted
# outline and margins", section 2.5).
proc gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [[$driver getMTerm] getName] ne "GCLK"} {
    return ""
  }
  return [[$driver getInst] getName]
}
proc serpentine_by_gate {units band} {
  set groups [dict create]
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    set gate [gate_of $inst]
    if {$gate eq ""} {
      lassign [$inst getLocation] x y
      lappend keyed [list {*}[serpentine_key $x $y $band] [$inst getName] [list $unit]]
    } else {
      dict lappend groups $gate $unit
    }
  }
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band] \
      $gate [serpentine_plain $members $band]]
  }
  set ordered {}
  foreach group [in_serpentine_order $keyed] {
    lappend ordered {*}$group
  }
  puts "scan stitch: [dict size $groups] clock gates, their registers kept together"
  return $ordered
}
proc serpentine {units band} {
  if {[info exists ::env(SCAN_GATE_ORDER)] && $::env(SCAN_GATE_ORDER)} {
    return [serpentine_by_gate $units $band]
  }
  return [serpentine_plain $units $band]
}

# Consecutive pieces of about equal length
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set length 0
  set done 0
  foreach unit $units {
    lappend chain $unit
    incr length [llength $unit]
    if {[llength $chains] < $count - 1 && $done + $length >= ($total * ([llength $chains] + 1)) / $count} {
      lappend chains $chain
      incr done $length
      set chain {}
      set length 0
    }
  }
  lappend chains $chain
  return $chains
}

# Falling-edge flip-flops go last in their chain, so that no lockup latch is needed.
proc falling_last {chain} {
  set rising {}
  set falling {}
  foreach unit $chain {
    if {[string match *_sdfrtn_* [[[lindex $unit 0] getMaster] getName]]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  return [concat $rising $falling]
}

set chains [split_units [serpentine [dict get $units pclk] $band] $env(SCAN_CHAINS_PCLK)]
lappend chains [serpentine [dict get $units hclk] $band]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Scan inputs of one chain's registers joined in order from scan_in[index];
# returns the last register's output net and the registers' names
proc connect_chain {index chain} {
  set previous [port_net "scan_in\[$index\]"]
  set names {}
  foreach unit $chain {
    foreach inst $unit {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      lappend names [$inst getName]
    }
  }
  return [list $previous $names]
}
