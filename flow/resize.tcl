# Driver upsizing on a routed level

# Read each cell's output load limit from the slow Liberty view
# OpenSTA gives a pin's limit only through its reports, which show the tighter of the cell's and the
# design's limit, so the cell's own limit is read from the view.
proc load_limits {} {
  set limits [dict create]
  set stream [open [lindex $::slow_libs 0]]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      if {![dict exists $limits $cell] || $limit > [dict get $limits $cell]} {
        dict set limits $cell $limit
      }
    }
  }
  close $stream
  if {[dict size $limits] == 0} {
    error "no max_capacitance read from [lindex $::slow_libs 0]"
  }
  return $limits
}
set ::load_limits [load_limits]

# Find a driver's stronger twin: the buffer of twice the strength, or strength 2 for strength 1
# Each twin takes twice the load of the cell it replaces. Reserved cells are never chosen.
proc stronger_master {master} {
  set twin ""
  if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 8} {
    set twin sg13g2_buf_[expr {$strength * 2}]
  } elseif {[regexp {^(sg13g2_\w+)_1$} $master -> base]} {
    set twin ${base}_2
  }
  if {$twin eq "" || $twin in $::dont_use_cells} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# Upsize a driver until its load is within the settings' fraction of its limit
# The ratio is the load, or the slew, over the present cell's limit. A ratio of 1 gives one step.
# Cells placed firm, such as the lane's capture registers in their rows, keep their size, since
# legalization would not move them off their grown neighbours.
proc upsize_driver {inst ratio} {
  set steps 0
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  while {$ratio > $::upsize_fraction} {
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger eq "NULL"} {
      break
    }
    $inst swapMaster $stronger
    if {[dict exists $::load_limits $master] && [dict exists $::load_limits [$stronger getName]]} {
      set ratio [expr {$ratio * [dict get $::load_limits $master] / [dict get $::load_limits [$stronger getName]]}]
    } else {
      set ratio [expr {$ratio / 2.0}]
    }
    incr steps
  }
  return $steps
}

# Read a slew or load report's violators, each as its section, pin, limit and value
proc report_violators {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set section ""
  set violators {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {$section eq "fanout"
      || ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\(VIOLATED\)$} $line -> name limit value]} {
      continue
    }
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    if {$pin ne ""} {
      lappend violators [list $section $pin $limit $value]
    }
  }
  return $violators
}

# Upsize the drivers of the pins that a slew or load report lists
# A load is judged against the cell's own limit, so a report written under a tighter design limit
# lists the drivers near their limit. Clock nets are left to the tree. Returns the upsized instances.
proc upsize_report_drivers {report} {
  set upsized {}
  foreach violator [report_violators $report] {
    lassign $violator section pin limit value
    set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set ratio [expr {$value / $limit}]
      if {$section eq "capacitance" && [dict exists $::load_limits $master]} {
        set ratio [expr {$value / [dict get $::load_limits $master]}]
      }
      if {[upsize_driver $inst $ratio] > 0} {
        lappend upsized $inst
      }
    }
  }
  return $upsized
}

# Buffer the input ports whose nets a slew or load report lists
# A port has no cell to upsize. The ECO's reroute sent three camera port nets round a lane, 0.92 pF
# each, and the port's driving cell gave 3.09 ns of slew at their hold buffers (limit 2.51 ns). A
# strong buffer at the port takes the wire. Returns the new buffers.
proc buffer_report_ports {report master_name prefix} {
  set buffers {}
  set done {}
  foreach violator [report_violators $report] {
    set net [[lindex [sta::sta_to_db_pin [lindex $violator 1]] 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $done} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend done [$net getName]
        lappend buffers [buffer_port $bterm $master_name ${prefix}_[llength $done] [$net getITerms]]
        break
      }
    }
  }
  return $buffers
}

# Put a buffer at an input port, ahead of the given loads of its net
# The buffer stands at the port, inside the core, and drives the wire.
proc buffer_port {bterm master_name name loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set port [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$port xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$port yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a buffer beside a driver, ahead of every load and port of its net
# The fix stage buffers drivers that cannot grow: a cell with one strength, or a register placed
# firm. On the lane a sg13g2_nand3_1 drove a net that detours round a bank at 2.0 ns.
proc buffer_driver {driver master_name name} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set outer [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $outer
    }
  }
  foreach port [$net getBTerms] {
    $port connect $outer
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outer
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}
