# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $env(CHECK_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name pass detail} {
  if {$pass} {
    puts "check $name: pass, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr ::failures
  }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set strip_y [strip_line $block]

set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# Standard cells with taps, clock tree and repair cells, without fill and
# decap, over the core less the macros
set srams {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]

# The north revision's outline is the base's less the strip, whose height
# follows from the share of the base's free area, so the base's aspect is
# recovered and held to the target.
set aspect [expr {$core_width / $core_height}]
set strip  0.0
if {[info exists env(NORTH_CUT_SHARE)]} {
  set share [env_number NORTH_CUT_SHARE]
  set strip [expr {$share * $free_area / ($core_width * (1.0 - $share))}]
}
set base_aspect [expr {$core_width / ($core_height + $strip)}]
verdict outline [expr {abs($base_aspect - $env(CORE_ASPECT)) <= 0.02 && $core_width > $core_height}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f, %.3f with a strip of %.2f um, long side south" \
    $die_ux $die_uy $core_width $core_height $aspect $base_aspect $strip]
set utilization [expr {$cell_area / $free_area}]
set target [expr {double($env(CORE_UTILIZATION))}]
puts [format "utilization %.2f%% (cells %.0f um2 over core less macros %.0f um2), target %.0f%% when routed" \
  [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $target}]]

# The band of one point either side holds on the finished layout. Legal
# placement reads some points lower, before the clock tree and repair, so an
# earlier stage, named by its database, is held to the upper bound only.
set stage [file rootname [file tail $env(CHECK_DB)]]
set floor   [expr {$target - 0.01}]
set ceiling [expr {$target + 0.01}]
if {$stage eq "10_finish"} {
  verdict utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] \
    [format "%.2f%% finished, within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $floor}] [expr {100 * $ceiling}]]
} elseif {[regexp {^[1-9]_[a-z_]+$} $stage]} {
  verdict utilization [expr {$utilization <= $ceiling}] \
    [format "%.2f%% at %s, at most %.0f%% (%.0f%% to %.0f%% once finished)" \
      [expr {100 * $utilization}] $stage [expr {100 * $ceiling}] [expr {100 * $floor}] [expr {100 * $ceiling}]]
} else {
  verdict utilization 0 "no flow stage in the database name $env(CHECK_DB)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Rows from north to south, columns from west to east; the middle column is
# mirrored about the vertical axis.
set expected {
  u_ring0 R0 0 0  u_ring1 MY 0 1  u_ring2 R0 0 2
  u_ring3 MX 1 0  u_ring4 R180 1 1  u_ring5 MX 1 2
  u_map R0 2 0    u_err0 MY 2 1   u_err1 R0 2 2
}
set boxes [dict create]
foreach {name orient row column} $expected {
  set found {}
  foreach inst $srams {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict macro/$name 0 "[llength $found] SRAM instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set boxes $row $column [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  verdict macro/$name [expr {[$inst getOrient] eq $orient && $legal}] \
    "[$inst getOrient] (wants $orient), [$inst getPlacementStatus], at [um [$box xMin]] [um [$box yMin]]"
}
verdict macro_count [expr {[llength $srams] == 9}] "[llength $srams] SRAMs"

if {[dict size $boxes] == 3} {
  set clearance [expr {double($env(MACRO_CLEARANCE))}]
  set lx 1e9; set ly 1e9; set ux -1e9; set uy -1e9
  dict for {row columns} $boxes {
    dict for {column box} $columns {
      lassign $box x1 y1 x2 y2
      set lx [expr {min($lx, $x1)}]; set ly [expr {min($ly, $y1)}]
      set ux [expr {max($ux, $x2)}]; set uy [expr {max($uy, $y2)}]
    }
  }
  set margins [list [expr {$lx - $core_lx}] [expr {$ly - $core_ly}] [expr {$core_ux - $ux}] [expr {$strip_y - $uy}]]
  verdict clearance [expr {[tcl::mathfunc::min {*}$margins] >= $clearance}] \
    [format "west %.2f, south %.2f, east %.2f, strip line %.2f um, at least %.0f" {*}$margins $clearance]
  verdict east_side [expr {[lindex $margins 2] < [lindex $margins 0]}] \
    [format "block %.2f um from the east edge, %.2f um from the west edge" [lindex $margins 2] [lindex $margins 0]]

  # Street, slot and channels
  set street [expr {[lindex [dict get $boxes 0 0] 1] - [lindex [dict get $boxes 1 0] 3]}]
  set slot   [expr {[lindex [dict get $boxes 1 0] 1] - [lindex [dict get $boxes 2 0] 3]}]
  verdict ring_street [expr {$street >= $env(RING_STREET) - 0.01}] [format "%.2f um, at least %.0f" $street $env(RING_STREET)]
  verdict slot [expr {$slot >= $env(MACRO_SLOT) - 0.01 && $slot < $env(MACRO_SLOT) + $env(MACRO_TOP_STEP)}] \
    [format "%.2f um, about %.0f" $slot $env(MACRO_SLOT)]
  set channels {}
  foreach row {0 1 2} {
    foreach column {0 1} {
      lappend channels [expr {[lindex [dict get $boxes $row [expr {$column + 1}]] 0] - [lindex [dict get $boxes $row $column] 2]}]
    }
  }
  verdict channels [expr {[tcl::mathfunc::min {*}$channels] >= $env(MACRO_CHANNEL) - 0.01}] \
    [format "narrowest %.2f um, at least %.0f" [tcl::mathfunc::min {*}$channels] $env(MACRO_CHANNEL)]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage over the slot under each column, and no cell in it or on a macro
set slot_blocked 0
if {[dict size $boxes] == 3} {
  foreach column {0 1 2} {
    lassign [dict get $boxes 2 $column] x1 - x2 y1
    set y2 [lindex [dict get $boxes 1 $column] 1]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [um [$box xMin]] <= $x1 + 0.01 && [um [$box xMax]] >= $x2 - 0.01
          && [um [$box yMin]] <= $y1 + 0.01 && [um [$box yMax]] >= $y2 - 0.01} {
        incr slot_blocked
        break
      }
    }
  }
}
verdict slot_blockage [expr {$slot_blocked == 3}] "$slot_blocked of 3 slots under a hard placement blockage"

set halo [expr {round($env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set keep [$blockage getBBox]
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells on a macro, its halo or a hard blockage [lrange $intruders 0 2]"

# Every row wide enough for taps, with a tap in it or in a row that shares a well
set taps [dict create]
foreach inst $cells {
  if {[string match *tap* [[$inst getMaster] getName]]} {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set bare {}
set row_min [expr {round($env(ROW_MIN_WIDTH) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {![dict exists $taps $y]} continue
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {[$box getDX] < $row_min || !$tapped} {
    lappend bare [$row getName]
  }
}
verdict rows [expr {[llength $bare] == 0}] "[llength [$block getRows]] rows, [llength $bare] narrower than $env(ROW_MIN_WIDTH) um or without a tap [lrange $bare 0 2]"

# ----------------------------------------------------------------------------
# Region densities
# ----------------------------------------------------------------------------

if {[dict size $boxes] == 3} {
  set block_lx [lindex [dict get $boxes 0 0] 0]
  set block_ux [lindex [dict get $boxes 0 2] 2]
  set block_ly [lindex [dict get $boxes 2 0] 1]
  set block_uy [lindex [dict get $boxes 0 0] 3]
  set street_ly [lindex [dict get $boxes 1 0] 3]
  set street_uy [lindex [dict get $boxes 0 0] 1]
  set regions [list \
    south_band   [list $core_lx $core_ly $core_ux $block_ly] \
    west_column  [list $core_lx $block_ly $block_lx $block_uy] \
    ring_street  [list $block_lx $street_ly $block_ux $street_uy] \
    channel_west [list [lindex [dict get $boxes 0 0] 2] $block_ly [lindex [dict get $boxes 0 1] 0] $block_uy] \
    channel_east [list [lindex [dict get $boxes 0 1] 2] $block_ly [lindex [dict get $boxes 0 2] 0] $block_uy] \
    east_edge    [list $block_ux $block_ly $core_ux $block_uy] \
    north_band   [list $core_lx $block_uy $core_ux $core_uy]]
  set dense {}
  set densities [dict create]
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set row_area 0.0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set overlap [expr {max(0.0, min([um [$rbox xMax]], $x2) - max([um [$rbox xMin]], $x1))}]
      set cy [um [expr {([$rbox yMin] + [$rbox yMax]) / 2}]]
      if {$cy >= $y1 && $cy < $y2} {
        set row_area [expr {$row_area + $overlap * [um [$rbox getDY]]}]
      }
    }
    set area 0.0
    foreach inst $cells {
      set ibox [$inst getBBox]
      set cx [um [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
      set cy [um [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
      if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
        set area [expr {$area + [um [$ibox getDX]] * [um [$ibox getDY]]}]
      }
    }
    set density [expr {$row_area > 0 ? $area / $row_area : 0.0}]
    dict set densities $name [expr {100 * $density}]
    puts [format "region %-13s %6.2f%% (%.0f um2 of cells on %.0f um2 of rows)" $name [expr {100 * $density}] $area $row_area]
    if {$density > $env(REGION_DENSITY_MAX)} {
      lappend dense $name
    }
  }
  verdict region_density [expr {[llength $dense] == 0}] "at most [expr {100 * $env(REGION_DENSITY_MAX)}]% in each region, over: $dense"

  # Street and channels within the caps of global placement, so that their
  # tracks stay free for the ring's buses
  set street_density [dict get $densities ring_street]
  set channel_density [expr {max([dict get $densities channel_west], [dict get $densities channel_east])}]
  verdict street_density [expr {$street_density <= $env(STREET_DENSITY)}] \
    [format "%.2f%%, at most %.0f%%" $street_density $env(STREET_DENSITY)]
  verdict channel_density [expr {$channel_density <= $env(CHANNEL_DENSITY)}] \
    [format "%.2f%% in the denser channel, at most %.0f%%" $channel_density $env(CHANNEL_DENSITY)]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  return inside
}

proc base_name {name} {
  regexp {^(.*?)(\[[0-9]+\])?$} $name -> base
  return $base
}

set sides [dict create]
foreach port {ct_data ct_valid ct_ready fire_data fire_die fire_addr fire_sol fire_valid fire_ready} {
  dict set sides $port south
}
foreach port {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata irq} {
  dict set sides $port west
}
foreach port {pclk hclk prst_n hresetn line_start scan_en scan_mode scan_in scan_out} {
  dict set sides $port east
}

set wrong {}
set south {}
set supply_pins 0
set supply_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        set edge [edge_of $box]
        if {[[$box getTechLayer] getName] ne "met5" || $edge ni {west east} || [um [$box yMax]] > $strip_y} {
          lappend supply_wrong "$name [[$box getTechLayer] getName] $edge [um [$box yMin]]"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box]
  set want unknown
  if {[dict exists $sides [base_name $name]]} {
    set want [dict get $sides [base_name $name]]
  }
  if {$edge ne $want || $layer ni {met2 met3} || [um [$box yMax]] > $strip_y} {
    lappend wrong "$name on $edge $layer at y [um [$box yMin]] (wants $want below the strip line)"
  }
  if {$edge eq "south"} {
    lappend south [list [$box xMin] $name [um [$box xMax]]]
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [lrange $wrong 0 2]"
verdict supply_pins [expr {$supply_pins > 0 && [llength $supply_wrong] == 0}] \
  [format "%d met5 strap ends on the west and east edges below y %.2f, %d elsewhere %s" $supply_pins $strip_y [llength $supply_wrong] [lrange $supply_wrong 0 1]]

# South order from the west corner, within the western share of the edge
set order {}
foreach port {ct_data ct_valid ct_ready fire_data fire_die fire_addr fire_sol fire_valid fire_ready} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[base_name [$bterm getName]] eq $port} {
      lappend bits [$bterm getName]
    }
  }
  set order [concat $order [lsort -dictionary $bits]]
}
set placed_order {}
set east_most 0.0
foreach item [lsort -integer -index 0 $south] {
  lappend placed_order [lindex $item 1]
  set east_most [expr {max($east_most, [lindex $item 2])}]
}
set share [expr {$env(SOUTH_PIN_SHARE) * $die_ux}]
verdict south_order [expr {$placed_order eq $order && $east_most <= $share}] \
  [format "%d pins in order %s, east end %.2f um of %.2f allowed" [llength $placed_order] \
    [expr {$placed_order eq $order ? "as specified" : "NOT as specified"}] $east_most $share]

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------

set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set layer_names "[[$tech findRoutingLayer $min_layer] getName]-[[$tech findRoutingLayer $max_layer] getName]"
verdict routing_layers [expr {$layer_names eq $env(SIGNAL_LAYERS)}] "signal layers $layer_names, wants $env(SIGNAL_LAYERS)"

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend open_pins "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
verdict supplies [expr {[llength $open_pins] == 0}] "[llength $open_pins] supply pins off their net [lrange $open_pins 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set domain [dict create]
# Repair may put buffers on chain nets, so a chain link is followed through
# buffers, hold delay cells and inverter pairs to the next scan data pin.
proc buffered_nets {net} {
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc scan_data_loads {net} {
  set loads {}
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Spare flip-flops have every input tied low and stay off the chains. A
# spare that a metal change has put to use is clocked, and counts as a
# scan flip-flop of its domain.
set scan_flops 0
set spare_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [is_tied [[$inst findITerm CLK] getNet]]} {
    lappend spare_flops $inst
    continue
  }
  dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  incr scan_flops
}

set stitched 0
foreach inst [dict keys $domain] {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "scan: $scan_flops scan flip-flops and [llength $spare_flops] spare flip-flops, chains not stitched yet"
  verdict scan_swap [expr {$scan_flops > 0}] "$scan_flops scan flip-flops"
} else {
  set lengths {}
  set problems {}
  set visited 0
  set spares_on 0
  for {set index 0} {$index < 8} {incr index} {
    set want [expr {$index < $env(SCAN_CHAINS_PCLK) ? "pclk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next ""
      foreach iterm [scan_data_loads $net] {
        if {$next ne ""} {
          lappend problems "chain $index forks at [$net getName]"
        }
        set next [$iterm getInst]
      }
      if {$next eq ""} {
        break
      }
      if {[lsearch -exact $spare_flops $next] >= 0} {
        lappend problems "chain $index holds the spare [$next getName]"
        incr spares_on
      } elseif {[dict get $domain $next] ne $want} {
        lappend problems "chain $index holds [$next getName] of [dict get $domain $next]"
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$last eq "" || [lsearch -exact [buffered_nets [[$last findITerm Q] getNet]] [$out getNet]] < 0} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    } else {
      # A synchronizer's first stage feeds its second stage only.
      set q_net [[$last findITerm Q] getNet]
      set loads {}
      foreach iterm [$q_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [dict exists $domain [lindex $loads 0]]
          && [crosses_in [[$last findITerm D] getNet] [dict get $domain $last] $domain]} {
        lappend problems "chain $index ends on the synchronizer stage [$last getName]"
      }
    }
    lappend lengths $length
    incr visited $length
  }
  set print_lengths [lrange $lengths 0 [expr {$env(SCAN_CHAINS_PCLK) - 1}]]
  set spread [expr {double([tcl::mathfunc::max {*}$print_lengths]) / max(1, [tcl::mathfunc::min {*}$print_lengths]) - 1.0}]
  puts "scan: chain lengths $lengths, $visited of $scan_flops scan flip-flops on a chain"
  puts "scan: [expr {[llength $spare_flops] - $spares_on}] spare flip-flops off the chains"
  verdict scan_chains [expr {[llength $problems] == 0 && $visited == $scan_flops}] \
    "8 chains, $visited of $scan_flops flip-flops [lrange $problems 0 2]"
  verdict scan_balance [expr {$spread <= $env(SCAN_BALANCE)}] \
    [format "print-domain chains within %.1f%%, at most %.0f%%; fabric chain %d" [expr {100 * $spread}] [expr {100 * $env(SCAN_BALANCE)}] [lindex $lengths end]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $failures failed checks on $env(CHECK_DB)"
if {$failures} {
  error "check_floorplan: $failures checks failed"
}
