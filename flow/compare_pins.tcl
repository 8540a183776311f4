# ============================================================================
# compare_pins.tcl : north revision pins against the base's
# ============================================================================

# Usage: tclsh flow/compare_pins.tcl BASE.def NORTH.def
# Every south, west and east pin of the base, supply pins included, must have
# the same shapes, layers and placement in the north revision, and neither
# design may have a pin on its north edge. Exits with 1 on any difference.

if {[llength $argv] != 2} {
  puts stderr "usage: compare_pins.tcl BASE.def NORTH.def"
  exit 2
}

# ----------------------------------------------------------------------------
# Reading a DEF
# ----------------------------------------------------------------------------

# Pins of a DEF as a dict of name to a sorted list of ports, each port the
# list {layer x1 y1 x2 y2 status} in absolute coordinates, and the die box
proc read_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file

  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx1 dy1 dx2 dy2]} {
    error "$path: no DIEAREA"
  }
  set start [string first "\nPINS " $text]
  set end   [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    error "$path: no PINS section"
  }
  if {![regexp {^\nPINS (\d+) ;} [string range $text $start [expr {$start + 40}]] -> declared]} {
    error "$path: unreadable PINS header"
  }

  # Entries start on a line that begins with a minus sign.
  set entries {}
  foreach line [lrange [split [string range $text $start $end] "\n"] 2 end] {
    if {[regexp {^\s*- } $line]} {
      lappend entries $line
    } elseif {[llength $entries]} {
      lset entries end "[lindex $entries end] $line"
    }
  }

  set pins [dict create]
  foreach entry $entries {
    if {![regexp {^\s*- (\S+) \+ NET } $entry -> name]} {
      error "$path: unreadable pin entry '[string range $entry 0 60]'"
    }
    set ports {}
    foreach port [split [regsub -all {\+ PORT} $entry "\x01"] "\x01"] {
      if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port -> layer x1 y1 x2 y2]} {
        continue
      }
      if {![regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> status px py orient]} {
        error "$path: pin $name has a shape without a placement"
      }
      if {$orient ne "N"} {
        error "$path: pin $name is turned ($orient), which this comparison does not read"
      }
      lappend ports [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}] $status]
    }
    if {[llength $ports] == 0} {
      error "$path: pin $name has no placed shape"
    }
    dict set pins $name [lsort $ports]
  }
  if {[dict size $pins] != $declared} {
    error "$path: [dict size $pins] pins read, $declared declared"
  }
  return [list $pins [list $dx1 $dy1 $dx2 $dy2]]
}

# Edge of a shape, from the die box
proc edge_of {port die} {
  lassign $port - x1 y1 x2 y2
  lassign $die dx1 dy1 dx2 dy2
  if {$y2 >= $dy2} { return north }
  if {$y1 <= $dy1} { return south }
  if {$x1 <= $dx1} { return west }
  if {$x2 >= $dx2} { return east }
  return inside
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

lassign [read_pins [lindex $argv 0]] base_pins base_die
lassign [read_pins [lindex $argv 1]] north_pins north_die

set differences {}
set counts [dict create south 0 west 0 east 0 north 0 inside 0]

dict for {name ports} $base_pins {
  foreach port $ports {
    dict incr counts [edge_of $port $base_die]
  }
  if {![dict exists $north_pins $name]} {
    lappend differences "$name: missing in the north revision"
    continue
  }
  set north_ports [dict get $north_pins $name]
  if {$north_ports ne $ports} {
    lappend differences "$name: base $ports, north $north_ports"
  }
}
dict for {name ports} $north_pins {
  if {![dict exists $base_pins $name]} {
    lappend differences "$name: not in the base"
  }
  foreach port $ports {
    if {[edge_of $port $north_die] ni {south west east}} {
      lappend differences "$name: north revision shape $port on the [edge_of $port $north_die] edge"
    }
  }
}
dict for {name ports} $base_pins {
  foreach port $ports {
    if {[edge_of $port $base_die] ni {south west east}} {
      lappend differences "$name: base shape $port on the [edge_of $port $base_die] edge"
    }
  }
}

puts [format "pins: %d in the base, %d in the north revision; base shapes south %d, west %d, east %d, north %d, inside %d" \
  [dict size $base_pins] [dict size $north_pins] \
  [dict get $counts south] [dict get $counts west] [dict get $counts east] [dict get $counts north] [dict get $counts inside]]
puts [format "pins: die %s in the base, %s in the north revision" $base_die $north_die]
if {[llength $differences]} {
  puts [join [lrange $differences 0 19] "\n"]
  puts "pins: FAIL, [llength $differences] differences"
  exit 1
}
puts "pins: PASS, every pin keeps its shapes, layer and placement"
