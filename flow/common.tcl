# Place-and-route session set-up

# Take the thread count from the environment
set thread_count 8
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# Locate the kit and the level's files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $build_dir/reports

# List the technology, cell and macro views
set tech_lef $platform/lef/sg13g2_tech.lef
set lef_files [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

# Add the SRAMs of this level
set sram_masters {
  stm_lane      RM_IHPSG13_1P_256x64_c2_bm_bist
  huangshan_stm RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_master [dict get $sram_masters $design]
lappend lef_files $platform/lef/$sram_master.lef

# Read the SRAM views from run-time copies with a usable output load limit
# The kit's SRAM Liberty gives max_capacitance 6.4e-14 in a library whose unit is 1 pF, which the
# resizer takes as zero and stops on (RSZ-0169). The copy states the intended 0.064 pF.
proc sram_view {lib} {
  set copy $::build_dir/views/[file tail $lib]
  file mkdir [file dirname $copy]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}
lappend slow_libs [sram_view $platform/lib/${sram_master}_slow_1p08V_125C.lib]
lappend fast_libs [sram_view $platform/lib/${sram_master}_fast_1p32V_m55C.lib]
lappend typ_libs [sram_view $platform/lib/${sram_master}_typ_1p20V_25C.lib]

# Add the PLL and the lane abstract at the top
if {$design eq "huangshan_stm"} {
  lappend lef_files $::env(PLL_LEF) $::env(LANE_LEF)
  lappend slow_libs $::env(PLL_LIB_SLOW) $::env(LANE_LIB_SLOW)
  lappend fast_libs $::env(PLL_LIB_FAST) $::env(LANE_LIB_FAST)
}

# Read the Liberty views of both corners, or of the one that a session names
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

# Flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Keep cells that the kit reserves out of repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report elapsed time at the end of a stage
set stage_start [clock seconds]
proc report_stage_time {stage} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "STAGE $stage done in $seconds s"
  set stream [open $::build_dir/reports/stage_times.txt a]
  puts $stream "$stage $seconds"
  close $stream
}

# Report timing, area and congestion of a placement
# Test ports are held at 0 for the report, which is then the functional mode's.
proc report_placement {stage} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  puts "== $stage timing, slow corner, func mode"
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout} \
    > $::build_dir/reports/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build_dir/reports/${stage}_electrical.rpt
  puts "Slew, capacitance and fanout violators: [sta::max_slew_violation_count],\
    [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
  report_design_area
  unset_case_analysis [get_ports {test_mode scan_en}]
}
