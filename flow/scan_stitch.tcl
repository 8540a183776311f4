# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 4_place

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_order.tcl]

set listing [open $out_dir/scan_chains.txt w]
set lengths {}
set index 0
foreach chain $chains {
  set chain [falling_last $chain]
  lassign [connect_chain $index $chain] previous names

  # The output port leaves its tie and takes the chain's last register.
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          if {[string match *conb* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
              if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                set used 1
              }
            }
            if {!$used} {
              odb::dbInst_destroy $tie
            }
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_bterm connect $previous

  puts $listing "chain $index [dict get $domain [lindex $chain 0 0]] [llength $names] scan_in\[$index\] [join $names { }] scan_out\[$index\]"
  lappend lengths [llength $names]
  incr index
}
close $listing

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set print_lengths [lrange $lengths 0 end-1]
set longest  [tcl::mathfunc::max {*}$print_lengths]
set shortest [tcl::mathfunc::min {*}$print_lengths]
puts "scan stitch: chain lengths $lengths"
if {$longest > $shortest * (1.0 + $env(SCAN_BALANCE))} {
  error "scan stitch: print-domain chains differ by more than [expr {100 * $env(SCAN_BALANCE)}]%"
}

set report_dir $out_dir/reports
file mkdir $report_dir
check_constraints $report_dir/5_scan_stitch_check_setup.txt scan_data

save_stage 5_scan_stitch
