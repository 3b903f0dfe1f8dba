# Shared steps of the ECO's stages

# Detailed routing of the changes, in rounds of a session each
# The first round routes the changed nets in five passes: the markers stopped falling after five or
# six, and each later pass took six minutes on one thread. Later rounds run the router's full
# schedule on the few nets that they free.
set eco_first_iterations 5
set eco_round_iterations 20

# Place the patch's cells at this density, a little above the release's placement density, since
# the start cells round the patch are fixed
set eco_place_density 0.6

# Load the kit's layer RC with Metal5's capacitance corrected
# The kit's correlation gives Metal5 0.086 fF/um. A fit of the extracted wires of a routed patch, 3,615
# nets over 100 um, reads Metal5 at 0.187 fF/um nominal and 0.209 fF/um at the slow corner, where the
# kit's Metal2 to Metal4 values lie 12 to 17% above the nominal fit. With the kit's value, the global
# routes read a new nor3's 976 um net at 89 fF, and extraction at 220 fF.
set eco_metal5_capacitance 2.09E-04
proc set_eco_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer Metal5 -capacitance $::eco_metal5_capacitance
}

# Set the global router's layers and adjustments as the release's route stage did
proc set_global_route_layers {} {
  set_routing_layers -signal [join $::global_route_layers -] -clock [join $::global_route_layers -]
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Tell a repeater, hold buffer or inverter that the flow added, by its name
# Synthesis names its cells _N_, and the flow's own cells carry other names.
proc is_flow_buffer {inst} {
  return [expr {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
    && ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

# Keep every net and cell away from the patch as it is
# The patch's nets are those on a cell that the start database lacks. A start cell on such a net, or
# one of the free cells given, may be resized; every other start cell and every other net is set
# dont_touch, so that repair cannot reach paths that the patch leaves alone. Pin swaps, clones and
# buffer removal would disconnect pins of kept nets, so each repair_timing of the ECO leaves them out.
proc keep_outside_patch {start_cells {free_cells {}}} {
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
  foreach name $free_cells {
    dict set neighbours $name 1
  }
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

# List the cells on the functional setup paths of the slow corner short of a margin
# Paths that fail after the change pass through it, since the release met setup with 0.2 ns to spare,
# and their kept cells may then be resized too, their nets staying kept.
proc cells_on_failing_paths {margin} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin -scenes slow] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts "ECO: [dict size $cells] cells lie on setup paths within $margin ns of failing"
  return [dict keys $cells]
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
# those that did is returned. Given the places of the stage's input, every other cell that kept its
# master and place there is locked too: on run H's repair and fix, the legalizer pushed 473 and 503
# routed patch cells aside for about 30 new and resized ones, and each pass routed 900 nets again.
# On a routed top, the cells also stay clear of the supply's via stacks.
proc legalize_repair {start_cells {places {}} {routed 0}} {
  set block [ord::get_db_block]
  set reverted 0
  set locked {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]
        && [dict get $places [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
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
  set keepouts [block_clock_wires]
  if {$routed} {
    lappend keepouts {*}[block_supply_stacks]
  }
  detailed_placement -max_displacement $::repair_displacement
  unblock $keepouts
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

# Legalize the given cells with every other placed cell locked
# The cells stay clear of the clock tree's low wires and of the supply's via stacks, since this runs
# on routed tops only.
proc legalize_alone {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set keepouts [block_clock_wires]
  lappend keepouts {*}[block_supply_stacks]
  detailed_placement -max_displacement $::repair_displacement
  unblock $keepouts
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
  if {![info exists eco_cell_places]} {
    set eco_cell_places $start_cells
  }
  set unrouted 0
  foreach inst [changed_cells $eco_cell_places] {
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
  set eco_cell_places [cell_places]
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
    if {[regexp {\[ERROR [A-Z]+-[0-9]+\][^\n]*} $output error_line]} {
      error "[lindex $command 0] stopped: $error_line"
    }
    return
  }
  error "[lindex $command 0] stopped 20 times on nets whose global routes lost pins"
}

# List the cells whose inputs a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Remove the chains of buffers that setup repair strings on one net
# repair_timing put up to 16 buffers of the smallest size in a row on a 40 um net, and a fresh session
# read that path 1.9 ns slower. A repair buffer of this ECO belongs to a chain when it drives only
# another repair buffer, or is the only load of one. The release's own repair buffers are start cells
# and stay. Each is taken out by hand, its loads moved to its input net: remove_buffers destroys nets,
# which broke the incremental route that was open (GRT-0229). The emptied nets are returned, for the
# caller to destroy once that route has ended.
proc remove_buffer_chains {start_cells} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [dict exists $start_cells [$inst getName]]
      || [$inst isDoNotTouch]} {
      continue
    }
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
      continue
    }
    set loads [net_loads $output_net]
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])
      || ([llength [net_loads $input_net]] == 1 && $driver ne "" && $driver ne "NULL"
        && [string match rebuffer* [[$driver getInst] getName]])} {
      lappend chain $inst
    }
  }
  set emptied {}
  foreach inst $chain {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    lappend emptied $output_net
  }
  puts "ECO: removed [llength $chain] repair buffers in chains"
  return $emptied
}

# List the cells that are new, resized or moved since a record of places
proc changed_cells {places} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $places $name]
      || [dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Record every cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Write a record of places as read_start_cells reads it
proc write_cell_places {path places} {
  set stream [open $path w]
  dict for {name entry} $places {
    puts $stream "$name [lindex $entry 0] [join [lindex $entry 1]]"
  }
  close $stream
}

# List a wire's shapes, each as a layer and a box or as a via and its point
# The path iterator leaves out the patches that the detailed router adds for minimum area (RECT in a
# DEF's routing, 41,027 of them in the release's top), so wire_patches reads those from the wire's
# opcodes. A net held without them let the router draw over them, unmarked.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point x] [$point y] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [[$via getBottomLayer] getName]]
      } else {
        lappend shapes [list box [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [[$path_shape cget -layer] getName]]
      }
    }
  }
  return [concat $shapes [wire_patches $wire]]
}

# List the patch rectangles of a wire, each as a layer and a box
# A patch is stored as four offsets from the wire's last point, on the layer of its path. The
# opcodes are those of the database's wire encoding: 0 path, 1 short, 2 junction, 4 x, 5 y, 7 via,
# 8 technology via, 13 virtual wire and 14 rectangle, each with its operand in the data.
proc wire_patches {wire} {
  set tech [[ord::get_db] getTech]
  set block [$wire getBlock]
  set patches {}
  set layer NULL
  set x 0
  set y 0
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
      }
      1 - 2 - 13 {
        set layer NULL
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      7 - 8 {
        set via [expr {$opcode == 8 ? [odb::dbTechVia_getTechVia $tech $data] : [odb::dbVia_getVia $block $data]}]
        if {$layer ne "NULL"} {
          set bottom [$via getBottomLayer]
          set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        }
      }
      14 {
        # Stop where the layer is not known rather than drop the patch
        if {$layer eq "NULL"} {
          error "patch of net [[$wire getNet] getName] after a junction or short, on no known layer"
        }
        set offsets [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        lappend patches [list box $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] \
          [$layer getName]]
        incr index 3
      }
    }
  }
  return $patches
}

# Hold every routed net that the change leaves alone as fixed wiring
# The detailed router rips up any net round a marker, the clock tree's root nets too, and with the
# patch's cells among the tree's wires it left 32 to 66 markers that it never cleared. A held net is
# special for one routing session, so that the router sees its wires as fixed shapes and routes only
# the rest. Nets on the changed cells are routed, with what wire they have. A signal net with a low
# wire over a changed cell may block that cell's pins, so it is unrouted and routed again instead,
# within its stored guides and the global cells of its old wire. Its stored guides alone missed a pin
# of net6208 in run H's repair, and the router refused them (DRT-0218) in every round.
# Clock nets stay held, and the patch keeps its cells from under them. The router stops on the guides
# of a special net (DRT-0218), so held nets' guides are written to a file for release_wires, and each
# held wire is detached from its net until release_wires, in the same session.
proc hold_wires {cells guide_file free_nets} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    bin_box boxes $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set low_layers {Metal1 Metal2}

  # Clear the access points that the release's routing stored
  # With them in the database, the router corrupted its heap while writing new ones (SIGABRT in
  # dbITerm::setAccessPoint), as a session read from DEF, which has none, does not.
  set pattern_count 0
  foreach inst [$block getInsts] {
    set pattern_count [expr {max($pattern_count, [$inst getPinAccessIdx] + 1)}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index < $pattern_count} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  # Hold or unroute each routed net
  set held {}
  set crossing {}
  set stream [open $guide_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL" || [dict exists $touched [$net getName]]
      || [dict exists $free_nets [$net getName]]} {
      continue
    }
    set shapes [wire_shapes [$net getWire]]
    set clock [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
    if {!$clock && [shapes_cross $shapes $boxes $bin $low_layers]} {
      guide_from_wire $net 0
      odb::dbWire_destroy [$net getWire]
      lappend crossing [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        # Give the box a direction, 1 for horizontal and 2 for vertical
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction
      }
    }
    puts $stream [list net [$net getName]]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $stream [list guide [$net getName] [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    dict set ::eco_held_wires [$net getName] $wire
    $net setSpecial
    lappend held $net
  }
  close $stream
  puts "ECO: held [llength $held] routed nets, unrouted [llength $crossing] signal nets over [llength $cells]\
    changed cells"
}

# Add a box to a set binned by squares of a given side, for shapes_cross
proc bin_box {boxes_name bin x1 y1 x2 y2} {
  upvar $boxes_name boxes
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      dict lappend boxes "$x $y" [list $x1 $y1 $x2 $y2]
    }
  }
}

# Tell whether any shape on the given layers crosses a box of a binned set
proc shapes_cross {shapes boxes bin layers} {
  foreach shape $shapes {
    if {[lindex $shape end] ni $layers} {
      continue
    }
    lassign [lrange $shape end-4 end-1] x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        if {![dict exists $boxes "$x $y"]} {
          continue
        }
        foreach box [dict get $boxes "$x $y"] {
          lassign $box bx1 by1 bx2 by2
          if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Route the unrouted nets in detail with every other net held, and count the markers
# The free nets are not held either. The router's log is captured, since it names each net whose
# guides it refuses (DRT-0218): those are returned with the markers, or an empty count if the router
# stopped on them.
proc route_held {stage cells free_nets} {
  set held_file $::build_dir/${stage}_held.txt
  hold_wires $cells $held_file $free_nets

  # Capture the router's log
  # The capture returns an error's message in place of the result.
  set markers [with_output_to_variable output [list route_in_detail $stage]]
  puts $output
  release_wires $held_file
  set refused {}
  foreach {all name} [regexp -all -inline {Guide is not connected to design for net (\S+)} $output] {
    lappend refused $name
  }
  if {![string is integer -strict $markers]} {
    if {[llength $refused] == 0} {
      error "detailed routing stopped: $markers"
    }
    set markers ""
  }
  return [list $markers $refused]
}

# Replace a routed net's guides by the global cells that its wire passes, or add those cells
# A kept net's guides come from the release's global route, before its fix stages resized and moved
# cells, so they may miss a pin once the net is free. Its wire reaches every pin, so guides drawn
# round the wire do too.
proc guide_from_wire {net {clear 1}} {
  set block [ord::get_db_block]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  if {$clear} {
    $net clearGuides
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign [lrange $shape end-4 end-1] x1 y1 x2 y2
    set box [odb::Rect]
    $box init [expr {$x1 / $step * $step}] [expr {$y1 / $step * $step}] \
      [expr {($x2 / $step + 1) * $step}] [expr {($y2 / $step + 1) * $step}]
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      odb::dbGuide_create $net $bottom $top $box 0
      odb::dbGuide_create $net $top $bottom $box 0
    } else {
      set layer [lindex $shape 1]
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
}

# Give the held nets back their wires and guides
proc release_wires {guide_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set released 0
  set stream [open $guide_file]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set net [$block findNet [lindex $line 1]]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      [dict get $::eco_held_wires [$net getName]] attach $net
      incr released
      continue
    }
    lassign $line kind name layer via_layer x1 y1 x2 y2 congested to_term jumper
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  close $stream
  puts "ECO: released $released held nets"
}

# Keep cells from under the clock tree's low wires while legalizing
# The tree's nets have double spacing, and a new cell under one of their Metal2 wires leaves the
# router a pin that it can reach only by moving the tree. Each low shape of a clock net becomes a
# placement blockage, 0.5 um wider on each side, until unblock removes them.
proc block_clock_wires {} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape end] ni {Metal1 Metal2}} {
        continue
      }
      lassign [lrange $shape end-4 end-1] x1 y1 x2 y2
      lappend keepouts [odb::dbBlockage_create $block [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]
    }
  }
  puts "ECO: [llength $keepouts] placement blockages over the clock tree's low wires"
  return $keepouts
}

# Keep moved cells from under the supply's via stacks on a routed top
# Each stack from a Metal1 rail to a TopMetal1 stripe covers Metal2 to Metal5 over the stripe's 4 um
# width, so a pin under it, or beside it at the rail, is reached only round the stack. On a routed
# top the nets there are held, and in run R's repair pass a resized buffer that moved beside a stack
# left two shorts against it through the last ten rounds, with the nets within 2 um free. Each
# stack's Metal1 via becomes a placement blockage, 0.5 um wider on each side, which covers both rows
# at the rail, until unblock removes them.
proc block_supply_stacks {} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
        lappend keepouts [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [$shape yMin] \
          [expr {[$shape xMax] + $margin}] [$shape yMax]]
      }
    }
  }
  puts "ECO: [llength $keepouts] placement blockages over the supply's via stacks"
  return $keepouts
}

# Remove the blockages of block_clock_wires and block_supply_stacks
proc unblock {keepouts} {
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the loads of each signal net over the fanout limit, in clusters by place
# The mend moved the register file's status receivers to the control reset, whose root gate then
# drove 77 reset pins against the kit's limit of 8, and repair_design leaves such a net alone while it
# is kept. Antenna diodes do not count as loads. The patch's first repair step calls this once, since
# the later passes connect no new loads: their repairs clone no gates, and the close pass only resizes
# and moves cells.
set eco_fanout_limit 8
set eco_fanout_master sg13g2_buf_4

# Split loads into clusters of at most the limit, halving across the longer side
proc split_cluster {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [lindex $item 1] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set groups [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * $limit}]
  if {$half >= [llength $items]} {
    set half [expr {[llength $items] / 2}]
  }
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_cluster [lrange $sorted $half end] $limit]]
}

# Give each cluster a buffer at its centre, and the buffers clusters of their own while too many
proc buffer_fanout {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_fanout_master]
  set buffers {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
        set box [$iterm getBBox]
        lappend items [list $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {[llength $items] <= $::eco_fanout_limit} {
      continue
    }
    puts "ECO: [$net getName] drives [llength $items] loads, over the limit of $::eco_fanout_limit"
    while {[llength $items] > $::eco_fanout_limit} {
      set next {}
      foreach cluster [split_cluster $items $::eco_fanout_limit] {
        set x 0
        set y 0
        foreach item $cluster {
          lassign [lindex $item 1] item_x item_y
          set x [expr {$x + $item_x / double([llength $cluster])}]
          set y [expr {$y + $item_y / double([llength $cluster])}]
        }
        while {[$block findInst eco_fanout_[incr count]] ne "NULL"} {}
        set buffer [odb::dbInst_create $block $master eco_fanout_$count]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block eco_fanout_${count}_X]
        $branch setSigType [$net getSigType]
        foreach item $cluster {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
        lappend buffers $buffer
        lappend next [list [$buffer findITerm A] [list [expr {round($x)}] [expr {round($y)}]]]
      }
      set items $next
    }
  }
  global_connect
  puts "ECO: placed [llength $buffers] buffers on nets over the fanout limit"
  return $buffers
}

# Record the places that a start cell may grow into without moving
# A kept cell on a last setup path may take a stronger size only where its wider outline stays clear
# of every other cell but fill, of the clock tree's low wires and of the supply's via stacks, which
# the legalization keeps clear. A start cell that legalization moves counts against the ECO's bound on
# moved cells.
proc record_occupied {} {
  global eco_occupied eco_occupied_bin
  set block [ord::get_db_block]
  set eco_occupied_bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set eco_occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::filler_cells} {
      continue
    }
    set box [$inst getBBox]
    bin_box eco_occupied $eco_occupied_bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set keepouts [block_clock_wires]
  lappend keepouts {*}[block_supply_stacks]
  foreach blockage $keepouts {
    set box [$blockage getBBox]
    bin_box eco_occupied $eco_occupied_bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  unblock $keepouts
}

# Tell whether a placed cell could take a wider master where it stands
proc grows_in_place {inst master} {
  global eco_occupied eco_occupied_bin
  set box [$inst getBBox]
  set x1 [$box xMax]
  set x2 [expr {[$box xMin] + [$master getWidth]}]
  if {$x2 <= $x1} {
    return 1
  }
  if {[$inst getOrient] ni {R0 MX}} {
    return 0
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  set core [[ord::get_db_block] getCoreArea]
  if {$x2 > [$core xMax]} {
    return 0
  }
  if {[shapes_cross [list [list $x1 $y1 $x2 $y2 cell]] $eco_occupied $eco_occupied_bin cell]} {
    return 0
  }
  return 1
}
