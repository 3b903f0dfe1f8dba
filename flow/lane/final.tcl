# Lane final database and timing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../extraction.tcl

read_db $build_dir/7_fix2.odb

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

# Time the lane with the built tree
# The SDC's port delays follow the clock arrival, so it is read once the parasitics are in.
# Its output loads are then timed wrongly until the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_final_$corner.spef
}
report_corners 8_final
report_insertion_delay 8_final
report_design_area
report_stage_time final
