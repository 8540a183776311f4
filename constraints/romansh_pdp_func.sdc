# ============================================================================
# romansh_pdp_func.sdc : functional mode constraints
# ============================================================================

set pclk_period    12.0
set hclk_period    20.0
set pclk_setup_unc 0.36
set hclk_setup_unc 0.60
set hold_unc       0.05

# Budgets from the mean clock arrival
set contone_in     4.8
set fire_out       5.4
set line_start_in  6.0
set ahb_in         9.0
set ahb_out        10.0

# Mode straps
# Functional operation ties the test mode and the scan enable low.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off, so every register takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] romansh_pdp_common.sdc]
