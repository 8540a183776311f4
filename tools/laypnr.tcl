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
