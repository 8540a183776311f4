# ============================================================================
# moved_macro.tcl : one ring SRAM moved off its place
# ============================================================================

# Fault of the floorplan check. Run only in a throw-away copy of the project,
# because the database is written back in place.
read_db $env(FAULT_DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Middle ring macro, 30 um west into its channel
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_ring4([./]|$)} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 30 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "moved_macro: [$inst getName] from [expr {double($x) / $dbu}] to [expr {double($x) / $dbu - 30}] um"
    incr moved
  }
}
if {$moved != 1} {
  error "moved_macro: $moved ring macros u_ring4 found"
}

write_db $env(FAULT_DB)
