# Repair of the ECO's patch on its global routes, one step a session

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/blocks.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the patch and estimate every net on its global routes
# Each step is a session of its own, whose first estimate reads the stored routes of every net. Later
# estimates in a session, after incremental routes, read the kept nets differently: the patch's worst
# path read +0.139 ns in the session that repaired it and -0.770 ns on its database in a fresh
# session, and hold on the release's staging SRAM paths read -0.378 ns after one incremental route
# against +0.074 ns before it. Repair updates only the nets that it changes, so within a step the kept
# nets keep their first estimate.
set step $::env(PATCH_STEP)
set input [expr {$step eq "design" ? "9_patch_timed" : "9_patch_repair"}]
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_eco_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start_cells [read_start_cells $build_dir/reports/9_patch_start_cells.txt]
set_global_route_layers
estimate_parasitics -global_routing
report_corners 9_patch_global_$step

# Repair the patch's slew and load, then its setup and hold
# The patch comes from synthesis in the smallest sizes and unbuffered. Repair reads the global routes
# with the release's route-stage margins, and every net and start cell away from the patch is kept.
# A third step that repaired setup once more after legalization read -0.665 ns in the next session
# against -0.432 ns before it, and was dropped.
if {$step ne "check"} {
  set kept [keep_outside_patch $start_cells]
  set emptied_nets {}
  global_route -start_incremental
  switch $step {
    design {
      repair_with_attempts [list repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]
    }
    timing {
      repair_with_attempts [list repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
      set emptied_nets [remove_buffer_chains $start_cells]
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal
    }
    default {
      error "ECO: unknown repair step $step"
    }
  }
  release_kept $kept

  # Buffer the nets over the fanout limit, kept nets with new loads among them
  if {$step eq "design"} {
    buffer_fanout
  }
  legalize_repair $start_cells
  unroute_changed_cells $start_cells
  global_route -end_incremental
  foreach net $emptied_nets {
    odb::dbNet_destroy $net
  }
  write_db $build_dir/9_patch_repair.odb
  report_stage_time 9_patch_repair_$step
  exit
}

# Stop on an illegal cell, one over a block, or a start cell moved without a resize
check_placement -verbose
set misplaced [cells_on_blocks]
if {$misplaced > 0} {
  error "$misplaced cells lie over a block or blockage after repair"
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [dict exists $start_cells [$inst getName]]} {
    lassign [dict get $start_cells [$inst getName]] master place
    if {[[$inst getMaster] getName] eq $master && $place ne [$inst getLocation]} {
      error "ECO: start cell [$inst getName] moved"
    }
  }
}
write_db $build_dir/9_patch_place.odb
report_stage_time 9_patch_repair
