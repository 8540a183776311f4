# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_scenes 9_eco
set block [ord::get_db_block]
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "finish: [llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}
check_power_grid -net $env(POWER_NET)
check_power_grid -net $env(GROUND_NET)

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

# The fillers must leave the wiring clean; the router mends and counts.
report_wiring 10_finish

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $out_dir/10_finish.odb
write_def $out_dir/final.def
write_verilog -remove_cells $env(FILL_CELLS) $out_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

extract_corners $out_dir/final
report_stage 10_finish
report_macro_clocks 10_finish
check_constraints $out_dir/reports/10_finish_check_setup.txt unread_inputs
