# Top setup fixes on the routed and extracted top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/blocks.tcl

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

# Start the global router's record of changed nets
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffer the lane outputs that drive long top wires
# The lane's views give its outputs no load limit, and repair at global route left the scan outputs
# that chain the lanes driving up to 600 fF of top wire at 1.3 to 2.1 ns of slew. Lane 3's
# scan_out[0] then took 4.2 ns from the lane's clock pin and missed its port's budget by 0.23 ns. A
# sg13g2_buf_8 beside each lane output over 0.6 ns of slew takes the wire. The new nets have no
# extracted parasitics until the final extraction, so the reports below read them without wires.
set lane_output_slew 0.6
set changed [dict create]
set lane_buffers 0
set buffer_master [$db findMaster sg13g2_buf_8]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $lane_output_slew} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set net [$iterm getNet]
    set name lane_output_[incr lane_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set outer [odb::dbNet_create $block ${name}_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $outer
      }
    }
    foreach port [$net getBTerms] {
      $port connect $outer
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set changed $name 1
    puts [format "Buffered %s at %.2f ns of slew" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
global_connect
puts "Buffered $lane_buffers lane outputs"

# Upsize the weak drivers on every path short of the margin, a few rounds
# The ECO's repair cannot move on some of the clock gates' enable paths, since it stops on nets whose
# global routes it cannot read (RSZ-0074, RSZ-0075), and routing every net again then costs up to
# 0.24 ns. Here only drivers change size, their wires stay, and only their own nets are routed again.
set fix_setup_margin 0.1
set fix_rounds 3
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

# Upsize the drivers within a tenth of their load limit
# Routing the changed cells' nets again moved a link slice's output from under 300 fF to 303.9 fF.
# A design limit of 270 fF lists the strength-1 drivers near the cells' 300 fF and stronger ones
# that drive more; only those with a stronger twin change.
set_max_capacitance 0.27 [current_design]
report_check_types -max_capacitance -violators > $build_dir/reports/7_fix_near_load.rpt
set_max_capacitance 1000 [current_design]
set near_load 0
set stream [open $build_dir/reports/7_fix_near_load.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [[lindex [sta::sta_to_db_pin $pin] 0] getInst]
  set stronger [stronger_master [[$inst getMaster] getName]]
  if {$stronger ne "NULL" && [[[lindex [sta::sta_to_db_pin $pin] 0] getNet] getSigType] ne "CLOCK"} {
    $inst swapMaster $stronger
    dict set changed [$inst getName] 1
    incr near_load
  }
}
close $stream
puts "Upsized $near_load drivers within a tenth of their load limit"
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
move_off_blocks
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed cells' nets again, and every net that has no wire
# The global router's incremental mode routes only the nets that it loaded with guides or that were
# made after its start. The ECO's two clock port buffers left nets with neither, which stayed
# unrouted, so each net without a wire is made again under the same name.
set wireless {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
    || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend wireless $net
}
foreach net $wireless {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}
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
puts "Made [llength $wireless] nets without wires again, and unrouted $unrouted nets of [dict size $changed] buffered or upsized cells"
global_route -end_incremental -congestion_report_file $build_dir/reports/7_fix_congestion.rpt
route_in_detail 7_fix
check_antennas

# Stop on any net left without a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wire: [lrange $open_nets 0 9]"
}
report_stage_time fix_route

# Fill the empty sites again
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/7_fix.odb
report_stage_time fix
