# ============================================================================
# fast_hold.tcl : fast-corner hold of a finished layout, one corner loaded
# ============================================================================
#
# Probe of a finished layout, run in the router with the flow's settings of
# a revision (FLOW_OUT set). Times the functional mode at the fast corner
# with that corner's library alone and the flow's final fast-corner
# parasitics, as sign-off times one corner at a time, and prints the worst
# hold ends with four digits, for comparison with the flow's final timing,
# which loads both corners in one session.

source [file join [file dirname [info script]] .. .. flow corners.tcl]
read_liberty $::env(FAST_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::out_dir/10_finish.odb
set_cut_resistance
keep_logic
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::out_dir/final_fast.spef
report_worst_slack -min -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
