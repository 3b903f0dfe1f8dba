# Closing resize of the ECO's last setup paths

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../resize.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the fixed top
# The plan step reads the extracted parasitics alone and keeps them through each trial resize, so that
# every net keeps its routed load. The repair passes read a resized cell's nets from their global
# routes instead, and on run M those read up to 0.11 ns a stage faster than once routed and
# extracted, which left the fix pass's +0.216 ns at -0.084 ns. The apply step resizes the planned
# cells on the fixed top and routes their nets globally, as a repair pass does.
set step $::env(CLOSE_STEP)
set close_input $::env(CLOSE_INPUT)
set plan_file $build_dir/reports/9_close_plan.txt
read_db $build_dir/$close_input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_eco_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start_cells [read_start_cells $build_dir/reports/9_patch_start_cells.txt]

if {$step eq "plan"} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${close_input}_$corner.spef
  }
  report_corners 9_close_before
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  # Aim above the margin that routing the resized cells' nets again may take back
  set eco_close_margin 0.08
  set eco_close_iterations 40

  # Score the timing as the worst setup slack, then the total of the setup misses below the margin
  proc close_score {} {
    set worst [expr {[sta::worst_slack_scene $::slow max] * 1e9}]
    set below 0.0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $::eco_close_margin] {
      set below [expr {$below + $::eco_close_margin - [get_property $path_end slack]}]
    }
    return [list $worst $below]
  }

  # List the new cells on the setup paths below the margin that have a stronger twin
  # Start cells keep their masters, since a resized start cell that moves counts against the
  # ECO's bound on moved cells.
  proc close_candidates {} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
      -endpoint_path_count 1 -slack_max $::eco_close_margin] {
      foreach point [get_property $path_end points] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set stronger [stronger_master [[$inst getMaster] getName]]
        if {$stronger ne "NULL"} {
          dict set candidates [$inst getName] [list $inst $stronger]
        }
      }
    }
    return $candidates
  }

  # Resize one cell at a time, keeping the trial that gains the most
  # A trial is kept only if the fast corner's hold and the slew and load limits hold as before.
  set hold_floor [expr {min(0.0, [sta::worst_slack_scene $fast min] * 1e9)}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set plan [dict create]
  lassign [close_score] worst below
  puts [format "ECO: close start, setup WNS %.3f ns, %.3f ns below the margin of %.2f ns" $worst $below \
    $eco_close_margin]
  for {set iteration 1} {$iteration <= $eco_close_iterations && $worst < $eco_close_margin} {incr iteration} {
    set best ""
    set best_score [list $worst $below]
    dict for {name entry} [close_candidates] {
      lassign $entry inst stronger
      set master [$inst getMaster]
      $inst swapMaster $stronger
      set score [close_score]
      set hold [expr {[sta::worst_slack_scene $fast min] * 1e9}]
      set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      $inst swapMaster $master
      if {$hold < $hold_floor || $violators > $electrical} {
        continue
      }
      lassign $score trial_worst trial_below
      lassign $best_score best_worst best_below
      if {$trial_worst > $best_worst + 0.001 || ($trial_worst > $best_worst - 0.001 && $trial_below < $best_below - 0.001)} {
        set best $entry
        set best_score $score
      }
    }
    if {$best eq ""} {
      puts "ECO: close iteration $iteration found no resize that gains"
      break
    }
    lassign $best inst stronger
    puts [format "ECO: close iteration %d resizes %s from %s to %s, setup WNS %.3f ns, %.3f ns below the margin" \
      $iteration [$inst getName] [[$inst getMaster] getName] [$stronger getName] {*}$best_score]
    $inst swapMaster $stronger
    dict set plan [$inst getName] [$stronger getName]
    lassign $best_score worst below
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  report_corners 9_close_planned

  # Write the plan
  set stream [open $plan_file w]
  dict for {name master} $plan {
    puts $stream "$name $master"
  }
  close $stream
  puts "ECO: close plan of [dict size $plan] resized cells in $plan_file"
  exit
}

# Load the global routes, as the repair passes do
remove_fillers
set_global_route_layers
estimate_parasitics -global_routing
set patch_cells [cell_places]
global_route -start_incremental

# Resize the planned cells
set stream [open $plan_file]
set planned {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend planned $inst
}
close $stream
puts "ECO: resized [llength $planned] cells of the close plan"

# Legalize the resized cells with every other cell locked
# The repair passes' legalization leaves free the start cells that a pass resized. In run N's close
# pass it moved eight such registers by up to 75 um, and their nets were routed again.
legalize_alone $planned
puts "ECO: [llength [changed_cells $patch_cells]] cells changed by the close plan"

# Unroute the nets of every resized or moved cell and route them globally
set eco_cell_places $patch_cells
unroute_changed_cells $start_cells
global_route -end_incremental -congestion_report_file $build_dir/reports/9_close_congestion.rpt
write_cell_places $build_dir/reports/9_close_places.txt $patch_cells
write_db $build_dir/9_close_place.odb
report_stage_time 9_close_place
