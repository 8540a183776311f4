# ============================================================================
# romansh_pdp_capture.sdc : scan capture mode constraints
# ============================================================================

set pclk_period    40.0
set hclk_period    40.0
set pclk_setup_unc 0.60
set hclk_setup_unc 0.60
set hold_unc       0.05

# Budgets at 40% of the test period
set contone_in     16.0
set fire_out       16.0
set line_start_in  16.0
set ahb_in         16.0
set ahb_out        16.0

# Mode straps
# The tester holds test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Capture takes the functional inputs, so the scan enable is low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] romansh_pdp_common.sdc]
