# ============================================================================
# eco_route.tcl : routes the changed nets among the held wiring
# ============================================================================

source flow/load.tcl

set eco_out $env(ECO_OUT)
file mkdir $eco_out/reports

# The scratch layout holds every unchanged net as special wiring, so the
# router sees it as fixed metal and routes the changed nets alone.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $eco_out/scratch.def
set block [ord::get_db_block]

# The changed nets take the lowest layers that reach, so that the fewest
# masks change. met5 carries the grid alone.
set bottom [lindex [split $env(ECO_LAYERS) -] 0]
set top [lindex [split $env(ECO_LAYERS) -] 1]
set_routing_layers -signal $env(ECO_LAYERS)

set cells_before [llength [$block getInsts]]

global_route -congestion_report_file $eco_out/reports/congestion.rpt -verbose

# Antennas are cured with metal bridges alone, since a metal change adds no
# diode or load gate.
proc route_changed {report} {
  global env bottom top
  detailed_route \
    -bridge_antennas \
    -no_timing \
    -output_drc $report \
    -or_seed $env(ECO_ROUTE_SEED) \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top
}
route_changed $eco_out/reports/route_drc.rpt

set markers [route_markers]
set antennas [check_antennas -report_file $eco_out/reports/antenna.txt]

# Antennas that the route's own bridges left are bridged again, with metal
# alone, and the route is mended around the new bridges.
if {$antennas > 0} {
  puts "eco_route: $antennas antenna violations after the route, bridged again"
  repair_antennas $env(DIODE_CELL) -jumper_only
  route_changed $eco_out/reports/route_drc_bridged.rpt
  set markers [route_markers]
  set antennas [check_antennas -report_file $eco_out/reports/antenna.txt]
}
puts "eco_route: $markers router violations, $antennas antenna violations"
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco_route: the router added [expr {$cells_after - $cells_before}] cells"
}
if {$antennas > 0} {
  error "eco_route: $antennas antenna violations left"
}

# A marker between two held shapes comes from their special copies, whose
# patches may be one unit larger than the real ones; the patched layout keeps
# the real wiring, which sign-off checks. A marker that touches a changed
# net fails the stage.
if {$markers > 0} {
  detailed_route -check_only -output_drc $eco_out/reports/route_check.rpt
  set file [open $env(ECO_OUT)/changed_nets.txt]
  set changed [split [string trim [read $file]] "\n"]
  close $file
  set file [open $eco_out/reports/route_check.rpt]
  set real 0
  set held 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set touches 0
    foreach source [regexp -all -inline {net:\S*} $sources] {
      if {[string range $source 4 end] in $changed} {
        set touches 1
      }
    }
    if {$touches} {
      incr real
      puts "eco_route: marker on a changed net: $sources"
    } else {
      incr held
    }
  }
  close $file
  puts "eco_route: $real markers on changed nets, $held between held shapes"
  if {$real > 0} {
    error "eco_route: $real router violations on changed nets"
  }
}

write_def $eco_out/scratch_routed.def
