# Restore of the release's wires on the ECO's kept nets

source [file dirname [info script]]/../common.tcl

# Read the round's input
# A kept net whose pins are those of the release, on cells of the same master and place, may have
# lost its wire only because the routing rounds freed it or because it crossed a new cell. The
# first round gives every such net its release wire back, and each round checks the whole top in
# detail and gives the nets that a marker names their ECO wire again, until no marker is left. The
# router's check reads the database once a session, so each round is a session of its own.
set round $::env(RESTORE_ROUND)
set input $::env(RESTORE_INPUT)
set restored_file $build_dir/reports/9_restore_restored.txt
if {$round == 1} {
  read_db $build_dir/$input.odb
} else {
  read_db $build_dir/9_restore_round.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# List a net's pins with their cells' masters and places
proc pin_places {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# List a wire's encoding
proc wire_code {wire} {
  set code {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

# Copy a wire of another database onto a net of this one
# Layers and vias are found by name. The decoder gives no rectangle in Tcl, so the patch rectangles
# are read from the source's encoding, in the order that the decoder meets them. The routed wires
# hold no pin, rule or junction to a pin, and any of those stops the copy.
proc copy_wire {source net} {
  global tech block
  set patches {}
  set count [$source length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$source getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$source getData [expr {$index + $offset}]}]
      incr index 3
    }
  }
  set patch 0
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin $wire
  set points [dict create]
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      1 {
        $encoder newPath [dict get $points [$decoder getJunctionValue]] [$decoder getWireType]
      }
      2 {
        $encoder newPathShort [dict get $points [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      3 {
        $encoder newPathVirtualWire [dict get $points [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      4 {
        dict set points [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      5 {
        dict set points [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      6 {
        dict set points [$decoder getJunctionId] [$encoder addVia [$block findVia [[$decoder getVia] getName]]]
      }
      7 {
        dict set points [$decoder getJunctionId] \
          [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        $encoder addRect {*}[lindex $patches $patch]
        incr patch
      }
      12 {
        break
      }
      default {
        error "wire of [[$source getNet] getName] holds opcode $opcode, which the copy does not take"
      }
    }
  }
  $encoder end
  if {[wire_code $wire] ne [wire_code $source]} {
    error "copied wire of [$net getName] differs from its source"
  }
}

# Tell whether copy_wire takes every opcode of a wire
proc wire_copyable {source} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      return 1
    }
    if {$opcode > 8} {
      return 0
    }
  }
}

# Load another database, as a block
proc read_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Give each kept net its release wire back
if {$round == 1} {
  set start_block [read_block $::env(ECO_START)]
  set restored {}
  set uncopied {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set start_net [$start_block findNet [$net getName]]
    if {$start_net eq "NULL" || [$start_net getWire] eq "NULL"
      || [wire_code [$net getWire]] eq [wire_code [$start_net getWire]]
      || [pin_places $net] ne [pin_places $start_net]} {
      continue
    }

    # Keep the ECO's wire where the release's holds a rule or a pin
    # A gated clock net that the close pass's rounds freed on run U kept the tree's rule in its
    # release wire.
    if {![wire_copyable [$start_net getWire]]} {
      lappend uncopied [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
    copy_wire [$start_net getWire] $net
    lappend restored [$net getName]
  }
  set stream [open $restored_file w]
  puts $stream [join $restored "\n"]
  close $stream
  puts "ECO: restored the release wires of [llength $restored] kept nets"
  puts "ECO: kept the ECO's wires of [llength $uncopied] nets whose release wires hold a rule or a pin"
}
set stream [open $restored_file]
set restored [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set restored $name 1
}
close $stream

# Check the whole top in detail
set report $build_dir/reports/9_restore_drc_$round.rpt
drt::check_drc -output_file $report
set stream [open $report]
set text [read $stream]
close $stream
set markers [regexp -all {violation type} $text]
puts "ECO: restore round $round, [dict size $restored] nets restored, $markers markers"
if {$markers == 0} {
  write_db $build_dir/$::env(RESTORE_OUTPUT).odb
  report_stage_time 9_restore_round_$round
  exit
}

# Give each restored net that a marker names its ECO wire again
# The ECO's routed top had no marker, so every marker names a restored net.
set named [dict create]
foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  set found 0
  foreach entry [regexp -all -inline {net:\S+} $sources] {
    set name [string range $entry 4 end]
    if {[dict exists $restored $name]} {
      dict set named $name 1
      set found 1
    }
  }
  if {!$found} {
    error "a marker names no restored net: $sources"
  }
}
set eco_block [read_block $build_dir/$input.odb]
dict for {name value} $named {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  copy_wire [[$eco_block findNet $name] getWire] $net
  dict unset restored $name
}
set stream [open $restored_file w]
puts $stream [join [dict keys $restored] "\n"]
close $stream
puts "ECO: restore round $round gave [dict size $named] nets their ECO wires again"
write_db $build_dir/9_restore_round.odb
