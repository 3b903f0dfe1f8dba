# Parasitic extraction of a routed level

source [file dirname [info script]]/common.tcl

# Extract the routed database with the kit's rules
# Extraction drops the router's patches from the database, so this session writes no database.
set input $::env(EXTRACT_INPUT)
read_db $build_dir/$input.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$input.spef
puts "Wrote $build_dir/$input.spef"
report_stage_time extract_$input
