# Lane placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../capture.tcl
set step $::env(PLACE_STEP)

# Load the checkpoint, the constraints and the wire model
if {$step eq "global"} {
  read_db $build_dir/4_pdn.odb
} else {
  read_db $build_dir/5_1_global_place.odb
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Derate routing resources for the congestion estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Split located pins into groups of at most fanout, halving the longer side each time
proc split_by_location {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lsort -integer -index 0 $pins]
  set ys [lsort -integer -index 1 $pins]
  set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set cut [expr {$fanout * int(ceil([llength $pins] / double($fanout) / 2.0))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_by_location [lrange $sorted $cut end] $fanout]]
}

# Find the output pin of a tie cell
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Share each tie cell among neighbouring pins, and move it to their middle
# The floorplan shares ties by register name, which can join pins 700 um apart once placed.
proc regroup_tie_cells {masters fanout} {
  set block [ord::get_db_block]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    set pins {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set output [tie_output $inst]

      # Leave a tie that drives a port, since destroying its net would take the port along
      if {[llength [[$output getNet] getBTerms]] > 0} {
        continue
      }
      lappend ties [list $inst $output]
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          lappend pins [list $x $y $load]
        }
      }
    }
    set groups [split_by_location $pins $fanout]
    set wire_before 0
    set wire_after 0
    set index 0
    foreach group $groups {
      if {$index < [llength $ties]} {
        lassign [lindex $ties $index] inst output
      } else {
        set inst [odb::dbInst_create $block $master tie_regroup_${master_name}_$index]
        set output [tie_output $inst]
        $output connect [odb::dbNet_create $block tie_regroup_net_${master_name}_$index]
      }
      set net [$output getNet]
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin x y load
        $load disconnect
        $load connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    foreach tie [lrange $ties $index end] {
      lassign $tie inst output
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    puts "Regrouped [llength $pins] $master_name loads onto [llength $groups] cells"
  }
  global_connect
}

if {$step eq "global"} {
  # Place each capture register beside the read-data pin that it loads
  place_sram_registers $sram_master A_DOUT $capture_free_rows $capture_rows

  # Place each write-data register beside its pin, past the capture rows
  place_sram_registers $sram_master A_DIN [expr {$capture_free_rows + $capture_rows}] $write_rows

  # Buffer the ports, then place by wire length, timing and congestion
  buffer_ports -inputs -outputs
  global_placement -density $place_density -routability_driven -timing_driven \
    -pad_left $place_pad -pad_right $place_pad

  # Regroup the tie cells by location
  regroup_tie_cells {sg13g2_tiehi sg13g2_tielo} 8

  # Lift the channels' density limits
  # The detailed placer takes a partial blockage as a hard one, and ties, clock buffers and hold
  # buffers must still be legalized beside the channel registers.
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  report_placement 5_1_global_place
  write_db $build_dir/5_1_global_place.odb
  report_stage_time global_place
  exit
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_stage_time place_repair_design

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
report_placement 5_place
report_stage_time place_repair_timing

# Estimate congestion with a global route
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/5_place_congestion.rpt
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
report_stage_time place
