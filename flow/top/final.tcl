# Top final database and timing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../extraction.tcl

# Read the last fix pass, or the stage that FINAL_INPUT names
set final_input 7_fix2
if {[info exists ::env(FINAL_INPUT)]} {
  set final_input $::env(FINAL_INPUT)
}
read_db $build_dir/$final_input.odb

# Write the final database and DEF
# Both are written before extraction, which drops the router's patches from the database.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
puts "Wrote $build_dir/8_final.odb, 8_final.def and 8_final.v"

# Extract parasitics with the kit's rules, and read them at both corners
extract_with_kit_rules $build_dir/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_final_$corner.spef
}

# Time the top with the built tree
# The SDC's port delays follow the clock arrival, so it is read once the parasitics are in.
# Its output loads are then timed wrongly until the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_final_$corner.spef
}
report_corners 8_final
report_top_insertion 8_final $::env(LANE_TREE_REPORT)

# Report the forwarded clock's edge against the mean arrival at the core's registers
# The camera and stream budgets count from that mean, so this offset goes to chip integration with them.
# The edge is read at the output buffer 50 um from the port, since the port's generated clock mixes the
# two corners' latencies in one session.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set stream [open $build_dir/reports/8_final_forwarded_clock.rpt w]
set core_flops [dict get [core_sinks] flops]
set port_driver [[[[ord::get_db_block] findBTerm clk_core_out] getNet] getFirstOutput]
set port_driver_pin [get_pins [[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]]
foreach corner $corners {
  set edge [clock_time $port_driver_pin $corner]
  set mean [lindex [arrival_spread $core_flops $corner] 1]
  set line [format "8_final %s clk_core_out: %.3f ns at the port's buffer, core registers' mean %.3f ns, offset %+.3f ns" \
    $corner $edge $mean [expr {$edge - $mean}]]
  puts $line
  puts $stream $line
}
close $stream
unset_case_analysis [get_ports {test_mode scan_en}]
report_design_area
report_stage_time final
