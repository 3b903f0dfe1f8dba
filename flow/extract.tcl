# Parasitic extraction of a routed level

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extraction.tcl

# Extract the routed database
# Extraction drops the router's patches from the database, so this session writes no database.
set input $::env(EXTRACT_INPUT)
read_db $build_dir/$input.odb
extract_with_kit_rules $build_dir/$input.spef
report_stage_time extract_$input
