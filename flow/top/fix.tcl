# Top setup fixes on the routed and extracted top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl

# Load the repaired top with its extracted parasitics
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco_$corner.spef
}
report_corners 7_fix_before
set block [ord::get_db_block]
set db [ord::get_db]

# Find a stronger twin of a driver: the next buffer size, or strength 2 for a cell of strength 1
proc stronger_master {master} {
  if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 8} {
    return [[ord::get_db] findMaster sg13g2_buf_[expr {$strength * 2}]]
  }
  if {[regexp {^(sg13g2_\w+)_1$} $master -> base]} {
    return [[ord::get_db] findMaster ${base}_2]
  }
  return NULL
}

# Upsize the weak drivers on every path short of the margin, a few rounds
# The ECO's repair cannot move on some of the clock gates' enable paths, since it stops on nets whose
# global routes it cannot read (RSZ-0074, RSZ-0075), and routing every net again then costs up to
# 0.24 ns. Here only drivers change size, their wires stay, and only their own nets are routed again.
set fix_setup_margin 0.1
set fix_rounds 3
set changed [dict create]
set_case_analysis 0 [get_ports {test_mode scan_en}]
for {set round 1} {$round <= $fix_rounds} {incr round} {
  set sized 0
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $fix_setup_margin -scenes slow]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger ne "NULL"} {
        $inst swapMaster $stronger
        dict set changed [$inst getName] 1
        incr sized
      }
    }
  }
  puts [format "Fix round %d: %d paths within %.2f ns of failing, %d drivers upsized" $round [llength $ends] \
    $fix_setup_margin $sized]
  if {$sized == 0} {
    break
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
report_corners 7_fix_sized

# Legalize the upsized cells alone
# Every other cell is locked, so that its wires stay valid.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the upsized cells' nets again
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set unrouted 0
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
}
puts "Unrouted $unrouted nets of [dict size $changed] upsized cells"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_fix_congestion.rpt
route_in_detail 7_fix
check_antennas
report_stage_time fix_route

# Fill the empty sites again
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/7_fix.odb
report_stage_time fix
