# ============================================================================
# handoff.tcl : abstract, timing views and constraints for integration
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set view        $env(HANDOFF_VIEW)
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Layout abstract and netlist
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $out_dir/10_finish.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog -remove_cells $env(FILL_CELLS) $handoff_dir/$design.v
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written with the tree built, so that each port budget names its reference
# pin and the file stands without the mean-arrival helper.
if {$view in $modes} {
  set modes [list $view]
  open_scenes 10_finish
  set sdc_file $handoff_dir/${design}_$view.sdc
  write_mode_sdc $view $sdc_file

  # The input driver is written with the first library read, the slow one,
  # which a session at another corner does not load, and the whole file then
  # fails to read there. The library's name is dropped, so that the driver
  # is taken from the corner's own library.
  set file [open $sdc_file]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc_file w]
  puts -nonewline $file $text
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Timing view and parasitics of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set library [dict get [list slow $env(SLOW_LIB) typ $env(TYP_LIB) fast $env(FAST_LIB)] $view]
set rules   [dict get [list slow $env(RCX_SLOW) typ $env(RCX_TYP) fast $env(RCX_FAST)] $view]

read_liberty $library
read_liberty $env(SRAM_LIB)
read_db $out_dir/10_finish.odb
set_cut_resistance

# Functional constraints without the input driving cells, which would
# otherwise be counted into every arc of the model
set sdc_dir $handoff_dir/constraints_$view
file mkdir $sdc_dir
foreach source [glob [file dirname $env(SDC_FUNC)]/*.sdc] {
  set in [open $source]
  set out [open $sdc_dir/[file tail $source] w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $sdc_dir/[file tail $env(SDC_FUNC)]

extract_parasitics -ext_model_file [calibrated_rules $rules]
write_spef $handoff_dir/${design}_$view.spef
read_spef $handoff_dir/${design}_$view.spef

write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
