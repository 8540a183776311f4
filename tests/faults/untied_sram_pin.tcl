# ============================================================================
# untied_sram_pin.tcl : port-1 chip select of one SRAM left open
# ============================================================================

# Fault of the macro tie check. Run only in a throw-away copy of the project,
# because the database is written back in place.
read_db $env(FAULT_DB)
set block [ord::get_db_block]

set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_map([./]|$)} [$inst getName]]} {
    set iterm [$inst findITerm csb1]
    puts "untied_sram_pin: [$inst getName]/csb1 taken off [[$iterm getNet] getName]"
    $iterm disconnect
    incr opened
  }
}
if {$opened != 1} {
  error "untied_sram_pin: $opened map macros found"
}

write_db $env(FAULT_DB)
