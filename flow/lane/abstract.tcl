# Lane abstract for the top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Time the placed lane at the one corner of this session
# A session with several corners gives the fast view the slow clock-to-output delays.
set corner [lindex $corners 0]
read_db $build_dir/5_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# Keep the clock port's driving cell and source latency out of every arc
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

# Write the timing model, then the LEF once
write_timing_model -library_name stm_lane_$corner -cell_name stm_lane $build_dir/stm_lane_$corner.lib
puts "Wrote $build_dir/stm_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/stm_lane.lef
  puts "Wrote $build_dir/stm_lane.lef"
}
report_stage_time abstract_$corner
