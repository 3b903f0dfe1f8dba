# Shared steps of the ECO's stages

# Keep every net and cell away from the patch as it is
# The patch's nets are those on a cell that the start database lacks. A start cell on such a net may be
# resized; every other start cell and every other net is set dont_touch, so that repair cannot reach
# paths that the patch leaves alone. Pin swaps, clones and buffer removal would disconnect pins of kept
# nets, so each repair_timing of the ECO leaves them out.
proc keep_outside_patch {start_cells} {
  set block [ord::get_db_block]
  set patch_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set patch_nets [$net getName] 1
      }
    }
  }
  set neighbours [dict create]
  foreach net_name [dict keys $patch_nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      dict set neighbours [[$iterm getInst] getName] 1
    }
  }
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $neighbours [$inst getName]]
      && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  puts "ECO: repair may change [dict size $patch_nets] nets and the cells on them, [llength $kept_cells] cells and\
    [llength $kept_nets] nets are kept"
  return [list $kept_cells $kept_nets]
}

# Release what keep_outside_patch kept
proc release_kept {kept} {
  lassign $kept kept_cells kept_nets
  if {[info exists ::eco_stopped_nets]} {
    lappend kept_nets {*}$::eco_stopped_nets
    set ::eco_stopped_nets {}
  }
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
}

# Legalize the repair's cells with every start cell that kept its master locked
# Firmly placed start cells, the lane's capture registers in their rows, get their masters back, since
# legalization cannot make room for a larger size there. A resized start cell may move, and the list of
# those that did is returned.
proc legalize_repair {start_cells} {
  set block [ord::get_db_block]
  set reverted 0
  set locked {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      continue
    }
    set master [lindex [dict get $start_cells [$inst getName]] 0]
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr reverted
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend resized [$inst getName]
    }
  }
  move_off_blocks
  detailed_placement -max_displacement $::repair_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [lindex [dict get $start_cells $name] 1]} {
      lappend moved $name
    }
  }
  puts "ECO: $reverted firm start cells kept their masters, repair resized [llength $resized] start cells,\
    [llength $moved] of them moved"
  return $moved
}

# Read the start cells that the patch stage recorded
proc read_start_cells {path} {
  set start_cells [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] name master x y
    dict set start_cells $name [list $master [list $x $y]]
  }
  close $stream
  if {[dict size $start_cells] == 0} {
    error "ECO: no start cells in $path"
  }
  return $start_cells
}

# Unroute the nets of every cell that is new, resized or moved since the last call
# The first call takes the start database's cells as the reference, unless the stage has set
# eco_cell_places to the cells of its own input.
proc unroute_changed_cells {start_cells} {
  global eco_cell_places
  set block [ord::get_db_block]
  if {![info exists eco_cell_places]} {
    set eco_cell_places $start_cells
  }
  set unrouted 0
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set places $name $place
    if {[dict exists $eco_cell_places $name] && [dict get $eco_cell_places $name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  set eco_cell_places $places
  puts "ECO: unrouted $unrouted nets of new, resized or moved cells"
}

# Run a repair on the patch, keeping each net whose global route stops it
# Repair builds its buffer trees on the global routes and stops on a net whose route has lost pins
# (RSZ-0074). Such a net is kept as it is, and the repair runs again, up to 20 times. A legalization
# that cannot place a repair buffer (DPL-0036) ends the repair, and the later legalization places it.
proc repair_with_attempts {command} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    set failed [catch {with_output_to_variable output $command} message]
    if {[info exists output]} {
      puts $output
    } else {
      set output ""
    }
    if {[regexp {ERROR RSZ-0074[^\n]*net '([^']+)'} "$output $message" -> net_name]} {
      puts "ECO: [lindex $command 0] attempt $attempt stopped on net $net_name, which is kept from now on"
      set net [$block findNet $net_name]
      $net setDoNotTouch 1
      lappend ::eco_stopped_nets $net
      continue
    }
    if {$failed && [string match *DPL-0036* "$output $message"]} {
      puts "ECO: [lindex $command 0] left cells that its legalization could not place"
      return
    }
    if {$failed} {
      error "[lindex $command 0] stopped: $message"
    }
    return
  }
  error "[lindex $command 0] stopped 20 times on nets whose global routes lost pins"
}

# Route in detail, then rip up and reroute round the router's markers
# A new cell under a kept wire can leave markers that the router does not clear in later passes: an
# ECO routed with 64 passes stayed at 64 markers from the eighth pass on, and another at 32. The kept
# wire in such a marker often belongs to a net whose cells lie away from it, so ripping up the nets on
# nearby cells left 47 and 49. Each round therefore unroutes the nets that the markers name, the nets
# on cells within 5 um of a marker, and every signal net whose pins span a marker's window, kept nets
# included, and routes them again along their guides.
proc route_and_clear {stage passes rounds} {
  set ::route_iterations $passes
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set window [expr {int(5.0 * $units)}]
  set markers [route_in_detail $stage]
  for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
    file copy -force $::build_dir/reports/${stage}_drc.rpt $::build_dir/reports/${stage}_drc_$round.rpt
    set stream [open $::build_dir/reports/${stage}_drc.rpt]
    set text [read $stream]
    close $stream
    set boxes {}
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [list [expr {int($x1 * $units) - $window}] [expr {int($y1 * $units) - $window}] \
        [expr {int($x2 * $units) + $window}] [expr {int($y2 * $units) + $window}]]
    }
    set nets [dict create]
    foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    foreach inst [$block getInsts] {
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      set box [$net getTermBBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set nets [$net getName] $net
          break
        }
      }
    }
    set unrouted 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "ECO: rip-up round $round, $markers markers, $unrouted nets named by or crossing them unrouted"
    set markers [route_in_detail $stage]
  }
  return $markers
}
