# ============================================================================
# north.tcl : base placement cut down to the north revision's outline
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $env(BASE_OUT)/5_scan_stitch.odb
read_sdc $env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The base's strip line, from the strip's share of the free area, becomes the
# top of the core, snapped down to a whole row. The top margin stays as it was.
set die        [$block getDieArea]
set core       [$block getCoreArea]
set rows       [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set strip_y    [expr {round([strip_line $block] * $dbu)}]
set core_uy    [expr {[$core yMin] + (($strip_y - [$core yMin]) / $row_height) * $row_height}]
set die_uy     [expr {$core_uy + [$die yMax] - [$core yMax]}]

puts [format "north: core top %.2f um (strip line %.2f), die top %.2f um, from %.2f" \
  [um $core_uy] [um $strip_y] [um $die_uy] [um [$die yMax]]]

# Every pin and macro must already lie below the new core top, so that the
# cut moves logic only.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] > $core_uy} {
        error "north: pin [$bterm getName] at y [um [$box yMax]] lies in the strip"
      }
    }
  }
}
set clearance [expr {round([env_number MACRO_CLEARANCE] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $core_uy - $clearance} {
    error "north: [$inst getName] stands within [env_number MACRO_CLEARANCE] um of the new core top"
  }
}

$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_uy]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_uy]

set removed_rows 0
foreach row $rows {
  if {[[$row getBBox] yMax] > $core_uy} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
make_tracks

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every tap goes and is inserted again, since the new top row needs the taps
# of a boundary row. Every other standard cell is placed again from scratch by
# the placement stage.
set removed_taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $env(TAP_CELL)} {
    odb::dbInst_destroy $inst
    incr removed_taps
    continue
  }
  $inst setPlacementStatus NONE
  incr unplaced
}

# Placement blockages wholly in the strip go, and none may cross the line.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= $core_uy} {
    odb::dbBlockage_destroy $blockage
  } elseif {[$box yMax] > $core_uy} {
    error "north: a placement blockage crosses the new core top"
  }
}

tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) \
  -halo_width_x [env_number MACRO_HALO] -halo_width_y [expr {[env_number MACRO_SLOT] / 2.0}]

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $env(TAP_CELL)} {
    incr taps
  }
}
puts "north: $removed_rows rows and $removed_taps taps removed, $taps taps inserted, $unplaced cells to place again"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The grid and its supply pins are built again by the power grid stage on the
# new outline.
foreach name [list $env(POWER_NET) $env(GROUND_NET)] {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

save_stage 1_floorplan
