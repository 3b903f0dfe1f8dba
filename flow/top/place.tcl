# Top placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../capture.tcl
source [file dirname [info script]]/../ties.tcl
set step $::env(PLACE_STEP)

# Load the checkpoint, the constraints and the wire model
if {$step eq "global"} {
  read_db $build_dir/4_pdn.odb
} else {
  read_db $build_dir/5_1_global_place.odb
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Derate routing resources for the congestion estimate
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # Place each capture register beside the read-data pin that it loads
  place_sram_registers $sram_master A_DOUT $capture_free_rows $capture_rows

  # Buffer the ports, then place by wire length, timing and congestion
  buffer_ports -inputs -outputs
  global_placement -density $place_density -routability_driven -timing_driven \
    -pad_left $place_pad -pad_right $place_pad

  # Regroup the tie cells by location
  regroup_tie_cells {sg13g2_tiehi sg13g2_tielo} $tie_fanout $tie_span
  report_placement 5_1_global_place
  write_db $build_dir/5_1_global_place.odb
  report_stage_time global_place
  exit
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_stage_time place_repair_design

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
report_placement 5_place
report_stage_time place_repair_timing

# Estimate congestion with a global route
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/5_place_congestion.rpt
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
report_stage_time place
