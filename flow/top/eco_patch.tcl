# Functional ECO on the signed-off top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/../resize.tcl
source [file dirname [info script]]/blocks.tcl
source [file dirname [info script]]/eco_common.tcl
package require json

# Load the signed-off top and the netlist difference
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_eco_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $::env(ECO_DIFF)]
set diff [json::json2dict [read $stream]]
close $stream
puts "ECO: add [llength [dict get $diff added]] cells, remove [llength [dict get $diff removed]],\
  reconnect [llength [dict get $diff reconnect]] pins"

# Record every cell of the start database with its master and place
set start_cells [cell_places]
write_cell_places $build_dir/reports/9_patch_start_cells.txt $start_cells

# Start the global router's record of changed nets
remove_fillers
set_global_route_layers
global_route -start_incremental

# Tell repeaters that the flow added from cells of the netlist
# Synthesis names its cells _N_. A buffer of another name was added by repair or the fix stage, and
# its output carries the same signal as its input.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] && ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

# List the nets that carry the same signal as a net, through the flow's repeaters
proc equivalent_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# Find the database net of a source in the old netlist
# A port's own net feeds only its port buffer, so its loads take the buffer's output.
proc source_net {ref} {
  if {[dict exists $ref port]} {
    set net [[$::block findBTerm [dict get $ref port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
    return $net
  }
  if {[dict exists $ref new]} {
    return [$::block findNet [dict get $::new_outputs [dict get $ref new] [dict get $ref pin]]]
  }
  set inst [$::block findInst [dict get $ref inst]]
  if {$inst eq "NULL"} {
    if {![dict exists $ref alternative]} {
      error "ECO: source [dict get $ref inst] is not in the database"
    }
    return [source_net [dict get $ref alternative]]
  }
  set net [[$inst findITerm [dict get $ref pin]] getNet]
  if {$net eq "NULL"} {
    error "ECO: source [dict get $ref inst]/[dict get $ref pin] drives no net"
  }
  return $net
}

# Give a point's distance to a net's driver, in database units
proc driver_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "" || $driver eq "NULL"} {
    return 0
  }
  set box [[$driver getInst] getBBox]
  return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
}

# Clock each new flop from a leaf of the existing tree near it
# The kit's fanout limit of 8 binds the tree too, and the tree's leaves round the patch are full. A
# new flop therefore takes a leaf buffer of the ECO's own within the settings' cluster diameter, or a
# new one, of the size of the tree's leaf buffers, hung on the nearest branch net with room. Such a
# leaf is a sibling of the tree's own leaves, one level below the same branch.
set eco_leaves {}

# Tell a net that drives a repeater with loads of its own
# The tree builder's dummy loads are buffers without an output net, and do not count.
proc drives_repeaters {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]
      && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Tell a branch, a net whose repeaters are all leaf buffers
# A net one level higher, whose buffers drive leaf buffers and a flop or two directly, is no
# branch: a new leaf hung there clocks its flops a buffer early, 0.13 to 0.36 ns before the flops
# round them on the extracted top.
proc is_branch {net} {
  set leaf_buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return 0
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
      continue
    }
    if {[drives_repeaters $out]} {
      return 0
    }
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $::scan_masters} {
        incr leaf_buffers
        break
      }
    }
  }
  return [expr {$leaf_buffers > 0}]
}

# Take the nearest leaf net of the tree with room, where no branch has room for a new leaf buffer
# The control tree's branches drive eight leaf buffers each, and its leaf nets hold six flops on
# average, so a new control flop joins the flops of a leaf net and arrives with them.
proc tree_leaf {root x y} {
  set best ""
  foreach net [equivalent_nets $root] {
    set loads [net_loads $net]
    if {[llength $loads] >= $::cts_cluster_size || [drives_repeaters $net]} {
      continue
    }
    set flops 0
    foreach load $loads {
      if {[[$load getMaster] getName] in $::scan_masters} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    if {$best eq "" || [driver_distance $net $x $y] < [driver_distance $best $x $y]} {
      set best $net
    }
  }
  if {$best eq ""} {
    error "ECO: no branch or leaf net with room below [$root getName]"
  }
  puts [format "ECO: clock leaf net %s, %.1f um from its driver" [$best getName] \
    [expr {[driver_distance $best $x $y] / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

proc clock_leaf {root x y} {
  set diameter [expr {$::cts_cluster_diameter * [$::block getDbUnitsPerMicron]}]
  foreach leaf $::eco_leaves {
    set net [[$leaf findITerm X] getNet]
    lassign [$leaf getLocation] lx ly
    if {[llength [net_loads $net]] < $::cts_cluster_size && abs($lx - $x) + abs($ly - $y) <= $diameter} {
      return $net
    }
  }
  set best ""
  foreach net [equivalent_nets $root] {
    if {[llength [net_loads $net]] >= $::cts_cluster_size || ![is_branch $net]} {
      continue
    }
    if {$best eq "" || [driver_distance $net $x $y] < [driver_distance $best $x $y]} {
      set best $net
    }
  }
  if {$best eq ""} {
    return [tree_leaf $root $x $y]
  }
  set sibling ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set sibling [$iterm getInst]
    }
  }
  set leaf [odb::dbInst_create $::block [$sibling getMaster] eco_clock_leaf_[expr {[llength $::eco_leaves] + 1}]]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $best
  set net [odb::dbNet_create $::block [$leaf getName]_net]
  $net setSigType CLOCK
  [$leaf findITerm X] connect $net
  lappend ::eco_leaves $leaf
  lappend ::new_cells $leaf
  puts [format "ECO: clock leaf %s on branch %s, %.1f um from the branch's driver" [$leaf getName] [$best getName] \
    [expr {[driver_distance $best $x $y] / double([$::block getDbUnitsPerMicron])}]]
  return $net
}

# Create the new cells and their output nets
set new_outputs [dict create]
set new_cells {}
foreach cell [dict get $diff added] {
  set master_name [dict get $cell master]
  if {[dict get $cell register]} {
    set master_name [dict get $scan_twins $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend new_cells $inst
  dict for {pin net_name} [dict get $cell outputs] {
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $pin] connect $net
    dict set new_outputs [dict get $cell name] $pin $net_name
  }
}
puts "ECO: created [llength $new_cells] cells"

set scan_masters [dict values $scan_twins]
set anchor_fanout 16

# Collect each new cell's drivers and sinks in the start database
# Clock and reset pins and drivers of wide nets say nothing of where a cell belongs: a flop's clock
# root at the die's edge pulled the new flops a millimetre away from their logic.
set driver_points [dict create]
set sink_points [dict create]
foreach cell [dict get $diff added] {
  set points {}
  dict for {pin ref} [dict get $cell inputs] {
    if {$pin in {CLK RESET_B} || [dict exists $ref const] || [dict exists $ref new]} {
      continue
    }
    set net [source_net $ref]
    set driver [$net getFirstOutput]
    if {$driver ne "" && $driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]
      && [llength [$net getITerms]] <= $anchor_fanout} {
      lappend points [[$driver getInst] getLocation]
    }
  }
  dict set driver_points [dict get $cell name] $points
  dict set sink_points [dict get $cell name] {}
}
foreach item [dict get $diff reconnect] {
  set ref [dict get $item source]
  if {[dict exists $ref new] && [dict exists $item inst]} {
    set sink [$block findInst [dict get $item inst]]
    if {![[$sink getMaster] isBlock]} {
      dict lappend sink_points [dict get $ref new] [$sink getLocation]
    } else {
      set box [[$sink findITerm [dict get $item pin]] getBBox]
      dict lappend sink_points [dict get $ref new] [list [$box xMin] [$box yMin]]
    }
  }
}
set new_sinks [dict create]
foreach cell [dict get $diff added] {
  dict for {pin ref} [dict get $cell inputs] {
    if {[dict exists $ref new]} {
      dict lappend new_sinks [dict get $ref new] [dict get $cell name]
    }
  }
}

# Place each new cell at the mean of its drivers, new ones included, over a few passes
# A cell placed among its drivers and its sinks spread a chain of new gates along its way to a far
# sink, so that weak gates drove 300 to 900 um nets. Placed among its drivers, a chain stays by its
# logic, and its last gate drives the long net, which repair can buffer. A cell with no placed driver
# takes the mean of its sinks.
set places [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach cell [dict get $diff added] {
    set name [dict get $cell name]
    set points [dict get $driver_points $name]
    dict for {pin ref} [dict get $cell inputs] {
      if {[dict exists $ref new] && [dict exists $places [dict get $ref new]]} {
        lappend points [dict get $places [dict get $ref new]]
      }
    }
    if {[llength $points] == 0} {
      set points [dict get $sink_points $name]
      if {[dict exists $new_sinks $name]} {
        foreach other [dict get $new_sinks $name] {
          if {[dict exists $places $other]} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "ECO: no place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Connect the new cells' inputs, each to the nearest net that carries its source
# Constants get a tie cell of their own beside the pin.
set ties 0
foreach cell [dict get $diff added] {
  set inst [$block findInst [dict get $cell name]]
  lassign [$inst getLocation] x y
  dict for {pin ref} [dict get $cell inputs] {
    if {[dict exists $ref const]} {
      set tie_master [expr {[dict get $ref const] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] eco_tie_[incr ties]]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_tie_${ties}_net]
      [$tie findITerm [expr {[dict get $ref const] eq "1" ? "L_HI" : "L_LO"}]] connect $net
      lappend new_cells $tie
    } elseif {$pin eq "CLK"} {
      set net [clock_leaf [source_net $ref] $x $y]
    } else {
      set best ""
      foreach net [equivalent_nets [source_net $ref]] {
        if {$best eq "" || [driver_distance $net $x $y] < [driver_distance $best $x $y]} {
          set best $net
        }
      }
      set net $best
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO: connected the new cells, with $ties tie cells"

# Reconnect the kept cells' pins whose source changed
set touched_nets [dict create]
foreach item [dict get $diff reconnect] {
  set iterm [[$block findInst [dict get $item inst]] findITerm [dict get $item pin]]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] 1
  }
  $iterm disconnect
  $iterm connect [source_net [dict get $item source]]
}
puts "ECO: reconnected [llength [dict get $diff reconnect]] pins"

# Take each removed register out of its scan chain
# Its successor's scan input moves to the register's own scan input net.
set removed_flops [dict create]
foreach name [dict get $diff registers_removed] {
  set inst [$block findInst $name]
  set scan_net [[$inst findITerm SCD] getNet]
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
      $load disconnect
      $load connect $scan_net
    }
  }
  dict set touched_nets [$scan_net getName] 1
  dict set removed_flops $name 1
}

# Remove the old logic that nothing reads any more
# The difference names tie cells among the removed, since it reads their loads as taking a constant
# in either netlist. A tie cell whose net still has a kept load stays: removing one left four staging
# registers' RESET_B undriven. Any other removed cell with a kept load is a fault of the difference.
# Repeaters, hold buffers and diodes of the flow do not count as loads, since the sweep below removes
# those that the change leaves without one.
set removing [dict create]
foreach name [dict get $diff removed] {
  dict set removing $name 1
}
set removed {}
set kept_ties 0
foreach name [dict get $diff removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set kept_loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![dict exists $removing [$load_inst getName]]
          && [[$load_inst getMaster] getName] ne $diode_cell && ![is_flow_buffer $load_inst]} {
          lappend kept_loads [$load_inst getName]/[[$load getMTerm] getName]
        }
      }
    }
  }
  if {[llength $kept_loads] > 0} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr kept_ties
      continue
    }
    error "ECO: removed cell $name still drives [lrange $kept_loads 0 4]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
puts "ECO: kept $kept_ties tie cells with loads that the difference removed"

# Remove the repeaters, diodes and hold buffers left without a load
set swept 1
while {$swept} {
  set swept 0
  foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $diode_cell || ([$iterm isOutputSignal] && [is_flow_buffer $inst])} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL"} {
            dict set touched_nets [[$other getNet] getName] 1
          }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set swept 1
      }
    }
  }
}
puts "ECO: removed [llength $removed] cells"

# Find the clock domain of a clock pin, named as the chain file names it
# The walk follows each tree cell's clock input up to the domain's clock mux.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] in $::chain_domains} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "ECO: no clock domain for [[$iterm getInst] getName]"
}

# Stitch each new flop into the chain beside the nearest flop of its clock domain
# The new flop takes the scan input of a neighbour whose scan input comes straight from another
# flop's output, and passes its own output on to that neighbour. The chain file of the start gains
# the flop after its predecessor.
proc scan_neighbour {inst} {
  set domain [clock_domain [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate [$::block getInsts] {
    if {[[$candidate getMaster] getName] ni $::scan_masters || $candidate in $::new_cells
      || [dict exists $::stitched [$candidate getName]]} {
      continue
    }
    set scan_net [[$candidate findITerm SCD] getNet]
    if {$scan_net eq "NULL"} {
      continue
    }
    set driver [$scan_net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::scan_masters
      || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    if {[flop_domain_of [$candidate getName]] ne $domain} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Read the chains of the start, flop by flop
set chain_lines {}
set flop_domains [dict create]
set stream [open $::env(ECO_CHAINS)]
while {[gets $stream line] >= 0} {
  lappend chain_lines $line
  if {[regexp {^\s*flop\s+(\S+)\s+(\S+)} $line -> flop domain]} {
    dict set flop_domains $flop $domain
  }
}
close $stream
set chain_domains [lsort -unique [dict values $flop_domains]]
proc flop_domain_of {name} {
  if {[dict exists $::flop_domains $name]} {
    return [dict get $::flop_domains $name]
  }
  return ""
}

set stitched [dict create]
set chain_after [dict create]
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set neighbour [scan_neighbour $inst]
  if {$neighbour eq ""} {
    error "ECO: no chain neighbour for [$inst getName]"
  }
  dict set stitched [$neighbour getName] [$inst getName]
  set neighbour_scan [$neighbour findITerm SCD]
  set previous_net [$neighbour_scan getNet]
  set previous [[$previous_net getFirstOutput] getInst]
  [$inst findITerm SCD] connect $previous_net
  $neighbour_scan disconnect
  $neighbour_scan connect [[$inst findITerm Q] getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach net [equivalent_nets [source_net [dict create port scan_en]]] {
    if {$best eq "" || [driver_distance $net $x $y] < [driver_distance $best $x $y]} {
      set best $net
    }
  }
  [$inst findITerm SCE] connect $best
  dict set touched_nets [$previous_net getName] 1
  dict set chain_after [$previous getName] [$inst getName]
}

# Write the new chain file, each new flop after its predecessor and each chain with its new length
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line]
    continue
  }
  set chain [lindex $chains end]
  if {[regexp {^\s*flop\s+(\S+)} $line -> flop] && [dict exists $removed_flops $flop]} {
    continue
  }
  lappend chain $line
  if {[regexp {^\s*flop\s+(\S+)\s+(\S+)} $line -> flop domain] && [dict exists $chain_after $flop]} {
    lappend chain "  flop [dict get $chain_after $flop] $domain"
  }
  lset chains end $chain
}
set stream [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  set length [llength [lsearch -all -regexp [lrange $chain 1 end] {^\s*flop\s}]]
  regsub {length \d+} [lindex $chain 0] "length $length" header
  puts $stream $header
  foreach line [lrange $chain 1 end] {
    puts $stream $line
  }
}
close $stream
puts "ECO: stitched [dict size $stitched] new flops into the chains"

# Legalize the new cells, spread them by wire length and density, and legalize them again, with
# every start cell locked
# Legalized straight from the planned places, a gate with one near and one far driver sat halfway
# between them, and the patch's worst path crossed four nets of 160 to 290 um. The placer shortens
# such nets and spreads the cells. It starts from legal places: from the planned ones, where many
# cells share a point, it threw cells up to 1.7 mm away.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
set keepouts [block_clock_wires]
detailed_placement -max_displacement {600 600}
global_placement -skip_initial_place -density $eco_place_density
detailed_placement -max_displacement {600 600}
unblock $keepouts
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst 0
set far 0
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    continue
  }
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 50} {
    incr far
  }
}
puts [format "ECO: legalized %d new cells, %d of them over 50 um and the farthest %.1f um from its planned place" \
  [llength $new_cells] $far $worst]
report_stage_time 9_patch_place

# Unroute the changed nets, and route them globally
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach item [dict get $diff reconnect] {
  dict set touched_nets [[[[$block findInst [dict get $item inst]] findITerm [dict get $item pin]] getNet] getName] 1
}
set empty_nets {}
set unrouted 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend empty_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: unrouted $unrouted nets, [dict size $touched_nets] nets touched"
# Only this first incremental route of the session writes a congestion report. Later ones, given a
# file name of their own, wrote their reports to files named by unrelated memory in the working folder.
global_route -end_incremental -congestion_report_file $build_dir/reports/9_patch_congestion.rpt

# Remove the nets that lost every pin
# The router's record still names them until its incremental route ends, which crashed on a net
# removed before (SIGSEGV in updateDirtyRoutes).
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
puts "ECO: removed [llength $empty_nets] nets without pins"

report_stage_time 9_patch_legal
write_db $build_dir/9_patch_legal.odb
