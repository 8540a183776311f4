# ============================================================================
# cts.tcl : clock trees, port buffers and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_scenes 6_detail_place
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Tie cells keep a site free on each side, since some neighbours break npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Port buffers and design rules
# ----------------------------------------------------------------------------

buffer_ports

# Print reset tree, before repair would buffer the reset net as a chain
source [file join [file dirname [info script]] reset_tree.tcl]

# This also builds the scan enable tree to every scan flop and clock gate.
repair_design_rules
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder gives the SRAM clock pins clusters of their own, whose
# long wires came out 0.6 ns late once routed. Each SRAM clock comes through
# its own clock gate, which leaves the clock for the build. The gate is then
# moved beside the macro's clock pin and driven from the net above the
# nearest register leaf, so that the macro stands at the registers' depth
# of the tree.
set sram_gates {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm clk0]
  if {![[$inst getMaster] isBlock] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || [string match *dbBTerm* $driver] || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$inst getName]/clk0 is not driven by a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  lappend sram_gates $iterm $gate_clock [clock_port [$gate_clock getNet]]
  $gate_clock disconnect
}

# The lane clock gates sit in the pclk tree, whose leaves are balanced
# against the gated branches.
clock_tree_synthesis \
  -root_buf $env(CTS_ROOT_BUFFER) \
  -buf_list $env(CTS_BUFFERS) \
  -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $env(CTS_CLUSTER_SPAN) \
  {*}[tree_options $env(CTS_MAX_SKEW)]
report_cts -out_file $out_dir/reports/7_cts_tree.txt

# Register leaves: clock buffers that drive a register, not a clock gate,
# and are reached from a clock port through buffers alone
proc leaf_port {inst} {
  set buffers $::env(CTS_BUFFERS)
  while {[[$inst getMaster] getName] in $buffers} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $env(CTS_BUFFERS)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match *clkp* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $inst [leaf_port $inst]]
  }
}

set dbu [[$block getTech] getDbUnitsPerMicron]
foreach {iterm gate_clock port} $sram_gates {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_port
    if {$leaf_port ne $port} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $port for [[$iterm getInst] getName]"
  }
  set gate [$gate_clock getInst]
  $gate_clock connect [[$best findITerm A] getNet]
  $gate setLocation $pin_x $pin_y
  puts [format "cts: %s beside %s/clk0, driven from above %s, %.0f um apart" [$gate getName] \
    [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Port budgets now count from the mean arrival of the built trees.
set ::clock_tree_built 1
read_mode_constraints

estimate_parasitics -placement
report_scenes 7_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup and hold in every mode at both corners. The hold margin covers the
# gap between estimated and extracted wires at the fast corner.
repair_timing -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) {*}[hold_options]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 7_cts
report_macro_clocks 7_cts
check_constraints $out_dir/reports/7_cts_check_setup.txt unread_inputs

# The reset tree is held only through this stage's timing repair, which
# otherwise rebuilt it into long chains. Routed, some of its upper nets broke
# the slew limit (run R11), so later repairs may buffer them.
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
}

save_stage 7_cts
