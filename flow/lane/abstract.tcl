# Lane abstract for the top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Time the lane at the one corner of this session
# A session with several corners gives the fast view the slow clock-to-output delays.
set corner [lindex $corners 0]
set stage $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/$stage.odb
source $platform/setRC.tcl

# Time the placed lane with an ideal clock, or the routed lane with its tree and extracted wires
# The slow and fast views take the extreme-capacitance copies of the parasitics, the typical one the
# nominal file.
if {$stage eq "8_final"} {
  set spef $build_dir/8_final.spef
  if {$corner in {slow fast}} {
    set spef $build_dir/8_final_$corner.spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef
} else {
  read_sdc $sdc_file
  estimate_parasitics -placement
}

# Keep the clock port's driving cell and source latency out of every arc
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

# Write the timing model, then the LEF once
write_timing_model -library_name stm_lane_$corner -cell_name stm_lane $view_dir/stm_lane_$corner.lib
puts "Wrote $view_dir/stm_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/stm_lane.lef
  puts "Wrote $view_dir/stm_lane.lef"
}
report_stage_time abstract_${stage}_$corner
