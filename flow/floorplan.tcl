# ============================================================================
# floorplan.tcl : outline, macros, pins, rows and taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_libraries
read_verilog $out_dir/synth/$design.v
link_design $design
read_sdc $env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Flip-flops count at their scan twin's area, since the swap follows.
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set twin [scan_twin $db [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set sram_master [$db findMaster $env(SRAM_CELL)]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set macro_area  [expr {[llength $srams] * $sram_width * $sram_height}]

if {$env(CELL_AREA_UM2) ne ""} {
  set placed_area [env_number CELL_AREA_UM2]
  puts "floorplan: placed cell area $placed_area um2 as given, netlist with scan [format %.0f $cell_area] um2"
} else {
  set placed_area [expr {$cell_area * [env_number CELL_GROWTH]}]
  puts "floorplan: placed cell area [format %.0f $placed_area] um2 from netlist with scan [format %.0f $cell_area] um2"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization is cell area over core area less macro area. A frozen core
# size, once the routed cell area is known, takes the place of the estimate.
set free_area  [expr {$placed_area / [env_number CORE_UTILIZATION]}]
set core_area  [expr {$free_area + $macro_area}]
if {$env(CORE_FROZEN) ne ""} {
  lassign $env(CORE_FROZEN) core_width core_height
  puts "floorplan: frozen core $core_width x $core_height um"
} else {
  set core_width  [expr {sqrt($core_area * [env_number CORE_ASPECT])}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set margin     [env_number CORE_MARGIN]
set core_lx    [snap_up $margin $site_width]
set core_ly    [snap_up $margin $row_height]
set core_ux    [expr {$core_lx + $core_width}]
set core_uy    [expr {$core_ly + $core_height}]
set die_ux     [expr {$core_ux + $core_lx}]
set die_uy     [expr {$core_uy + $core_ly}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_tracks

# North strip ceded in the second revision
set strip_height [expr {[env_number STRIP_SHARE] * ($core_width * $core_height - $macro_area) / $core_width}]
set strip_line   [expr {$core_uy - $strip_height}]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, strip %.2f um from y %.2f" \
  $die_ux $die_uy $core_width $core_height $strip_height $strip_line]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Three rows of three on the east side, named from north to south and west to
# east. The middle row faces the upper one across the ring street, and the
# middle column is mirrored so that its port-0 control pins face a channel.
set macro_rows {
  {R0 {u_ring0 u_ring1 u_ring2}}
  {MX {u_ring3 u_ring4 u_ring5}}
  {R0 {u_map   u_err0  u_err1}}
}

set clearance [env_number MACRO_CLEARANCE]
set halo      [env_number MACRO_HALO]
set street    [env_number RING_STREET]
set slot      [env_number MACRO_SLOT]
set channel   [env_number MACRO_CHANNEL]
set channel_east [env_number MACRO_CHANNEL_EAST]
set top_step  [env_number MACRO_TOP_STEP]
set top_offset [env_number MACRO_TOP_OFFSET]

# The halo adds to the east clearance, so that the rows beside the east
# column stay wide enough for their taps.
# Channel 1 may be wider than channel 0, since the error store's west face
# and its control pins share it.
set east_x   [snap_down [expr {$core_ux - $clearance - $halo - $sram_width}] $site_width]
set middle_x [expr {$east_x - [snap_up [expr {$sram_width + $channel_east}] $site_width]}]
set west_x   [expr {$middle_x - [snap_up [expr {$sram_width + $channel}] $site_width]}]
set column_x [list $west_x $middle_x $east_x]

proc find_sram {name} {
  set found {}
  foreach inst $::srams {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAM instances match $name"
  }
  return [lindex $found 0]
}

# Each top edge stands 0.8 um above a multiple of 6.9 um, where columns of
# these SRAMs have routed clean, so street and slot may grow by a few um.
set gaps [list 0.0 $street $slot]
set top [expr {$strip_line - $clearance}]
set row_y {}
set placed {}
foreach row $macro_rows gap $gaps {
  lassign $row orient names
  set top [expr {floor(($top - $gap - $top_offset) / $top_step) * $top_step + $top_offset}]
  set y [expr {$top - $sram_height}]
  lappend row_y $y
  foreach name $names x $column_x column {0 1 2} {
    set inst [find_sram $name]
    set turned $orient
    if {$column == 1} {
      set turned [dict get [dict create R0 MY MX R180] $orient]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $turned -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  set top $y
}
if {[llength $placed] != [llength $srams]} {
  error "floorplan: [llength $srams] SRAMs in the netlist, [llength $placed] placed"
}

set lower_y [lindex $row_y 2]
set south_band [expr {$lower_y - $core_ly}]
set west_column [expr {[lindex $column_x 0] - $core_lx}]
puts [format "floorplan: south band %.2f um, west column %.2f um" $south_band $west_column]
if {$south_band < [env_number SOUTH_BAND_MIN] || [lindex $column_x 0] < $core_lx + $clearance} {
  error "floorplan: the macros do not fit the outline"
}

# Routing slot between the middle and lower rows, under each column
set middle_y [lindex $row_y 1]
foreach x $column_x {
  create_blockage -region [list $x [expr {$lower_y + $sram_height}] [expr {$x + $sram_width}] $middle_y]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a port, least significant first
proc port_bits {port} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(.*?)(\[[0-9]+\])?$} [$bterm getName] -> base] && $base eq $port} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc place_edge {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set layer [expr {$edge in {south north} ? $::env(PIN_LAYER_VER) : $::env(PIN_LAYER_HOR)}]
  foreach name $names {
    switch $edge {
      south { set location [list $from 0.0] }
      west  { set location [list 0.0 $from] }
      east  { set location [list $::die_ux $from] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set from [expr {$from + $step}]
  }
}

# South edge, from the west corner, within the western share of the edge
set south_pins {}
foreach port {ct_data ct_valid ct_ready fire_data fire_die fire_addr fire_sol fire_valid fire_ready} {
  set south_pins [concat $south_pins [port_bits $port]]
}
set corner [env_number PIN_CORNER_MARGIN]
place_edge $south_pins south $corner [expr {[env_number SOUTH_PIN_SHARE] * $die_ux - $corner}]

# West edge, AHB-Lite and interrupt, below the strip line
set west_pins {}
foreach port {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata irq} {
  set west_pins [concat $west_pins [port_bits $port]]
}
place_edge $west_pins west [expr {$core_ly + $corner}] [expr {$strip_line - $corner}]

# East edge, clocks, resets, line start and scan, beside the south band
set east_pins {}
foreach port {scan_in scan_en scan_mode line_start prst_n pclk hclk hresetn scan_out} {
  set east_pins [concat $east_pins [port_bits $port]]
}
place_edge $east_pins east [expr {$core_ly + $corner}] [expr {$lower_y - $corner}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The vertical halo of half the slot leaves no row inside the slot.
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y [expr {$slot / 2.0}]

# Rows too short for a tap pair are removed with their taps.
set row_min [expr {round([env_number ROW_MIN_WIDTH] * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] < $row_min} {
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMin] >= [$box xMin] && [$ibox xMax] <= [$box xMax] && [$ibox yMin] == [$box yMin]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: [llength [$block getRows]] rows, $removed short rows removed"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

save_stage 1_floorplan
