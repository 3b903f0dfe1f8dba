# Supply points of the top's IR check on the core ring

set config $::env(SUPPLY_CONFIG)
set database $::env(SUPPLY_DB)
puts "check_supply_points: $config, $database"
set failures 0

# Count a failure with its reason
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Stop at once on a missing input
foreach file [list $config $database] {
  if {![file isfile $file]} {
    fail "$file does not exist"
    puts "check_supply_points: FAIL ($failures)"
    exit 1
  }
}

# Read the points from the power settings
# Only the keys of power.sources are read. Any other power key must be a plain value, and a line of the
# power block that is neither is a failure, so that no point is skipped unseen.
set number {[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
set point_pattern [string map [list NUMBER $number] {\[\s*"([^"]*)"\s*,\s*(NUMBER)\s*,\s*(NUMBER)\s*\]}]
set scalar_pattern [string map [list NUMBER $number] {^("[^"]*"|NUMBER|true|false)$}]
set points {}
set point_nets {}
set table ""
set open_net ""
set line_number 0
set channel [open $config]
while {[gets $channel line] >= 0} {
  incr line_number
  set text [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^\[\[?([A-Za-z0-9_.\-" ]+)\]\]?$} $text -> header]} {
    if {$open_net ne ""} {
      fail "line $line_number: the points of $open_net have no closing bracket before \[$header\]"
      set open_net ""
    }
    set table [string trim $header]
    continue
  }
  set in_power [expr {$table in {power power.sources}}]
  if {!$in_power && $table ne ""} {
    continue
  }

  # Take the key of a new setting
  if {$open_net eq ""} {
    if {$text eq ""} {
      continue
    }
    if {![regexp {^([A-Za-z0-9_."!-]+)\s*=\s*(.*)$} $text -> key value]} {
      if {$in_power} {
        fail "line $line_number of the power block is not understood: $text"
      }
      continue
    }
    set key [string map {\" {}} [expr {$table eq "" ? $key : "$table.$key"}]]
    if {![regexp {^power(\.|$)} $key]} {
      continue
    }
    if {![regexp {^power\.sources\.([^.]+)$} $key -> net_name]} {
      if {![regexp $scalar_pattern $value]} {
        fail "line $line_number: $key is not a plain value: $text"
      }
      continue
    }
    if {$net_name in $point_nets} {
      fail "line $line_number: the points of $net_name are given twice"
    }
    lappend point_nets $net_name
    if {![regexp {^\[(.*)$} $value -> text]} {
      fail "line $line_number: the points of $net_name are not a list: $value"
      continue
    }
    set open_net $net_name
  }

  # Take the points of the open list
  foreach {match layer x y} [regexp -all -inline $point_pattern $text] {
    lappend points [list $open_net $layer $x $y $line_number]
  }
  set rest [regsub -all $point_pattern $text {}]
  if {![regexp {^[\s,]*(\]?)\s*$} $rest -> closing]} {
    fail "line $line_number: a point of $open_net is not understood: [string trim $line]"
  } elseif {$closing ne ""} {
    set open_net ""
  }
}
close $channel
if {$open_net ne ""} {
  fail "the points of $open_net have no closing bracket"
}
puts "Supply points read: [llength $points] on [llength $point_nets] nets"
if {[llength $points] == 0} {
  fail "$config gives no supply point"
}

# Collect the ring wires of every supply net
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set rings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set lx [expr {[$box xMin] / double($dbu)}]
      set ly [expr {[$box yMin] / double($dbu)}]
      set ux [expr {[$box xMax] / double($dbu)}]
      set uy [expr {[$box yMax] / double($dbu)}]
      if {$ux - $lx > $uy - $ly} {
        set side [expr {$ly + $uy < 2 * $centre_y ? "south" : "north"}]
        set centre_line [list y [expr {($ly + $uy) / 2.0}]]
      } else {
        set side [expr {$lx + $ux < 2 * $centre_x ? "west" : "east"}]
        set centre_line [list x [expr {($lx + $ux) / 2.0}]]
      }
      lappend rings [list [$net getName] [[$box getTechLayer] getName] $side $lx $ly $ux $uy $centre_line]
    }
  }
}
puts "Ring wires in the database: [llength $rings]"

# Check that every ring net has points
set ring_nets [lsort -unique [lmap ring $rings {lindex $ring 0}]]
foreach net_name $ring_nets {
  if {$net_name ni $point_nets} {
    fail "the ring of $net_name has no supply point"
  }
}

# Check each point against the ring wires of its net and layer
foreach point $points {
  lassign $point net_name layer x y line_number
  set verdict FAIL
  set where ""
  if {[$block findNet $net_name] eq "NULL"} {
    set where "no net $net_name in the database"
  } elseif {[$tech findLayer $layer] eq "NULL"} {
    set where "no layer $layer in the technology"
  } else {
    set nearest 1e9
    set covers {}
    foreach ring $rings {
      lassign $ring ring_net ring_layer side lx ly ux uy centre
      set distance [expr {hypot(max($lx - $x, 0.0, $x - $ux), max($ly - $y, 0.0, $y - $uy))}]
      if {$ring_net eq $net_name && $ring_layer eq $layer} {
        if {$distance == 0.0} {
          lassign $centre axis middle
          set verdict PASS
          set where [format "%s ring wire, %.2f um off its centre line" $side \
            [expr {$axis eq "x" ? abs($x - $middle) : abs($y - $middle)}]]
          break
        }
        if {$distance < $nearest} {
          lassign $centre axis middle
          set nearest $distance
          set where [format "%.2f um outside the %s ring wire, %.2f um off its centre line" $distance $side \
            [expr {$axis eq "x" ? abs($x - $middle) : abs($y - $middle)}]]
        }
      } elseif {$distance == 0.0} {
        lappend covers "$side $ring_net ring wire on $ring_layer"
      }
    }
    if {$verdict eq "FAIL" && [llength $covers] > 0} {
      set where "on the [join $covers {, }], not on a $net_name ring wire on $layer"
    } elseif {$verdict eq "FAIL" && $where eq ""} {
      set where "$net_name has no ring wire on $layer"
    }
  }
  puts [format "%-4s %-9s %9.2f %9.2f  %s  %s" $net_name $layer $x $y $verdict $where]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures > 0} {
  puts "check_supply_points: FAIL ($failures)"
  exit 1
}
puts "check_supply_points: PASS, [llength $points] points on their ring wires"
