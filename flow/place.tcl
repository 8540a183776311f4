# ============================================================================
# place.tcl : timing-driven global placement at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan_swap
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Keep-outs during global placement
# ----------------------------------------------------------------------------

# Left to itself the placer spread the corner turn's staging over the ring
# street, the channels and the north band, and the street then carried over
# 1,100 nets on fewer than 600 tracks. The keep-outs guide global placement
# alone and are removed after it, so that repair and legalization may still
# put buffers into them.
set block [ord::get_db_block]
set gaps  [macro_gaps $block]
set keep_outs {}

# Logic north of the eastern columns would reach the street only down a
# channel. The band over the western columns stays open, since its wires run
# west along the band to the west column.
lassign [dict get $gaps north] x1 y1 x2 y2
set open_columns $env(NORTH_OPEN_COLUMNS)
if {$open_columns > 0 && $open_columns < 3} {
  set x1 [lindex [dict get $gaps channel[expr {$open_columns - 1}]] 0]
}
if {$open_columns < 3} {
  lappend keep_outs [create_blockage -region [list $x1 $y1 $x2 $y2] -soft]
}

# Channels carry wires and the buffers at the macro control pins. Where
# CHANNEL_PLACE_DENSITY is set, global placement takes that ceiling in place
# of the floorplan check's, so that the repairs after it stay under the check.
# One value serves both channels, and two give channel 0 and channel 1.
set channel_ceilings [list $env(CHANNEL_DENSITY) $env(CHANNEL_DENSITY)]
if {[info exists env(CHANNEL_PLACE_DENSITY)]} {
  set channel_ceilings [lrange [concat $env(CHANNEL_PLACE_DENSITY) $env(CHANNEL_PLACE_DENSITY)] 0 1]
}
foreach channel {channel0 channel1} ceiling $channel_ceilings {
  lappend keep_outs [create_blockage -region [dict get $gaps $channel] -max_density $ceiling]
}

# The street is left to the ring's queues, port registers and read capture.
lappend keep_outs [create_blockage -region [dict get $gaps street] -max_density $env(STREET_DENSITY)]

# Every wire between the west column and the south band turns the corner
# under the westmost bottom SRAM, whose bottom-edge pins drop into the same
# rows. Lanes packed there overflowed global routing by 1,650 tracks (run R6),
# so the corner, on both sides of the column's edge, gets a ceiling.
lassign [dict get $gaps street] street_lx - - -
lassign [dict get $gaps channel0] - lower_y - -
set core_ly [expr {double([[$block getCoreArea] yMin]) / [[$block getTech] getDbUnitsPerMicron]}]
if {$env(CORNER_DENSITY) < 100} {
  set corner [list [expr {$street_lx - $env(CORNER_WEST)}] $core_ly [expr {$street_lx + $env(CORNER_EAST)}] $lower_y]
  lappend keep_outs [create_blockage -region $corner -max_density $env(CORNER_DENSITY)]
}

# In the north revision the interface flip-flops of the east column packed the
# narrow rows east of the macros to over 70%, so there they get a ceiling.
if {[info exists env(EAST_EDGE_DENSITY)]} {
  lassign [dict get $gaps street] - - street_ux -
  lassign [dict get $gaps channel0] - lower_y - block_uy
  set core_ux [expr {double([[$block getCoreArea] xMax]) / [[$block getTech] getDbUnitsPerMicron]}]
  lappend keep_outs [create_blockage -region [list $street_ux $lower_y $core_ux $block_uy] -max_density $env(EAST_EDGE_DENSITY)]
}

# Where WEST_COLUMN_DENSITY is set, the west column beside the macros gets a
# ceiling too. Neither revision sets it: in the north revision the ceiling
# moved the repairs' cells rather than making room for them (runs N23 to N25,
# run record "Spare cells, re-fitted outline and margins", section 2.5).
if {[info exists env(WEST_COLUMN_DENSITY)]} {
  lassign [dict get $gaps north] - block_uy - -
  set core_lx [expr {double([[$block getCoreArea] xMin]) / [[$block getTech] getDbUnitsPerMicron]}]
  lappend keep_outs [create_blockage -region [list $core_lx $lower_y $street_lx $block_uy] -max_density $env(WEST_COLUMN_DENSITY)]
}

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# The units' registers and gates start spread over the places that the
# floorplan plans for them, lanes in order along the band, and global
# placement goes on from there. From a free start, without the hold
# multiplexers of the gated registers, the placer put six lanes into the west
# column and the fire sequencer into the band, and the wires between them
# overflowed the band under u_map by 2,072 tracks (run R9). Started from
# single points, the lanes spread over 1.2 mm of the band each (run R10).
lassign [dict get $gaps street] - street_ly - street_uy
set dbu        [[$block getTech] getDbUnitsPerMicron]
set core_lx    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_ux    [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set lane_pitch [expr {($core_ux - $street_lx) / 8.0}]

proc lane_box {lane} {
  set x [expr {$::street_lx + $lane * $::lane_pitch}]
  return [list $x $::core_ly [expr {$x + $::lane_pitch}] $::lower_y]
}

# The corner turn starts in the column at the mouth of the ring street, and
# where STAGING_REACH is set, that far into the street as well.
set staging_reach 0
if {[info exists env(STAGING_REACH)]} {
  set staging_reach $env(STAGING_REACH)
}
set front_box   [list $core_lx $core_ly [lindex [lane_box 0] 2] $lower_y]
set column_low  [list $core_lx $lower_y $street_lx [expr {$lower_y + 400}]]
set column_high [list $core_lx [expr {$street_ly - 200}] [expr {$street_lx + $staging_reach}] $street_uy]

# The fire sequencer's output registers start in the band over the fire pins.
# From the west column their paths from fire_ready ran 1,727 um and set the
# base's worst setup slack (+0.264 ns, run S19).
set fire_x {}
foreach bterm [$block getBTerms] {
  if {[string match fire_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      lappend fire_x [expr {double([[$bpin getBBox] xMin]) / $dbu}]
    }
  }
}
set fire_box [list [tcl::mathfunc::min {*}$fire_x] $core_ly [tcl::mathfunc::max {*}$fire_x] $lower_y]

# Box in which a register or gate starts, by its unit, or "" for cells left
# to the placer
proc unit_box {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_fire_seq\.fire_(data|die|addr|sol|valid)(\[[0-9]+\])?\$} $name]} {
    return $::fire_box
  }
  if {[regexp {^g_lane\[(\d)\]} $name -> lane] || [regexp {^u_skew_fifo\.g_(row|link)\[(\d)\]} $name -> - lane]} {
    return [lane_box $lane]
  }
  switch -glob -- $name {
    u_ingress.* -
    u_nozzle_comp.* -
    u_skew_fifo.* { return $::front_box }
    u_err_store.* { return [lane_box 7] }
    u_ahb_regs.* -
    u_cfg_cdc.* -
    u_hrst_sync.* -
    u_fire_seq.* { return $::column_low }
    u_stitch.* -
    u_corner_turn.* { return $::column_high }
  }
  return ""
}

# Cells of one box fill it evenly, in a fixed order of golden-ratio steps.
set started 0
set placed_in [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set box [unit_box [$inst getName]]
  if {$box eq ""} {
    continue
  }
  dict incr placed_in $box
  set index [dict get $placed_in $box]
  lassign $box x1 y1 x2 y2
  set x [expr {$x1 + ($x2 - $x1) * fmod($index * 0.6180339887, 1.0)}]
  set y [expr {$y1 + ($y2 - $y1) * fmod($index * 0.7548776662, 1.0)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr started
}
puts "place: $started registers and gates start in their units' places"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing with the constraints' derates and uncertainty, ports against the
# latency of the tree still to come. A routing target under 1 swells cells
# in crowded places earlier, which took most of the overflow left at the
# south band's west end.
proc place_globally {} {
  global_placement -timing_driven -routability_driven \
    -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET) \
    -density $::env(PLACE_DENSITY) -incremental {*}[placement_options $::env(PLACE_SEED)]
}
place_globally

# With the gate order (SCAN_GATE_ORDER = 1) the chains join registers of one
# gate that lie apart, so the base places again with them in the netlist,
# which the north revision does anyway: stitched after placement alone, they
# doubled the base's global-route overflow (run R18). The stitch stage then
# orders the chains again on the new places and adds the output ports.
set scan_in_net [[$block findBTerm {scan_in[0]}] getNet]
set chained [expr {$scan_in_net ne "NULL" && [llength [$scan_in_net getITerms]] > 0}]
if {[info exists env(SCAN_GATE_ORDER)] && $env(SCAN_GATE_ORDER) && !$chained} {
  source [file join [file dirname [info script]] scan_order.tcl]
  set index 0
  foreach chain $chains {
    connect_chain $index [falling_last $chain]
    incr index
  }
  puts "place: $index chains in the gate order, placed again with them"
  place_globally
}

foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}

# A skew delay row is a shift chain, bound only to its neighbours, so global
# placement pushes its middle wherever the density is lowest: in the north
# revision 144 registers of rows 4, 5 and 7 went up the channels into the ring
# street (run F2). Every register or gate of a row that lies north of the band
# and east of the west column goes back into its lane's box, where
# legalization finds it a site.
set returned 0
set row_index [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_skew_fifo\.g_row\[(\d)\]} $name -> lane]} {
    continue
  }
  set location [$inst getLocation]
  if {[lindex $location 1] < round($lower_y * $dbu) || [lindex $location 0] < round($street_lx * $dbu)} {
    continue
  }
  dict incr row_index $lane
  lassign [lane_box $lane] x1 y1 x2 y2
  set index [dict get $row_index $lane]
  set x [expr {$x1 + ($x2 - $x1) * fmod($index * 0.6180339887, 1.0)}]
  set y [expr {$y1 + ($y2 - $y1) * fmod($index * 0.7548776662, 1.0)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr returned
}
puts "place: $returned registers and gates of the skew delay rows returned to the band"

# Every tied pin gets a tie cell of its own beside it. A shared tie placed far
# from the reset synchronizers fed their D pins through 1,700 um of buffers,
# whose slew the timer could not see on a constant net, and sign-off read
# 0.80 ns there (run S7).
repair_tie_fanout -separation $env(TIE_SEPARATION) [get_lib_pins */$env(TIE_HI_PORT)]
repair_tie_fanout -separation $env(TIE_SEPARATION) [get_lib_pins */$env(TIE_LO_PORT)]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of spare gates, flip-flops and a clock gate for metal-only changes,
# SPARE_PITCH apart in every region that holds logic. Every input is tied low
# through tie cells of the group and every output is left open, so the spare
# flip-flops stay off the scan chains and the clock tree. They are created
# once, in the base; the north revision finds them in the frozen netlist and
# moves each group to its place on the cut outline. The ties are kept from
# the tie repair above, which would give every spare pin a tie cell.
lassign [dict get $gaps street]   block_lx - block_ux -
lassign [dict get $gaps channel0] - - - block_uy
set spare_regions [list \
  south    [list $core_lx $core_ly $core_ux $lower_y] \
  west     [list $core_lx $lower_y $block_lx $block_uy] \
  street   [dict get $gaps street] \
  channel0 [dict get $gaps channel0] \
  channel1 [dict get $gaps channel1] \
  east     [list $block_ux $lower_y $core_ux $block_uy] \
  north    [dict get $gaps north]]

set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_([0-9]+)_} [$inst getName] -> region group]} {
    dict lappend spare_groups "$region $group" $inst
  }
}

set spare_pitch [env_number SPARE_PITCH]
set spare_created 0
set group_count 0
foreach {region box} $spare_regions {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, int(ceil(($x2 - $x1) / $spare_pitch - 1e-6)))}]
  set rows    [expr {max(1, int(ceil(($y2 - $y1) / $spare_pitch - 1e-6)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set group [expr {$row * $columns + $column}]
      set prefix spare_${region}_${group}
      set center_x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      set center_y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
      set place_box $box

      # A channel listed in SPARE_STREET_CHANNELS keeps its groups in the
      # ring street, two on each side of it, to leave the channel's rows to
      # the repairs.
      if {[info exists env(SPARE_STREET_CHANNELS)] && $region in $env(SPARE_STREET_CHANNELS)} {
        set place_box [dict get $gaps street]
        lassign $place_box - street_y1 - street_y2
        set center_x [expr {$group % 2 ? $x2 + 30.0 : $x1 - 30.0}]
        set center_y [expr {($street_y1 + $street_y2) / 2.0 + (($group / 2) % 2 ? 22.0 : -22.0)}]
      }

      # Cells of a new group, then one tie for each SPARE_TIE_PINS inputs
      if {[dict exists $spare_groups "$region $group"]} {
        set members [dict get $spare_groups "$region $group"]
      } else {
        if {[dict size $spare_groups] > 0} {
          error "place: spare group $prefix is missing from the frozen netlist"
        }
        set members {}
        set inputs {}
        foreach {master_name count} $env(SPARE_MIX) {
          set master [[ord::get_db] findMaster $master_name]
          if {$master eq "NULL"} {
            error "place: no spare master $master_name"
          }
          regsub {^sky130_fd_sc_hd__} $master_name {} function
          regsub {_[0-9]+$} $function {} function
          for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${function}${copy}]
            lappend members $inst
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                lappend inputs $iterm
              }
            }
          }
        }
        set tie_master [[ord::get_db] findMaster [lindex [split $env(TIE_LO_PORT) /] 0]]
        set tie_pin    [lindex [split $env(TIE_LO_PORT) /] 1]
        set per_tie    [expr {int($env(SPARE_TIE_PINS))}]
        for {set first 0} {$first < [llength $inputs]} {incr first $per_tie} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie[expr {$first / $per_tie}]]
          set net [odb::dbNet_create $block ${prefix}_low[expr {$first / $per_tie}]]
          [$tie findITerm $tie_pin] connect $net
          foreach iterm [lrange $inputs $first [expr {$first + $per_tie - 1}]] {
            $iterm connect $net
          }
          $net setDoNotTouch 1
          lappend members $tie
        }
        incr spare_created [llength $members]
      }

      # A block of at most three columns around the centre, which the
      # legalizer then snaps to free sites
      lassign $place_box place_x1 place_y1 place_x2 place_y2
      set width [expr {min(3, max(1, int(($place_x2 - $place_x1) / 13.0)))}]
      set index 0
      foreach inst $members {
        set x [expr {$center_x + (($index % $width) - ($width - 1) / 2.0) * 13.0}]
        set y [expr {$center_y + (($index / $width) - [llength $members] / $width / 2.0) * 2.72}]
        set cell_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {max($place_x1, min($x, $place_x2 - $cell_width))}]
        set y [expr {max($place_y1, min($y, $place_y2 - 2.72))}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
      }
      incr group_count
    }
  }
}
if {[dict size $spare_groups] > 0 && [dict size $spare_groups] != $group_count} {
  error "place: [dict size $spare_groups] spare groups in the netlist, $group_count places"
}
global_connect
puts "place: $group_count spare groups, $spare_created spare and tie cells created"

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $out_dir/reports
file mkdir $report_dir

report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_wns > $report_dir/4_place_wns.txt
report_tns > $report_dir/4_place_tns.txt
report_checks -path_delay max -group_path_count 5 > $report_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/4_place_hold.txt
report_design_area

check_constraints $report_dir/4_place_check_setup.txt scan_data

save_stage 4_place
