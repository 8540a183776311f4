# ============================================================================
# clock_depth.tcl : cells between each register's clock pin and its port
# ============================================================================
#
# Probe of a finished layout, run in the router with FLOW_OUT set to a
# revision's build folder. Walks each register's clock net back through
# buffers, inverters and clock gates to its clock port, and prints the
# number of registers and the mean, least and greatest count of cells.
# Clock gates count as cells on the way and are not counted as registers,
# and a register whose clock pin is tied, such as a spare flip-flop, is left
# out.

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_db $out_dir/10_finish.odb
set block [ord::get_db_block]
set total 0
set count 0
set least 1000
set most 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *dlclkp* [$master getName]]} {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      set clock_pin $iterm
      break
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  # The walk of load.tcl's clock_port, counting the cells on the way
  set net [$clock_pin getNet]
  set depth 0
  set tied 0
  while {[llength [$net getBTerms]] == 0} {
    if {[is_tied $net]} {
      set tied 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock path stops at [$cell getName]"
    }
    incr depth
    set net [$input getNet]
  }
  if {$tied} {
    continue
  }
  incr total $depth
  incr count
  set least [expr {min($least, $depth)}]
  set most [expr {max($most, $depth)}]
}
if {$count == 0} {
  error "no clocked register found"
}
puts [format "registers %d mean %.2f least %d most %d" $count [expr {double($total) / $count}] $least $most]
