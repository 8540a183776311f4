# ============================================================================
# write_netlist.tcl : Verilog netlists of a saved layout stage
# ============================================================================

read_db $env(NETLIST_DB)
set block [ord::get_db_block]

# Physical-only masters
# Taps, decaps and fill have supply pins alone and no function, so they stay
# out of the netlist and nothing else has to be dropped when it is read.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $env(NETLIST_OUT)

# Functional copy
# Ports that the RTL ties off and the stitch drives leave this copy. Their
# nets and drivers stay, and the database is not saved.
if {[info exists env(NETLIST_FUNC_OUT)]} {
  set removed 0
  foreach bterm [$block getBTerms] {
    foreach pattern $env(NETLIST_FUNC_DROP) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    error "netlist: no port matches $env(NETLIST_FUNC_DROP)"
  }
  puts "netlist: $removed ports left out of the functional copy"
  write_verilog -remove_cells $physical $env(NETLIST_FUNC_OUT)
}
