# ============================================================================
# sram_views.tcl : run-time SRAM LEF and Liberty copies
# ============================================================================

file mkdir $env(VIEW_DIR)

# LEF with antenna gate area
# The kit's LEF states no gate area, so the router could not see antenna
# violations on nets into the macro.
set in [open $env(SRAM_KIT_LEF)]
set out [open $env(SRAM_LEF).tmp w]
set pins 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*VERSION\s+5\.4\s*;} $line]} {
    set line "VERSION 5.7 ;"
  }
  if {[regexp {^\s*NAMESCASESENSITIVE} $line]} {
    continue
  }
  puts $out $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    puts $out "      ANTENNAGATEAREA $env(SRAM_GATE_AREA) ;"
    incr pins
  }
}
close $in
close $out
if {$pins == 0} {
  error "no input pin found in $env(SRAM_KIT_LEF)"
}
file rename -force $env(SRAM_LEF).tmp $env(SRAM_LEF)

# Liberty without the pin slew limit
# Address and mask pins carry a 0.04 ns limit that no cell can drive, so the
# constraints set their own limit on those pins instead.
set in [open $env(SRAM_KIT_LIB)]
set out [open $env(SRAM_LIB).tmp w]
set removed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    incr removed
    continue
  }
  puts $out $line
}
close $in
close $out
if {$removed == 0} {
  error "no pin slew limit found in $env(SRAM_KIT_LIB)"
}
file rename -force $env(SRAM_LIB).tmp $env(SRAM_LIB)

puts "sram views: $pins input pins with gate area, $removed pin slew limits removed"
