# Top scan stitching

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scan_stitch.tcl
source [file dirname [info script]]/blocks.tcl

# Load the placed top, the constraints and the wire model
read_db $build_dir/5_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Find the clock root of every scan flop and of the lanes
set flops [scan_flops]
set roots {}
foreach flop $flops {
  dict set roots $flop [clock_root [$flop findITerm CLK]]
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_root [clock_root [instance_pin u_lane0 clk]]
puts "Scan flops [llength $flops], clock roots: [lsort -unique [dict values $roots]], lanes on $lane_root"

# Order each domain by location and cut four chains, starting in the lanes' domain
set chain_count 4
set pieces [domain_pieces $flops $roots $lane_root $chain_count]

# Stitch each chain between its scan input and the first lane's scan input
set scan_en_net [port_inner_net scan_en]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  buffered_port_net scan_in\[$k\]
  set lane_input [instance_pin u_lane0 scan_in\[$k\]]
  set scan_in_net [$lane_input getNet]
  if {![net_reaches [[block_port scan_in\[$k\]] getNet] u_lane0/scan_in\[$k\]]} {
    error "scan_in\[$k\] does not reach u_lane0/scan_in\[$k\]"
  }
  $lane_input disconnect
  set chain [stitch_chain chain$k $scan_in_net $scan_en_net [lindex $pieces $k] $roots $lane_root]
  $lane_input connect [dict get $chain end_net]
  puts "Chain $k: [dict get $chain length] top flops, [dict get $chain latches] lockup latches,\
    [dict get $chain wire] um between flops"

  # Check the lane links that the netlist already holds
  set targets {}
  foreach lane [lrange $lanes 1 end] {
    lappend targets $lane/scan_in\[$k\]
  }
  lappend targets scan_out\[$k\]
  foreach lane $lanes target $targets {
    set net [[instance_pin $lane scan_out\[$k\]] getNet]
    if {![net_reaches $net $target]} {
      error "$lane/scan_out\[$k\] does not reach $target"
    }
    dict lappend chain elements [list lane $lane $lane_root]
  }
  lappend chains $chain
}
write_chains $build_dir/scan_chains.txt $chains
global_connect

# Buffer the scan enable and the new loads, then legalize
# A chain's last link runs from the control domain in the west strip to the first lane, and its
# buffers can land over a lane beyond the legalizer's short search (DPL-0036). They are moved to
# the lane's nearest edge and legalized with a wider search.
estimate_parasitics -placement
if {[catch {repair_design} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "Repair left cells that its legalization could not place: $message"
}
move_off_blocks
detailed_placement -max_displacement $repair_displacement
check_placement
if {[cells_on_blocks] > 0} {
  error "cells lie over a block or blockage after stitching"
}
report_stage_time stitch_repair_design

# Report setup in functional mode, then with both test ports free as the flow constrains them
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "== 5_stitch timing, slow corner, func mode"
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports {test_mode scan_en}]
puts "== 5_stitch timing, slow corner, test ports free"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_stitch_electrical.rpt
puts "Slew, capacitance and fanout violators: [sta::max_slew_violation_count],\
  [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
report_design_area

write_db $build_dir/5_stitch.odb
report_stage_time stitch
