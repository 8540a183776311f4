# ============================================================================
# added_cell_area.tcl : fill turned into taps above the utilization band
# ============================================================================

# Fault of the floorplan check. Run only in a throw-away copy of the project,
# because the database is written back in place.
read_db $env(FAULT_DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

proc um2 {box} {
  return [expr {double([$box getDX]) * [$box getDY] / $::dbu / $::dbu}]
}

# Utilization as the check measures it
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set fills {}
set block_lx 1e12
set block_ly 1e12
set block_uy -1e12
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $box]}]
    set block_lx [expr {min($block_lx, [$box xMin])}]
    set block_ly [expr {min($block_ly, [$box yMin])}]
    set block_uy [expr {max($block_uy, [$box yMax])}]
  } elseif {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    lappend fills $inst
  } else {
    set cell_area [expr {$cell_area + [um2 $box]}]
  }
}
set free_area [expr {[um2 $core] - $macro_area}]
set goal [expr {double($env(CORE_UTILIZATION)) + 0.02}]
set needed [expr {$goal * $free_area - $cell_area}]
if {$needed <= 0} {
  error "added_cell_area: utilization already [format %.2f%% [expr {100 * $cell_area / $free_area}]]"
}

# Fill of the south band, the west column and the north band only, because
# the street and channels run close to their own density caps
set spaces {}
set space_area 0.0
foreach inst $fills {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $block_lx || $y < $block_ly || $y > $block_uy} {
    lappend spaces $inst
    set space_area [expr {$space_area + [um2 $box]}]
  }
}
if {$space_area < $needed} {
  error "added_cell_area: [format %.0f $space_area] um2 of fill outside the macro block, [format %.0f $needed] needed"
}

# Every fill cell, spread evenly over the three regions, becomes a run of taps
set tap [[$block getDataBase] findMaster $env(TAP_CELL)]
set tap_width [$tap getWidth]
set power  [$block findNet $env(POWER_NET)]
set ground [$block findNet $env(GROUND_NET)]
if {$tap eq "NULL" || $power eq "NULL" || $ground eq "NULL"} {
  error "added_cell_area: no $env(TAP_CELL), $env(POWER_NET) or $env(GROUND_NET)"
}
set share [expr {$needed / $space_area}]
set seen 0.0
set added 0.0
set taps 0
foreach inst $spaces {
  set box [$inst getBBox]
  set seen [expr {$seen + [um2 $box]}]
  if {$added >= $share * $seen} {
    continue
  }
  set orient [$inst getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set width [$box getDX]
  odb::dbInst_destroy $inst
  for {set offset 0} {$offset + $tap_width <= $width} {incr offset $tap_width} {
    set cell [odb::dbInst_create $block $tap fault_tap_$taps]
    $cell setOrient $orient
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm VPWR] connect $power
    [$cell findITerm VGND] connect $ground
    set added [expr {$added + [um2 [$cell getBBox]]}]
    incr taps
  }
}
puts [format "added_cell_area: %d taps, %.0f um2, utilization %.2f%% to %.2f%%" $taps $added \
  [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $added) / $free_area}]]

write_db $env(FAULT_DB)
