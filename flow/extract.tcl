# Parasitic extraction of a routed level

source [file dirname [info script]]/common.tcl

# Extract the routed database with the kit's rules
# Extraction drops the router's patches from the database, so this session writes no database.
# The kit's rules read about 10% more load than the flow platform's copy, and they are the ones
# that sign-off extracts with.
set input $::env(EXTRACT_INPUT)
read_db $build_dir/$input.odb
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$input.spef
puts "Wrote $build_dir/$input.spef"
report_stage_time extract_$input
