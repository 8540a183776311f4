# ============================================================================
# pdn.tcl : power grid and supply pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set power  $env(POWER_NET)
set ground $env(GROUND_NET)

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

foreach name [list $power $ground] type {POWER GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

add_global_connection -net $power  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power  -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met1 rails, met4 straps upward and met5 straps across, which run out to the
# die edges where the supply pins are cut.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $env(MET4_WIDTH) \
  -pitch $env(MET4_PITCH) -offset $env(MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $env(MET5_WIDTH) \
  -pitch $env(MET5_PITCH) -offset $env(MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto the vertical sides of its
# met4 supply ring.
define_pdn_grid -name sram -macro -cells $env(SRAM_CELL) -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The pins are the met5 strap ends on the west and east edges, below the strip
# line, so that the north revision keeps every one of them.
set strip_y  [expr {round([strip_line $block] * $dbu)}]
set die      [$block getDieArea]
set pin_len  [expr {round($env(SUPPLY_PIN_LENGTH) * $dbu)}]
set met5     [$tech findLayer met5]
set sources  {}

foreach name [list $power $ground] type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box yMax] > $strip_y} {
        continue
      }
      foreach edge {west east} {
        if {$edge eq "west" && [$box xMin] > [$die xMin]} continue
        if {$edge eq "east" && [$box xMax] < [$die xMax]} continue
        set x1 [expr {$edge eq "west" ? [$die xMin] : [$die xMax] - $pin_len}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 [$box yMin] [expr {$x1 + $pin_len}] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr ends
        set x [expr {$edge eq "west" ? [$die xMin] + $pin_len / 2 : [$die xMax] - $pin_len / 2}]
        lappend sources [list $name [expr {double($x) / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      }
    }
  }
  puts "pdn: $name has $ends supply pins"
  if {$ends == 0} {
    error "pdn: no met5 strap of $name reaches the west or east edge below the strip line"
  }
}

# Feed points for the sign-off drop analysis, a west and east pair a line
set toml [open $out_dir/power_sources.toml w]
foreach name [list $power $ground] {
  puts $toml "sources.$name = \["
  set points {}
  foreach source $sources {
    lassign $source net x y
    if {$net eq $name} {
      lappend points [format {["met5", %.3f, %.3f]} $x $y]
    }
  }
  foreach {west east} $points {
    puts $toml "  $west, $east,"
  }
  puts $toml "\]"
}
close $toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of every instance on its net, and each net one grid
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "pdn: [llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}
check_power_grid -net $power
check_power_grid -net $ground

save_stage 2_pdn
