# ============================================================================
# pdp_ht_lane.sdc : halftone lane timed alone, mode func
# ============================================================================

# ----------------------------------------------------------------------------
# Print clock
# ----------------------------------------------------------------------------

create_clock -name pclk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Neighbouring units
# ----------------------------------------------------------------------------

# Configuration comes from the job's shadow registers, the reset from its
# synchronizer, and pixel data from the registers of the delay lines or of
# the lane before, so those ports get a register's output delay and the
# route. Step and job start are decoded in the front group's own cycle and
# get half a period. Outputs feed registers of the next lane and of the
# stitching unit.
set data_inputs    [get_ports {cfg_* in_* rst_n}]
set control_inputs [get_ports {step job_start}]

set_input_delay  2.0 -clock pclk $data_inputs
set_input_delay  6.0 -clock pclk $control_inputs
set_output_delay 6.0 -clock pclk [all_outputs]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports {cfg_* in_* step job_start}]
set_load 0.02 [all_outputs]

# ----------------------------------------------------------------------------
# Mode func
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
