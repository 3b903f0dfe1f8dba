# Top abstract for chip integration

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Time the top at the one corner of this session
# A session with several corners gives the fast view the slow clock-to-output delays.
set corner [lindex $corners 0]
set final_db $::env(ABSTRACT_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Add the PLL and lane views at the typical corner
# The flow's set-up adds them at the slow and fast corners only, which its stages time.
if {$corner eq "typ"} {
  read_liberty -corner typ $::env(PLL_LIB_TYP)
  read_liberty -corner typ $::env(LANE_LIB_TYP)
}

read_db $final_db
source $platform/setRC.tcl

# Time the routed top with its tree and extracted wires
# The slow and fast views take the extreme-capacitance copies of the parasitics, the typical one the
# nominal file. The SDC's port delays follow the clock arrival, so it is read once the parasitics are
# in, and the parasitics are read once more for its output loads.
set spef $::env(ABSTRACT_SPEF_$corner)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
puts "Timing [file tail $final_db] at the $corner corner with $spef"

# Keep the clock ports' driving cell and source latency out of every arc
set_drive 0 [get_ports {ref_clk ctrl_clk scan_clk}]
set_clock_latency -source 0 [all_clocks]

# Write the timing model, then the LEF once
write_timing_model -library_name huangshan_stm_$corner -cell_name huangshan_stm $view_dir/huangshan_stm_$corner.lib
puts "Wrote $view_dir/huangshan_stm_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/huangshan_stm.lef
  puts "Wrote $view_dir/huangshan_stm.lef"
}
report_stage_time abstract_$corner
