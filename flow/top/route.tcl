# Top routing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/blocks.tcl
source [file dirname [info script]]/../resize.tcl

# Load the clock tree, the constraints with the built tree and the wire model
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the lane outputs that drive long top wires
# The lane's views give its outputs no slew or load limit, so repair cannot see them. Left to the
# wires, the scan outputs that chain the lanes drove up to 600 fF at 1.3 to 2.1 ns of slew once
# extracted. A strong buffer beside each lane output whose net spans more than the settings' length
# takes the wire, and repair at global route then sees it. The span is the half perimeter of the
# net's pins, since no parasitics are estimated before the first global route.
set lane_buffers 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set span [net_span $net]
    if {$span <= $lane_output_span} {
      continue
    }
    buffer_driver $iterm $lane_output_buffer lane_output_[incr lane_buffers]
    puts [format "Buffered %s/%s, %.0f um of net" $lane [[$iterm getMTerm] getName] $span]
  }
}
puts "Buffered $lane_buffers lane outputs"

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
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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
move_off_blocks
detailed_placement
check_placement

# Route globally on Metal2 to Metal5 with the derated layers
# With Metal5 as the global router's top layer, the spine between the SRAMs overflowed and long
# nets were sent round the lanes, so the settings name an empty TopMetal1 as the top layer.
# The route stops here on any overflow, since detailed routing would not close it.
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global_route
report_stage_time global_route

# Repair slew, load and wire length on the routed wires, then legalize and reroute what changed
# Repair legalizes its own buffers with the placer's short search. A buffer on a net that detours
# round a lane can land over the lane beyond that search (DPL-0036), so the buffers are moved to
# the nearest block edge and legalized with a wider search.
if {[catch {repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "Repair left cells that its legalization could not place: $message"
}
move_off_blocks
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners 7_global_design

# Repair setup and hold at both corners, and reroute what changed
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
move_off_blocks
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_route_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners 7_global_repair
report_top_insertion 7_global_repair $::env(LANE_TREE_REPORT)

# Stop on an illegal cell or one over a block
check_placement
set misplaced [cells_on_blocks]
if {$misplaced > 0} {
  error "$misplaced cells lie over a block or blockage after repair"
}
write_db $build_dir/7_1_global_route.odb
report_stage_time global_repair

# Repair antennas with diodes and reroute the changed nets
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas
report_stage_time antennas

# Route in detail on the signal layers alone
# The detailed router takes its layers from set_routing_layers, which names TopMetal1 until here.
route_in_detail 7_route
check_antennas
report_stage_time detailed_route

# Fill the empty sites without decap
# Decap cells break the kit's rule M1.b beside routed Metal1, so only plain fill is used.
filler_placement $filler_cells
global_connect
check_placement
set misplaced [cells_on_blocks]
if {$misplaced > 0} {
  error "$misplaced cells lie over a block or blockage after fill"
}

write_db $build_dir/7_route.odb
report_stage_time route
