# ============================================================================
# check_sdc.tcl : hand-off constraints read at one corner alone
# ============================================================================

set corner      $env(SDC_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set design      $env(DESIGN_NAME)

read_liberty [dict get [list slow $env(SLOW_LIB) typ $env(TYP_LIB) fast $env(FAST_LIB)] $corner]
read_liberty $env(SRAM_LIB)
read_verilog $handoff_dir/$design.v
link_design $design

# A line that fails to read stops the session with an error.
foreach mode $env(FLOW_MODES) {
  set_mode $mode
  read_sdc -mode $mode $handoff_dir/${design}_$mode.sdc
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {$clocks ne {hclk pclk}} {
    error "check_sdc: $mode names the clocks $clocks"
  }
  puts "sdc: $corner $mode read, clocks $clocks"
}
