# Scan chain stitching

# First stages of the synchronizers, by instance path
set sync_first_stage {*u_*sync*.meta*}

# Find a port or an instance pin, failing where it is missing
proc block_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing from the database"
  }
  return $bterm
}
proc instance_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "pin $inst_name/$pin is missing from the database"
  }
  return [$inst findITerm $pin]
}

# List the scan flops of the block
proc scan_flops {} {
  set flops {}
  set scan_masters [dict values $::scan_twins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

# Return the driver of a net, an instance pin or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers and clock gates to its mux or port
# An inverter on the way marks the root, so that a falling-edge flop is never mixed with rising ones.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set root ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven:[$net getName]$root"
    }
    if {[string match *BTerm* $driver]} {
      return "[$driver getName]$root"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      if {$kind eq "inv"} {
        append root "/inverted"
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]$root"
    }
  }
}

# Return the flop that a first synchronizer stage feeds
proc second_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $flop} {
      return [$iterm getInst]
    }
  }
  error "no second stage behind [$flop getName]"
}

# Group the flops into units that stay together, each first synchronizer stage with its second
proc chain_units {flops} {
  set followers {}
  foreach flop $flops {
    if {[string match $::sync_first_stage [$flop getName]]} {
      dict set followers $flop [second_stage $flop]
    }
  }
  set seconds [dict values $followers]
  set units {}
  foreach flop $flops {
    if {[lsearch -exact $seconds $flop] >= 0} {
      continue
    }
    if {[dict exists $followers $flop]} {
      lappend units [list $flop [dict get $followers $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Order units in a serpentine over horizontal bands
# The band height that minimizes wire for points spread over an area is sqrt(3 * area / count).
proc serpentine {units} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low + 1}]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr {max($row_height, int(sqrt(3.0 * $width * $height / [llength $units])))}]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set index [expr {($y - $y_low) / $band}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut an ordered list of units into pieces of nearly equal flop counts
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set pieces {}
  set piece {}
  set done 0
  set target [expr {round(double($total) / $count)}]
  foreach unit $units {
    if {[llength $pieces] < $count - 1 && $done + [llength $unit] / 2.0 > $target} {
      lappend pieces $piece
      set piece {}
      set target [expr {round(double($total) * ([llength $pieces] + 1) / $count)}]
    }
    lappend piece $unit
    incr done [llength $unit]
  }
  lappend pieces $piece
  return $pieces
}

# Return the output net of an instance pin, creating it if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a location, for the legalizer to settle
proc place_near {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Add a lockup latch behind the last flop of one clock domain
# The latch opens while that flop's clock is low, so the next domain sees the data half a cycle late.
proc add_lockup_latch {name launch_flop data_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set reset_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm GATE_N] connect [[$launch_flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  place_near $latch [$launch_flop getLocation]
  place_near $tie [$launch_flop getLocation]
  return $latch
}

# Order each clock domain's flops by location and cut it into pieces, one a chain
# Piece k of every domain goes into chain k, with the domain named first at the chain's start. A
# scan input is timed against that domain's clock in functional use, and a chain that began in
# another domain read as a crossing from the port, over its one-period bound.
proc domain_pieces {flops roots first_root count} {
  set domains {}
  foreach flop $flops {
    dict lappend domains [dict get $roots $flop] $flop
  }
  if {![dict exists $domains $first_root]} {
    error "no flop is clocked from $first_root"
  }
  set order [concat [list $first_root] [lsearch -all -inline -exact -not [lsort [dict keys $domains]] $first_root]]
  set chains [lrepeat $count {}]
  foreach root $order {
    set domain_flops [dict get $domains $root]
    puts "Domain $root: [llength $domain_flops] flops"
    set index 0
    foreach piece [split_units [serpentine [chain_units $domain_flops]] $count] {
      lset chains $index [concat [lindex $chains $index] {*}$piece]
      incr index
    }
  }
  return $chains
}

# Stitch one chain through its flops, with a lockup latch where the clock root changes
# A last latch hands the chain on to the end domain where the last flop is clocked from another root.
proc stitch_chain {name scan_in_net scan_en_net flops roots end_root} {
  set previous_net $scan_in_net
  set previous_flop ""
  set previous_root ""
  set elements {}
  set latch_count 0
  set wire 0
  foreach flop $flops {
    set root [dict get $roots $flop]
    if {$previous_flop ne ""} {
      lassign [$previous_flop getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$previous_flop ne "" && $root ne $previous_root} {
      set latch [add_lockup_latch ${name}_lockup$latch_count $previous_flop $previous_net]
      set previous_net [output_net $latch Q]
      lappend elements [list lockup [$latch getName] $previous_root]
      incr latch_count
    }
    [$flop findITerm SCD] connect $previous_net
    [$flop findITerm SCE] connect $scan_en_net
    set previous_net [output_net $flop Q]
    lappend elements [list flop [$flop getName] $root]
    set previous_flop $flop
    set previous_root $root
  }
  if {$previous_root ne $end_root} {
    set latch [add_lockup_latch ${name}_lockup$latch_count $previous_flop $previous_net]
    set previous_net [output_net $latch Q]
    lappend elements [list lockup [$latch getName] $previous_root]
    incr latch_count
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [dict create end_net $previous_net elements $elements length [llength $flops] \
    latches $latch_count wire [expr {$wire / $dbu}]]
}

# Return the net inside a port's input buffer, or the port's own net
proc port_inner_net {name} {
  set net [[block_port $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Return the net behind an input port's buffer, adding a buffer at the port where it has none
# Synthesis leaves the scan inputs unbuffered, so a chain's first flop would hang on the port's
# net. The buffer stands at the port, inside the core, and drives the wire to the chain.
proc buffered_port_net {name} {
  set net [port_inner_net $name]
  set bterm [block_port $name]
  if {$net ne [$bterm getNet]} {
    return $net
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $name]_buffer"]
  set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set port [$bterm getBBox]
  set core [$block getCoreArea]
  place_near $buffer [list [expr {min(max([$port xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$port yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]]
  puts "Buffered input port $name"
  return $inner
}

# Drive an output port from a net through a new buffer, releasing its old driver
# Synthesis ties the scan outputs low. A tie cell that still drives other pins stays.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [block_port $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {[$old_net getName] eq $name} {
    $old_net rename "${name}_released"
  }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  # Name the buffer without brackets, which the parasitics readers fail to match once escaped
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
    "[string map {[ _ ] {}} $name]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set driver [net_driver $net]
  place_near $buffer [[$driver getInst] getLocation]

  # Remove a tie cell that drives nothing now
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}

# Tell whether a net reaches a pin (instance/pin) or a port, directly or through buffers
proc net_reaches {net target} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $target} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {"[$load getName]/[[$iterm getMTerm] getName]" eq $target} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      if {[net_reaches [[$load findITerm X] getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

# Check the stitched chains and write their order
# Every scan flop must sit in exactly one chain, and no chain may end on a first synchronizer stage.
proc write_chains {path chains} {
  set seen {}
  set stream [open $path w]
  set index 0
  foreach chain $chains {
    set elements [dict get $chain elements]
    puts $stream "chain $index length [dict get $chain length] latches [dict get $chain latches]\
      wire_um [dict get $chain wire]"
    foreach element $elements {
      puts $stream "  [join $element]"
      lassign $element kind name
      if {$kind eq "flop" && [dict exists $seen $name]} {
        close $stream
        error "$name is in two chains"
      }
      dict set seen $name 1
    }
    set last [lindex [lsearch -all -inline -index 0 $elements flop] end 1]
    if {[string match $::sync_first_stage $last]} {
      close $stream
      error "chain $index ends on the first synchronizer stage $last"
    }
    incr index
  }
  close $stream
  set flop_count 0
  foreach chain $chains {
    incr flop_count [dict get $chain length]
  }
  if {$flop_count != [llength [scan_flops]]} {
    error "$flop_count of [llength [scan_flops]] scan flops are stitched"
  }
  puts "Chain order written to $path"
}
