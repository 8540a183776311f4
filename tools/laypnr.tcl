# ============================================================================
# laypnr.tcl : the settings and options of the stage scripts that only laypnr
# has, sourced by flow/load.tcl. The stage scripts call these procedures and
# otherwise keep to OpenROAD's commands.
# ============================================================================

# set_opt_config -keep_logic: no step swaps pins, rebuilds cones of logic,
# drops the netlist's inverters or copies plain clock gates. Repairs are then
# sizes, buffers and clones, which the north revision's frozen table allows.
proc keep_logic {} {
  set_opt_config -keep_logic 1
}

# repair_timing -skip_cell_moves: repairs on a routed database that move no
# standing cell.
proc repair_timing_in_place {args} {
  repair_timing -skip_cell_moves {*}$args
}

# repair_timing -hold_missed_only: with HOLD_PADDING at 0, hold repair mends
# the ends under the hold margin and pads none that meet it.
proc hold_options {} {
  if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
    return [list -hold_missed_only]
  }
  return {}
}

# global_placement -virtual_cts -random_seed: ports timed against the latency
# of the tree still to come, and a pinned seed.
proc placement_options {seed} {
  return [list -virtual_cts -random_seed $seed]
}

# clock_tree_synthesis -max_skew: the tree builder spends no more skew than
# this on timing.
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# set_extraction_rules_file: wire estimates from the extraction rules.
proc wire_estimates_from {rules} {
  set_extraction_rules_file $rules
}

# finish_route: mends the router's markers and returns those left.
proc route_markers {} {
  return [finish_route]
}

# check_wiring: opens, dead ends and rings by metal alone, as a count.
proc wiring_faults {} {
  return [check_wiring]
}

# write_sdc -mode: the constraints of one mode.
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}
