# Top routing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

# Load the clock tree, the constraints with the built tree and the wire model
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Protect the lanes' inputs and the gates that the lanes drive with antenna diodes
# The lane abstract states no antenna values, so check_antennas cannot see a long top wire into a
# lane input, nor a lane output driving a long wire into a top gate. A diode beside each of those
# pins covers both.
set diode_master [[ord::get_db] findMaster $diode_cell]
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne [$iterm getInst]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master antenna_[incr diodes]]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
puts "Placed $diodes antenna diodes beside the lanes' pins"
global_connect
detailed_placement
check_placement

# Route globally on Metal2 to Metal5 with the derated layers
# The route stops here on any overflow, since detailed routing would not close it.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global_route
report_stage_time global_route

# Repair slew and load on the routed wires, then route again
# Within an incremental route, repair_design legalizes its own buffers with the placer's short
# search, which fails on the buffers that it puts over the lanes, so it runs outside one.
repair_design

# Move the repair's buffers off the blocks, then legalize
# Repair buffers long wires at points along their route, some of which lie over a lane, an SRAM or
# a channel blockage, where the detailed placer finds no row within its search.
proc move_off_blocks {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    for {set pass 0} {$pass < 4} {incr pass} {
      lassign [$inst getLocation] x y
      set inside ""
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        break
      }
      lassign $inside lx ly ux uy
      set exits [list [list [expr {$x - $lx}] [expr {$lx - $margin}] $y] [list [expr {$ux - $x}] [expr {$ux + $margin}] $y] \
        [list [expr {$y - $ly}] $x [expr {$ly - $margin}]] [list [expr {$uy - $y}] $x [expr {$uy + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "Moved $moved cells off the blocks"
}
move_off_blocks
detailed_placement -max_displacement $repair_displacement
global_route -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair setup and hold at both corners, and reroute what changed
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_route_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners 7_global_repair
report_top_insertion 7_global_repair $::env(LANE_TREE_REPORT)
write_db $build_dir/7_1_global_route.odb
report_stage_time global_repair

# Repair antennas with diodes and reroute the changed nets
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas
report_stage_time antennas

# Route in detail
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/reports/7_route_drc.rpt]} {
  set stream [open $build_dir/reports/7_route_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
puts "Detailed routing left $markers markers"
check_antennas
report_stage_time detailed_route

# Fill the empty sites without decap
# Decap cells break the kit's rule M1.b beside routed Metal1, so only plain fill is used.
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/7_route.odb
report_stage_time route
