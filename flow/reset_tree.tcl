# ============================================================================
# reset_tree.tcl : print reset synchronizer placement and buffer tree
# ============================================================================

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set synchronizer u_prst_sync
set tree_cell [[ord::get_db] findMaster $env(RESET_TREE_BUFFER)]
set fanout $env(RESET_TREE_FANOUT)
set leaf_span $env(RESET_TREE_SPAN)

proc liberty_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

proc is_buffer {inst} {
  set cell [liberty_cell $inst]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# Asynchronous set and reset pins are the ends of recovery checks
proc is_reset_pin {iterm} {
  set cell [liberty_cell [$iterm getInst]]
  if {$cell eq ""} {
    return 0
  }
  set name [[$iterm getMTerm] getName]
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "recovery" && [[$arcs to] name] eq $name} {
      return 1
    }
  }
  return 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net and of the buffers below it, with those buffers
proc loads_below {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lassign [loads_below [[output_of $inst] getNet]] more_loads more_buffers
      lappend buffers $inst {*}$more_buffers
      lappend loads {*}$more_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# Take the buffers out of a net, so that its driver drives every load
proc remove_net_buffers {net} {
  lassign [loads_below $net] loads buffers
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set outputs {}
  foreach buffer $buffers {
    lappend outputs [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Synchronizer and its output net
# ----------------------------------------------------------------------------

# The last stage is the synchronizer flip-flop whose output feeds no other
# stage. Synthesis folds the scan bypass multiplexer and its inverter out of
# the wrapper, so the output net is found by walking from that stage through
# buffers and single gates to the net with the most reset pins.
set cells {}
set stages {}
foreach inst [$block getInsts] {
  if {[string match $synchronizer.* [$inst getName]]} {
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      lappend stages $inst
    }
  }
}
if {[llength $stages] == 0} {
  error "reset tree: no flip-flop in $synchronizer"
}

set last_stage ""
foreach stage $stages {
  set feeds_stage 0
  foreach iterm [[[output_of $stage] getNet] getITerms] {
    if {[$iterm getInst] in $stages && [$iterm getInst] ne $stage} {
      set feeds_stage 1
    }
  }
  if {!$feeds_stage} {
    set last_stage $stage
  }
}

set front [list [list [[output_of $last_stage] getNet] {}]]
set reset_net ""
set reset_pins 0
set reset_path {}
for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
  set next {}
  foreach entry $front {
    lassign $entry net path
    lassign [loads_below $net] loads buffers
    set pins 0
    foreach iterm $loads {
      incr pins [is_reset_pin $iterm]
    }
    if {$pins > $reset_pins} {
      set reset_net $net
      set reset_pins $pins
      set reset_path $path
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [output_of $inst] eq ""} {
        continue
      }
      lappend next [list [[output_of $inst] getNet] [concat $path [list $inst]]]
    }
  }
  set front $next
}
if {$reset_net eq ""} {
  error "reset tree: no reset pin below $synchronizer"
}

# Nets from the last stage to the output, with the buffers that repair put on them
set removed 0
set path_net [[output_of $last_stage] getNet]
foreach inst [concat $reset_path [list ""]] {
  incr removed [remove_net_buffers $path_net]
  if {$inst ne ""} {
    set path_net [[output_of $inst] getNet]
  }
}
lappend cells {*}$reset_path

set loads {}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
puts [format "reset tree: %s drives %d loads, %d of them reset pins, after %d buffers were taken out" \
  [$reset_net getName] [llength $loads] $reset_pins $removed]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# South band below the macros, west and east columns beside them, and the
# ring street, channels and north band between and above them
set gaps [macro_gaps $block]
lassign [dict get $gaps street] block_lx - block_ux -
lassign [dict get $gaps channel0] - lower_y - -
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set regions [dict create \
  south    [list $core_lx $core_ly $core_ux $lower_y] \
  west     [list $core_lx $lower_y $block_lx $core_uy] \
  east     [list $block_ux $lower_y $core_ux $core_uy]]
dict for {name box} $gaps {
  dict set regions $name $box
}

# Distance from a point to a box, and the box's point nearest to it
proc nearest_in {box x y} {
  lassign $box lx ly ux uy
  set near_x [expr {min(max($x, $lx), $ux)}]
  set near_y [expr {min(max($y, $ly), $uy)}]
  return [list [expr {abs($x - $near_x) + abs($y - $near_y)}] $near_x $near_y]
}

set members [dict create]
foreach iterm $loads {
  lassign [location_of $iterm] x y
  set best ""
  dict for {name box} $regions {
    set distance [lindex [nearest_in $box $x $y] 0]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend members $best [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Synchronizer placement
# ----------------------------------------------------------------------------

# The synchronizer goes into the region with the most loads, at the point
# whose farthest load is nearest. The farthest Manhattan distance from a
# point follows from the extremes of x + y and x - y over the loads.
set home ""
dict for {name points} $members {
  if {$home eq "" || [llength $points] > [llength [dict get $members $home]]} {
    set home $name
  }
}

set sums {}
set differences {}
foreach iterm $loads {
  lassign [location_of $iterm] x y
  lappend sums [expr {$x + $y}]
  lappend differences [expr {$x - $y}]
}
set sum_min [tcl::mathfunc::min {*}$sums]
set sum_max [tcl::mathfunc::max {*}$sums]
set difference_min [tcl::mathfunc::min {*}$differences]
set difference_max [tcl::mathfunc::max {*}$differences]

lassign [dict get $regions $home] lx ly ux uy
set root_reach ""
for {set x [expr {$lx + 5.0}]} {$x <= $ux - 5.0} {set x [expr {$x + 5.0}]} {
  for {set y [expr {$ly + 5.0}]} {$y <= $uy - 5.0} {set y [expr {$y + 5.0}]} {
    set reach [expr {max($sum_max - $x - $y, $x + $y - $sum_min, $difference_max - $x + $y, $x - $y - $difference_min)}]
    if {$root_reach eq "" || $reach < $root_reach} {
      set root_reach $reach
      set root_x $x
      set root_y $y
    }
  }
}

proc place_at {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu) - $box / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

foreach inst $cells {
  place_at $inst $root_x $root_y
}
puts [format "reset tree: %s placed in the %s region at (%.1f, %.1f) um, %.0f um from its farthest load" \
  $synchronizer $home $root_x $root_y $root_reach]

# ----------------------------------------------------------------------------
# Buffer tree
# ----------------------------------------------------------------------------

# Groups of at most $fanout points spanning at most $span um (half
# perimeter), by halving the longer side at the median
proc groups_of {points fanout span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $fanout && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [groups_of [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [groups_of [lrange $sorted $half end] $fanout $span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A buffer at (x, y) that takes over the given loads from their net and is
# driven from it, returned as a point at its input
set buffer_count 0
proc add_buffer {points x y name} {
  global block tree_cell buffer_count
  set parent [[lindex $points 0 2] getNet]
  set buffer [odb::dbInst_create $block $tree_cell reset_tree_$name]
  set net [odb::dbNet_create $block reset_tree_net_$name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "reset tree: reset_tree_$name already stands"
  }
  $net setSigType SIGNAL
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $parent
      set input $iterm
    } else {
      $iterm connect $net
    }
  }
  place_at $buffer $x $y
  incr buffer_count
  return [list $x $y $input]
}

# Point at a distance along the path from the synchronizer to (x, y), which
# runs first along the long side of the synchronizer's region, so that it
# stays out of the macros
proc along_path {distance x y} {
  global root_x root_y home_tall
  if {$home_tall} {
    set corner [list $root_x $y]
  } else {
    set corner [list $x $root_y]
  }
  set first [expr {abs([lindex $corner 0] - $root_x) + abs([lindex $corner 1] - $root_y)}]
  if {$distance <= $first} {
    set from [list $root_x $root_y]
    set to $corner
    set part $distance
  } else {
    set from $corner
    set to [list $x $y]
    set part [expr {$distance - $first}]
  }
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {max(abs($to_x - $from_x) + abs($to_y - $from_y), 1e-6)}]
  return [list [expr {$from_x + ($to_x - $from_x) * $part / $length}] \
               [expr {$from_y + ($to_y - $from_y) * $part / $length}]]
}

# Each region gets levels of buffers until one drives the rest. Above the
# leaves a buffer drives half the fanout within twice the leaf span, because
# longer wires break the slew limit under the estimate's met1 and met2
# resistance. Only a level that would merge nothing may span more.
#
# A region other than the synchronizer's is entered through a buffer at its
# point nearest the synchronizer. A trunk of repeaters leads there from a
# first repeater beside the synchronizer. Repeaters 600 um apart broke the
# slew limit on the routed trunks (run R10), so they stand RESET_TREE_TRUNK
# apart.
lassign [dict get $regions $home] lx ly ux uy
set home_tall [expr {$uy - $ly > $ux - $lx}]
set trunk_step $env(RESET_TREE_TRUNK)
set tops {}
set depths [dict create]
dict for {region points} $members {
  set level 0
  set span $leaf_span
  set level_fanout $fanout
  while {1} {
    set groups [groups_of $points $level_fanout $span]
    if {[llength $groups] == [llength $points] && $level > 0} {
      set span [expr {2 * $span}]
      continue
    }
    set next {}
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      lappend next [add_buffer $group $x $y ${region}_${level}_$index]
      incr index
    }
    set points $next
    incr level
    if {[llength $points] == 1} {
      break
    }
    set span [expr {min(2 * $span, $trunk_step)}]
    set level_fanout [expr {max(2, $fanout / 2)}]
  }

  if {$region ne $home} {
    lassign [lindex $points 0] top_x top_y
    lassign [nearest_in [dict get $regions $region] $root_x $root_y] - door_x door_y
    if {abs($top_x - $door_x) + abs($top_y - $door_y) > $leaf_span} {
      set points [list [add_buffer $points $door_x $door_y ${region}_door]]
      incr level
    }
    set length [expr {abs($door_x - $root_x) + abs($door_y - $root_y)}]
    set steps [expr {int(ceil($length / $trunk_step))}]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
      lassign [along_path [expr {$step * $trunk_step}] $door_x $door_y] x y
      set points [list [add_buffer $points $x $y ${region}_trunk_$step]]
      incr level
    }
  }
  lappend tops {*}$points
  dict set depths $region $level
  puts [format "reset tree: %-8s %4d loads, %d buffers deep" $region [llength [dict get $members $region]] $level]
}
add_buffer $tops $root_x $root_y root

# Repairs leave the tree as built, and the power pins of the new buffers
# join the grid's nets.
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[output_of $inst] getNet] setDoNotTouch 1
  }
}
$reset_net setDoNotTouch 1
global_connect

puts "reset tree: $buffer_count buffers of [$tree_cell getName], depth [expr {[tcl::mathfunc::max {*}[dict values $depths]] + 1}]"
