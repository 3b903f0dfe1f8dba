# Scan replacement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/[expr {$::env(DESIGN) eq "stm_lane" ? "lane" : "top"}]/settings.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

# Swap every flop for its scan twin
# This must precede the power grid, since scan_replace crashes on a database with one.
# The chains are stitched by location after placement.
scan_replace

# Count what remains unscanned
set plain 0
set scanned 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name]} {
    incr plain
  } elseif {[lsearch -exact [dict values $scan_twins] $name] >= 0} {
    incr scanned
  }
}
puts "Scan flops $scanned, plain flops $plain"
if {$plain > 0} {
  error "$plain flops were not scan-replaced"
}

write_db $build_dir/3_scan.odb
report_stage_time scan
