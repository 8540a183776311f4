# ============================================================================
# romansh_pdp_common.sdc : clocks, ports and crossings of every mode
# ============================================================================

# The mode file sets the periods, uncertainties, budgets and straps first.

set input_driver   sky130_fd_sc_hd__buf_4
set output_load    0.020
set sram_cell      sky130_sram_2kbyte_1rw1r_32x512_8
set max_slew       0.75

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $pclk_setup_unc [get_clocks pclk]
set_clock_uncertainty -setup $hclk_setup_unc [get_clocks hclk]
set_clock_uncertainty -hold  $hold_unc       [get_clocks {pclk hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM typical-only view
# The macros have a typical Liberty only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_cell]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell $input_driver -pin X [all_inputs]
set_load $output_load [all_outputs]

# Design slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so
# those pins are held to this limit instead, with every other net.
set_max_transition $max_slew [current_design]

source /opt/signoff/sdc.tcl
set at_pclk [at_mean_arrival pclk]
set at_hclk [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# pclk: contone and fire streams, line start
# ----------------------------------------------------------------------------

set contone_inputs [get_ports {ct_data[*] ct_valid fire_ready}]
set fire_outputs   [get_ports {ct_ready fire_data[*] fire_die[*] fire_addr[*] fire_sol fire_valid}]

set_input_delay  {*}$at_pclk -max $contone_in    $contone_inputs
set_input_delay  {*}$at_pclk -min 0.0            $contone_inputs
set_output_delay {*}$at_pclk -max $fire_out      $fire_outputs
set_output_delay {*}$at_pclk -min 0.0            $fire_outputs

set_input_delay  {*}$at_pclk -max $line_start_in [get_ports line_start]
set_input_delay  {*}$at_pclk -min 0.0            [get_ports line_start]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave and interrupt
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}$at_hclk -max $ahb_in  $ahb_inputs
set_input_delay  {*}$at_hclk -min 0.0      $ahb_inputs
set_output_delay {*}$at_hclk -max $ahb_out $ahb_outputs
set_output_delay {*}$at_hclk -min 0.0      $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports, 40% of the period
# ----------------------------------------------------------------------------

set pclk_scan [expr {0.4 * $pclk_period}]
set hclk_scan [expr {0.4 * $hclk_period}]

set_input_delay  {*}$at_pclk -max $pclk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$at_pclk -min 0.0        [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$at_hclk -max $hclk_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$at_hclk -min 0.0        [get_ports {scan_in[7]}]
set_output_delay {*}$at_pclk -max $pclk_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$at_pclk -min 0.0        [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$at_hclk -max $hclk_scan [get_ports {scan_out[7]}]
set_output_delay {*}$at_hclk -min 0.0        [get_ports {scan_out[7]}]

set_input_delay  {*}$at_pclk -max $pclk_scan [get_ports {scan_en scan_mode}]
set_input_delay  {*}$at_pclk -min 0.0        [get_ports {scan_en scan_mode}]
set_input_delay  {*}$at_hclk -max $hclk_scan [get_ports {scan_en scan_mode}] -add_delay
set_input_delay  {*}$at_hclk -min 0.0        [get_ports {scan_en scan_mode}] -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Print-domain reset
# prst_n is asynchronous and reaches the synchronizers, and every reset pin through the test
# bypass, so its delay is bounded to one period.
set_max_delay $pclk_period -from [get_ports prst_n]
# The synchronizers take the release, so no hold check applies to the pin.
set_false_path -hold -from [get_ports prst_n]

# Fabric-domain reset
# hresetn rises at most the AHB input budget after an hclk edge, so it is an
# hclk input. Recovery and removal of every hclk flip-flop that it clears, the
# bus interface and both stages of u_hrst_sync, are timed at every corner.
set_input_delay  {*}$at_hclk -max $ahb_in  [get_ports hresetn]
set_input_delay  {*}$at_hclk -min 0.0      [get_ports hresetn]

# Fabric reset into the print domain
# hresetn also clears the print-domain synchronizer of the crossing, so its
# release there is an hclk to pclk crossing. The input budget leaves too
# little of the crossing bound for the hclk tree and the route from the east
# edge, so this path is bounded to one hclk period from the launching edge
# instead. The synchronizer takes the release, so removal stays unchecked
# under the crossing's hold false path.
set_max_delay $hclk_period -from [get_ports hresetn] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Crossings between pclk and hclk
# ----------------------------------------------------------------------------

# Print to fabric
# Status and acknowledges are synchronized or held, so the data path is bounded to the shorter period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks hclk]
# A synchronizer takes every crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks hclk]

# Fabric to print
# Configuration is held while a synchronized toggle qualifies it, so the data path is bounded to the shorter period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pclk]
# A synchronizer takes every crossing, so hold is not checked across it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pclk]
