# ============================================================================
# lane_timing.tcl : slow-corner timing of pdp_ht_lane alone
# ============================================================================

set out_dir       $::env(LANE_DIR)
set least_slack   $::env(LANE_LOOP_SLACK)
set kit_dir       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Every flip-flop becomes its scan twin with the scan data and enable tied
# low, as scan insertion will leave it in mode func.
set netlist_file [open $out_dir/pdp_ht_lane.v r]
set netlist [read $netlist_file]
close $netlist_file

set swap_count [regsub -all {sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+) ([^(]+)\(} $netlist \
                  {sky130_fd_sc_hd__s\1\2_\3 \4(.SCD(1'b0), .SCE(1'b0), } netlist]

set scan_file [open $out_dir/pdp_ht_lane_scan.v w]
puts -nonewline $scan_file $netlist
close $scan_file
puts "flip-flops swapped for scan twins: $swap_count"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
read_verilog $out_dir/pdp_ht_lane_scan.v
link_design pdp_ht_lane
read_sdc constraints/pdp_ht_lane.sdc

# ----------------------------------------------------------------------------
# Trial placement for wire estimates
# ----------------------------------------------------------------------------

initialize_floorplan -utilization 45 -aspect_ratio 1.0 -core_space 4 -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.65

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set loop_start [get_cells out_error*]
set loop_end   [get_cells {out_error* out_dot*}]

report_checks -path_delay max -from $loop_start -to $loop_end -fields {slew cap fanout} -digits 3 > $out_dir/timing_loop.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $out_dir/timing_setup.rpt
report_checks -path_delay min -digits 3 > $out_dir/timing_hold.rpt
report_design_area > $out_dir/timing_area.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set loop_paths [find_timing_paths -path_delay max -from $loop_start -to $loop_end]
if {[llength $loop_paths] == 0} {
  puts "ERROR: no timed path through the loop"
  exit 1
}
set loop_slack [get_property [lindex $loop_paths 0] slack]
puts [format "loop slack %.3f ns, required %.3f ns" $loop_slack $least_slack]

if {$loop_slack < $least_slack} {
  puts "ERROR: loop slack below the budget"
  exit 1
}
