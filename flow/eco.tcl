# ============================================================================
# eco.tcl : repair of the last violations on the routed design
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_scenes 8_route

# The ECO repairs and counts slew against a design limit 10% under the
# constraints', as a margin for the routed nets that it leaves. Sign-off read
# 0.80 ns against 0.75 on a net that the flow passed (run S6), though that net
# turned out to be constant, which the placement stage's own tie cells mend.
proc tighten_slew {} {
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  set_mode [lindex $::modes 0]
}
tighten_slew
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Tie cells keep a site free on each side, since some neighbours break npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Name of an instance pin for the timer's commands, with the brackets of bus
# and generate names escaped
proc timing_pin_name {iterm} {
  return [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$env(ECO_SPEF_SLOW) ne "" && $env(ECO_SPEF_FAST) ne ""} {
  foreach mode $modes {
    read_spef -corner ${mode}_slow $env(ECO_SPEF_SLOW)
    read_spef -corner ${mode}_fast $env(ECO_SPEF_FAST)
  }
} else {
  extract_corners $out_dir/9_eco_before
}
report_scenes 9_eco_before

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Failing setup and hold ends, then slew, capacitance and fanout limits with
# the scan holds lifted
proc violations {} {
  set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  lift_scan_holds
  lappend counts \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
  read_mode_constraints
  tighten_slew
  puts [format "eco: %d setup ends, %d hold ends, %d slew, %d capacitance, %d fanout violations" {*}$counts]
  return [tcl::mathop::+ {*}$counts]
}

# ----------------------------------------------------------------------------
# Abutments that break npc.2
# ----------------------------------------------------------------------------

# The kit's and2_0 leaves a nitride poly cut shape so near its edge that an
# abutting o21ai_0 or a21boi breaks npc.2 (seven markers in the first
# sign-off run, three more beside a21boi cells in the second). Each and2_0
# that abuts a logic cell is freed and legalized again with a site of padding
# on each side.
proc npc_abutments {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {__(fill|decap|tap)} $master]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $master $inst]
  }
  set movers {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] - left_end left_master left_inst
      lassign [lindex $cells $index] right_start - right_master right_inst
      if {$left_end != $right_start} {
        continue
      }
      if {[string match *__and2_0 $left_master]} {
        lappend movers $left_inst
      }
      if {[string match *__and2_0 $right_master]} {
        lappend movers $right_inst
      }
    }
  }
  return [lsort -unique $movers]
}

set npc_movers [npc_abutments $block]
puts "eco: [llength $npc_movers] and2_0 cells abut a logic cell"

# ----------------------------------------------------------------------------
# Jumpers on macro input nets
# ----------------------------------------------------------------------------

# The SRAM inputs are on met4 and have no diffusion. Sign-off's antenna check
# credits a driver's diffusion to such a pin only along wires below met4. A
# route that leaves the pin on met3 and climbs to a met4 jumper on the way to
# its driver therefore counts the jumper with no diode (net9453 in run S8,
# ratio 1,850 against 400), though the router's own check finds it protected.
# Such pins get a buffer beside them, and their nets are routed again. The
# test below is stricter than sign-off's, since it takes every jumper above a
# pin whose lower wiring reaches no driver: it named 16 pins of run R5, where
# sign-off found the one. A gate on the lower wiring is no diode: in a trial
# of release 1.3, u_err1.u_macro/addr0[1] shared its lower wiring with a scan
# input, climbed to 195 um of met4 towards its driver, and sign-off read a
# ratio of 8,175 against 400.

# Wire shapes of a net as {level_low level_high xl yl xh yh}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
    } else {
      set low [[$shape getTechLayer] getRoutingLevel]
      set high $low
    }
    lappend shapes [list $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc boxes_touch {a b} {
  lassign $a - - ax0 ay0 ax1 ay1
  lassign $b - - bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Two shapes join when they share a layer: wires of one level, or a via and a
# wire on its top or bottom layer.
proc shapes_join {a b} {
  lassign $a alow ahigh
  lassign $b blow bhigh
  set a_via [expr {$alow != $ahigh}]
  set b_via [expr {$blow != $bhigh}]
  if {$a_via && $b_via} {
    return 0
  }
  if {!$a_via && !$b_via && $alow != $blow} {
    return 0
  }
  if {$a_via && $blow != $alow && $blow != $ahigh} {
    return 0
  }
  if {$b_via && $alow != $blow && $alow != $bhigh} {
    return 0
  }
  return [boxes_touch $a $b]
}

# Length in um of pin-layer wire reached from a macro pin only through a
# lower layer, where the pin's lower wiring reaches none of the drivers' pin
# boxes. A net without a cell driver counts any cell pin on the lowest layer.
proc jumper_length {wire pin_box drivers dbu} {
  set shapes [wire_shapes $wire]
  set pin [list 0 0 [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
  set level 0
  foreach shape $shapes {
    if {[boxes_touch $shape $pin] && [lindex $shape 1] > $level} {
      set level [lindex $shape 1]
    }
  }
  set bottom 1000
  foreach shape $shapes {
    set bottom [expr {min($bottom, [lindex $shape 0])}]
  }

  # The pin's own island on its layer
  set island {}
  foreach index [lsearch -all -index 0 $shapes $level] {
    set shape [lindex $shapes $index]
    if {[lindex $shape 1] == $level && [boxes_touch $shape $pin]} {
      lappend island $index
    }
  }
  for {set grown 1} {$grown} {} {
    set grown 0
    foreach index [lsearch -all -index 0 $shapes $level] {
      if {$index in $island || [lindex $shapes $index 1] != $level} {
        continue
      }
      foreach member $island {
        if {[shapes_join [lindex $shapes $index] [lindex $shapes $member]]} {
          lappend island $index
          set grown 1
          break
        }
      }
    }
  }

  # Wiring below the pin's layer, from the vias under the island
  set lower {}
  set jumpers {}
  foreach index [lsearch -all -index 1 $shapes $level] {
    if {[lindex $shapes $index 0] < $level} {
      foreach member $island {
        if {[shapes_join [lindex $shapes $index] [lindex $shapes $member]]} {
          lappend lower $index
          break
        }
      }
    }
  }
  for {set grown 1} {$grown} {} {
    set grown 0
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {$index in $lower || $index in $island || $index in $jumpers} {
        continue
      }
      set shape [lindex $shapes $index]
      foreach member $lower {
        if {![shapes_join $shape [lindex $shapes $member]]} {
          continue
        }
        if {[lindex $shape 1] < $level} {
          lappend lower $index
          set grown 1
        } elseif {[lindex $shape 0] < $level} {
          lappend jumpers $index
        }
        break
      }
    }
  }
  foreach index $lower {
    set shape [lindex $shapes $index]
    if {[llength $drivers] == 0 && [lindex $shape 0] == $bottom} {
      return 0.0
    }
    foreach driver $drivers {
      if {[boxes_touch $shape $driver]} {
        return 0.0
      }
    }
  }

  # Pin-layer wires above those jumper vias
  set reached {}
  for {set grown 1} {$grown} {} {
    set grown 0
    foreach index [lsearch -all -index 0 $shapes $level] {
      set shape [lindex $shapes $index]
      if {[lindex $shape 1] != $level || $index in $island || $index in $reached} {
        continue
      }
      foreach member [concat $jumpers $reached] {
        if {[shapes_join $shape [lindex $shapes $member]]} {
          lappend reached $index
          set grown 1
          break
        }
      }
    }
  }
  set length 0
  foreach index $reached {
    lassign [lindex $shapes $index] - - x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
  }
  return [expr {double($length) / $dbu}]
}

# A tied macro pin keeps its tie cell as its driver, which the macro tie
# check asks for, so is_tied nets are left out below. The tie cell's outputs
# have no diffusion in the cell library, so a jumper on its net hides no
# diode from sign-off's antenna check, which judges such a net as it is
# routed. A buffer there would break the tie: in the north revision of run
# S25, two ``addr1`` pins on u_ring0's north face, whose tie cells stand 87 um
# east since no row lies above that face, got buffers from a tie net with an
# 11 um jumper.

# Macro input pins whose nets carry a jumper over the limit, tied pins aside
proc macro_jumpers {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getWire] eq "NULL" || [is_tied $net]} {
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set box [$other getBBox]
          lappend drivers [list 0 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set length [jumper_length [$net getWire] [$iterm getBBox] $drivers $dbu]
      if {$length > $::env(MACRO_JUMPER_LIMIT)} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        puts [format "eco: %s has a %.1f um jumper on its pin layer" $name $length]
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set jumper_pins [macro_jumpers $block]
puts "eco: [llength $jumper_pins] macro pins with a jumper"

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------

# The design-rule repair passes clock nets by. A tree net that routing
# stretched therefore keeps its slew: the north revision's
# clknet_5_4__f__000752_ ran 2,972 um of wire from a buffer between two ring
# SRAMs to four loads, two south of the error store and two in the ring
# street, at 0.745 ns in the flow's extraction (over the ECO's design limit,
# so that its last round ended with 5 violations) and 0.846 ns in sign-off's
# against 0.75 (run S18). The loads of such a net are parted in two groups by
# place, and the group farther from the driver gets a clock buffer of the
# driver's master, or the tree's largest buffer where a clock gate drives the
# net (north revision of run F2). It stands halfway from the driver to the group's centre
# along a path that leaves the driver upright, since the tree's buffers
# stand in the channels between the SRAM columns, or across where that
# half-way point lies in a macro. A net whose loads stand together gets the
# buffer before them all.

# Clock nets with a load pin over the limit
proc clock_slew_nets {block limit} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [timing_pin_name $iterm]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: no timing pin for $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend over [$net getName]
        puts [format "eco: clock pin %s at %.3f ns slew" $name $slew]
      }
    }
  }
  return [lsort -unique $over]
}

# True where a point in database units lies inside a macro's box
proc in_macro {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Loads of a net parted in two groups by place: a few rounds of 2-means from
# the loads nearest to and farthest from the driver. Returns the far group.
proc far_loads {dx dy loads} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set points [lsort -real -index 3 $points]
  set near [lrange [lindex $points 0] 1 2]
  set far [lrange [lindex $points end] 1 2]
  set group {}
  for {set round 0} {$round < 10} {incr round} {
    set near_sum {0 0 0}
    set far_sum {0 0 0}
    set group {}
    foreach point $points {
      lassign $point iterm x y
      set to_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      set to_far [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
      if {$to_far < $to_near} {
        lappend group $iterm
        set far_sum [list [expr {[lindex $far_sum 0] + $x}] [expr {[lindex $far_sum 1] + $y}] [expr {[lindex $far_sum 2] + 1}]]
      } else {
        set near_sum [list [expr {[lindex $near_sum 0] + $x}] [expr {[lindex $near_sum 1] + $y}] [expr {[lindex $near_sum 2] + 1}]]
      }
    }
    if {[lindex $far_sum 2] == 0 || [lindex $near_sum 2] == 0} {
      return $loads
    }
    set near [list [expr {double([lindex $near_sum 0]) / [lindex $near_sum 2]}] [expr {double([lindex $near_sum 1]) / [lindex $near_sum 2]}]]
    set far [list [expr {double([lindex $far_sum 0]) / [lindex $far_sum 2]}] [expr {double([lindex $far_sum 1]) / [lindex $far_sum 2]}]]
  }
  return $group
}

# One clock buffer for each net over the limit
proc split_clock_nets {block nets} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set index 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: clock net $net_name has no driver"
    }
    lassign [$driver getAvgXY] - dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set group [far_loads $dx $dy $loads]
    set cx 0
    set cy 0
    set names {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      set cx [expr {$cx + double($x) / [llength $group]}]
      set cy [expr {$cy + double($y) / [llength $group]}]
      lappend names [timing_pin_name $iterm]
    }
    # Half of the Manhattan way, upright first, else across first
    set half [expr {(abs($cx - $dx) + abs($cy - $dy)) / 2}]
    set vertical [expr {min($half, abs($cy - $dy))}]
    set x [expr {$dx + ($cx > $dx ? 1 : -1) * ($half - $vertical)}]
    set y [expr {$dy + ($cy > $dy ? 1 : -1) * $vertical}]
    if {[in_macro $block $x $y]} {
      set across [expr {min($half, abs($cx - $dx))}]
      set x [expr {$dx + ($cx > $dx ? 1 : -1) * $across}]
      set y [expr {$dy + ($cy > $dy ? 1 : -1) * ($half - $across)}]
    }
    # A clock gate is first given its largest size, because a buffer after
    # it lands where the rows have room: in the base's west column the
    # buffers that split a staging gate's net were legalized up to 125 um
    # from their places, and the gate's slew rose to 1.02 ns in three rounds
    # (run R16). A gate already at its largest gets the tree's largest buffer.
    set master [[$driver getInst] getMaster]
    if {![string match *buf_* [$master getName]]} {
      regsub {_[0-9]+$} [$master getName] {_4} largest
      if {$largest ne [$master getName] && [[ord::get_db] findMaster $largest] ne "NULL"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $largest]
        puts "eco: clock net $net_name kept whole, its gate [[$driver getInst] getName] sized to $largest"
        continue
      }
      set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
    }
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $names] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_clock_buffer_${::eco_round}_$index -net_name eco_clock_net_${::eco_round}_$index
    puts [format "eco: clock net %s split, %d of %d loads to a %s at (%.1f, %.1f)" \
      $net_name [llength $group] [llength $loads] [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr index
  }
}

# Signal nets over the slew limit whose routed wire runs more than four
# times the span of their pins. The repair sizes and buffers a net by the
# span, so it passes such a detour by: in the north revision a net between
# two repair buffers 128 um apart in channel 1 was routed 2,537 um round
# u_err1 and kept 0.76 ns of slew through five rounds (run N19).
proc detoured_nets {block limit} {
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length [[$net getWire] getLength]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length < 4 * max($span, 50000)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set slew [get_property [get_pins [timing_pin_name $iterm]] slew_max]
      if {$slew > $limit} {
        lappend over [$net getName]
        puts [format "eco: %s routed %.0f um for a span of %.0f um, %.3f ns slew at %s" \
          [$net getName] [expr {$length / 1000.0}] [expr {$span / 1000.0}] $slew [timing_pin_name $iterm]]
        break
      }
    }
  }
  return $over
}

# Each detoured net gets a buffer of its driver's master at the corner of
# its route farthest from its pins, so that each half carries about half of
# the wire. The corner's rows may be full, and legalization then moves it.
proc split_detours {block nets} {
  set index 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set names {}
    set cx 0.0
    set cy 0.0
    set count 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      incr count
      if {[$iterm getIoType] eq "INPUT"} {
        lappend names [timing_pin_name $iterm]
      }
    }
    set cx [expr {$cx / $count}]
    set cy [expr {$cy / $count}]
    set box [[$net getWire] getBBox]
    set best -1
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $best && ![in_macro $block $x $y]} {
          set best $distance
          lassign [list $x $y] bx by
        }
      }
    }
    if {$driver eq "NULL" || $best < 0} {
      puts "eco: $net_name left as it is, no driver or no corner outside a macro"
      continue
    }
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set master [[$driver getInst] getMaster]
    insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $names] \
      -location [list [expr {$bx / $dbu}] [expr {$by / $dbu}]] \
      -buffer_name eco_detour_buffer_${::eco_round}_$index -net_name eco_detour_net_${::eco_round}_$index
    puts [format "eco: %s split by a %s at (%.1f, %.1f)" $net_name [$master getName] [expr {$bx / $dbu}] [expr {$by / $dbu}]]
    incr index
  }
}

# A first round runs even with nothing over a limit, for the slew margin.
violations

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A round repairs, legalizes the new and changed cells and routes their nets
# again, then extracts and counts again. A long net whose first repair left a
# weak buffer on it (the north revision's first run kept one slew violation
# at an SRAM data pin after one round) gets further rounds, up to ECO_ROUNDS.
set stalled 0
for {set eco_round 1} {1} {incr eco_round} {
  puts "eco: round $eco_round"

  # Each cell's master and place before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental

  # Buffers beside the macro pins with a jumper, ahead of the repairs
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach iterm $jumper_pins {
    set box [$iterm getBBox]
    set name [timing_pin_name $iterm]
    insert_buffer -buffer_cell $env(MACRO_PIN_BUFFER) -load_pins [get_pins $name] \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
      -buffer_name macro_pin_buffer -net_name macro_pin_net
  }

  # Clock nets over the limit, which the repair below passes by
  split_clock_nets $block [clock_slew_nets $block $env(ECO_SLEW_LIMIT)]

  # Detours, once a round has changed nothing
  if {$stalled} {
    split_detours $block [detoured_nets $block $env(ECO_SLEW_LIMIT)]
  }

  # Repair takes no and2_0, whose abutment would need the padding again.
  set_dont_use sky130_fd_sc_hd__and2_0
  repair_design_rules
  tighten_slew
  repair_timing_in_place -setup_margin $env(ECO_SETUP_MARGIN) -hold_margin $env(ECO_HOLD_MARGIN) {*}[hold_options]

  if {[llength $npc_movers]} {
    set_placement_padding -instances $npc_movers -left 1 -right 1
  }

  # Cells that the repair left alone, and that abut no cell as an and2_0 does,
  # are locked, so that legalizing moves only new, resized and padded cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $npc_movers $inst] >= 0} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell can land against an and2_0 that was locked. That and2_0 is then
  # padded and placed again, at most twice more.
  for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    set npc_left [npc_abutments $block]
    if {[llength $npc_left] == 0} {
      break
    }
    puts "eco: [llength $npc_left] and2_0 cells abut a cell after legalizing, padded and placed again"
    set_placement_padding -instances $npc_left -left 1 -right 1
    foreach inst $npc_left {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  if {[llength $npc_left]} {
    error "eco: [llength $npc_left] and2_0 cells still abut a logic cell"
  }

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new or changed, [dict size $touched] nets routed again"
  set stalled [expr {$changed == 0}]

  global_route -end_incremental

  # Rerouted long nets can break the antenna rules again.
  repair_antennas $env(DIODE_CELL) -ratio_margin $env(ANTENNA_MARGIN)
  route_signals $out_dir/reports/9_eco_drc.rpt
  report_wiring 9_eco

  save_stage 9_eco

  extract_corners $out_dir/9_eco
  set jumper_pins [macro_jumpers $block]
  set left [expr {[violations] + [llength $jumper_pins]}]
  if {$left == 0 || $eco_round >= $env(ECO_ROUNDS)} {
    break
  }
  set npc_movers [npc_abutments $block]
}
puts "eco: $eco_round rounds, $left violations left"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_mode_constraints
report_stage 9_eco
report_macro_clocks 9_eco
check_constraints $out_dir/reports/9_eco_check_setup.txt unread_inputs
