# Top floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Read the views and the netlist
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Share the tie cells
source [file dirname [info script]]/../ties.tcl
share_tie_cells {sg13g2_tiehi sg13g2_tielo} 8

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hard blocks by master
proc insts_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}
set lanes [dict create]
foreach inst [insts_of $lane_master] {
  regexp {u_lane([0-3])} [$inst getName] -> index
  dict set lanes $index $inst
}
set stagings [dict create]
foreach inst [insts_of $staging_master] {
  regexp {\[([0-3])\]} [string map {\\ {}} [$inst getName]] -> index
  dict set stagings $index $inst
}
set pll [lindex [insts_of $pll_master] 0]
if {[dict size $lanes] != 4 || [dict size $stagings] != 4 || $pll eq ""} {
  error "expected four lanes, four staging SRAMs and a PLL"
}

# Read the block sizes
set lane_lib [$db findMaster $lane_master]
set lane_width [expr {[$lane_lib getWidth] / double($dbu)}]
set lane_height [expr {[$lane_lib getHeight] / double($dbu)}]
set staging_lib [$db findMaster $staging_master]
set staging_width [expr {[$staging_lib getWidth] / double($dbu)}]
set staging_height [expr {[$staging_lib getHeight] / double($dbu)}]
set pll_lib [$db findMaster $pll_master]
set pll_width [expr {[$pll_lib getWidth] / double($dbu)}]
set pll_height [expr {[$pll_lib getHeight] / double($dbu)}]

# Derive the outline from the lanes, the spine and the 3:2 ratio
# Height is lanes, spine and margins; width follows from the ratio, and what the lanes and
# their channel leave is split between the west and east strips.
set row_height 3.78
set spine [expr {2 * ($staging_height + $staging_channel) + $spine_band}]
set core_height [expr {$row_height * ceil((2 * $lane_height + $spine) / $row_height)}]
set spine [expr {$core_height - 2 * $lane_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {0.48 * round($top_aspect * $die_height / 0.48)}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set strips [expr {$core_width - 2 * $lane_width - $lane_channel}]
set west_strip [expr {0.48 * round(max($west_strip_min, $strips / 2.0) / 0.48)}]
if {$strips - $west_strip < 0} {
  error "the lanes do not fit a 3:2 outline"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "Top die %.2f x %.2f um, spine %.2f um, west strip %.2f um, east strip %.2f um" \
  $die_width $die_height $spine $west_strip [expr {$strips - $west_strip}]]

# Put routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place a block on the tracks and fix it
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_dbu [expr {round(round($x / 0.48) * 0.48 * $dbu)}]
  set y_dbu [expr {round(round($y / 0.42) * 0.42 * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.2f, %.2f) %s" [$inst getName] \
    [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}] $orient]
}

# Stand the lanes in two rows around the spine, ports facing it
set core_lx $core_margin_x
set core_ly $core_margin_y
set lane_west_x [expr {$core_lx + $west_strip}]
set lane_east_x [expr {$lane_west_x + $lane_width + $lane_channel}]
set bottom_row_y $core_ly
set top_row_y [expr {$core_ly + $lane_height + $spine}]
place_block [dict get $lanes 0] $lane_west_x $top_row_y MX
place_block [dict get $lanes 1] $lane_east_x $top_row_y MX
place_block [dict get $lanes 2] $lane_west_x $bottom_row_y R0
place_block [dict get $lanes 3] $lane_east_x $bottom_row_y R0

# Put each staging SRAM in front of the west half of its lane, pins facing the band
set upper_staging_y [expr {$top_row_y - $staging_channel - $staging_height}]
set lower_staging_y [expr {$bottom_row_y + $lane_height + $staging_channel}]
place_block [dict get $stagings 0] $lane_west_x $upper_staging_y R0
place_block [dict get $stagings 1] $lane_east_x $upper_staging_y R0
place_block [dict get $stagings 2] $lane_west_x $lower_staging_y MX
place_block [dict get $stagings 3] $lane_east_x $lower_staging_y MX

# Fix the PLL in the southwest corner with its halo inside the core
set pll_x [expr {$core_lx + $pll_halo}]
set pll_y [expr {$core_ly + $pll_halo}]
place_block $pll $pll_x $pll_y R0
set pll_box [$pll getBBox]
set pll_lx [expr {[$pll_box xMin] / double($dbu)}]
set pll_ly [expr {[$pll_box yMin] / double($dbu)}]
set pll_ux [expr {[$pll_box xMax] / double($dbu)}]
set pll_uy [expr {[$pll_box yMax] / double($dbu)}]

# Keep cells out of the PLL halo and every signal off the PLL
create_blockage -region [list [expr {$pll_lx - $pll_halo}] [expr {$pll_ly - $pll_halo}] \
  [expr {$pll_ux + $pll_halo}] [expr {$pll_uy + $pll_halo}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set tech_layer [[$db getTech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$pll_box xMin] [$pll_box yMin] \
    [$pll_box xMax] [$pll_box yMax]
}

# Cut rows under the blocks and keep cells out of the plain channels
cut_rows
proc block_between {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set lx [expr {max([$a xMin], [$b xMin])}]
  set ux [expr {min([$a xMax], [$b xMax])}]
  set ly [expr {max([$a yMin], [$b yMin])}]
  set uy [expr {min([$a yMax], [$b yMax])}]
  if {$lx < $ux} {
    set ly [expr {min([$a yMax], [$b yMax])}]
    set uy [expr {max([$a yMin], [$b yMin])}]
  } else {
    set lx [expr {min([$a xMax], [$b xMax])}]
    set ux [expr {max([$a xMin], [$b xMin])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
    [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}
foreach index {0 1 2 3} {
  block_between [dict get $lanes $index] [dict get $stagings $index]
}

# Place the ports by edge, spread about a centre
proc place_ports {patterns side centre layer pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  foreach bterm [$block getBTerms] {
    dict set names [string map {\\ {}} [$bterm getName]] [$bterm getName]
  }
  set ports {}
  foreach pattern $patterns {
    foreach bare [lsort -dictionary [dict keys $names]] {
      set name [dict get $names $bare]
      if {[string match $pattern $bare] && [lsearch -exact $ports $name] < 0} {
        lappend ports $name
      }
    }
  }
  set grid [expr {$side in {north south} ? 0.48 : 0.42}]
  set start [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  foreach port $ports {
    set along [expr {$grid * round($start / $grid)}]
    switch $side {
      north {set location [list $along [expr {$die_height - 0.5}]]}
      south {set location [list $along 0.5]}
      east {set location [list [expr {$die_width - 0.5}] $along]}
      west {set location [list 0.5 $along]}
    }
    set size [expr {$side in {north south} ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts "Placed [llength $ports] ports on the $side edge"
  return [llength $ports]
}
set spine_mid [expr {$core_ly + $lane_height + $spine / 2.0}]
set lane_channel_mid [expr {$lane_west_x + $lane_width + $lane_channel / 2.0}]
set placed 0
incr placed [place_ports $north_ports north $lane_channel_mid $pin_layer_vertical $pin_pitch]
incr placed [place_ports $east_ports east $spine_mid $pin_layer_horizontal $pin_pitch]
incr placed [place_ports $west_ports west $spine_mid $pin_layer_horizontal $pin_pitch]

# Put the reference clock under the PLL's reference pin and the register port beside the PLL
set ref_x $pll_lx
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getName] eq "REF"} {
    set ref_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
  }
}
incr placed [place_ports ref_clk south $ref_x $pin_layer_vertical $pin_pitch]
set south_count [llength [get_ports -quiet [join $south_ports " "]]]
set south_centre [expr {$pll_ux + $pll_halo + $pin_pitch * $south_count / 2.0}]
incr placed [place_ports $south_ports south $south_centre $pin_layer_vertical $pin_pitch]
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no edge"
}

write_db $build_dir/2_floorplan.odb
report_stage_time floorplan
