# ============================================================================
# scan_swap.tcl : flip-flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Each twin keeps the name, nets and place of the flop it replaces. The scan
# enable goes to the port for now; the data input waits for the stitch.
set swapped 0
set without {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match *sdlclkp* $name] || [string match sky130_fd_sc_hd__s* $name]} {
    continue
  }
  set twin [scan_twin $db $name]
  if {$twin eq ""} {
    lappend without "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan swap: $swapped flip-flops swapped"
if {[llength $without]} {
  error "scan swap: [llength $without] flip-flops have no scan twin, such as [lrange $without 0 4]"
}

save_stage 3_scan_swap
