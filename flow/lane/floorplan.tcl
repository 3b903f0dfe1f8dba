# Lane floorplan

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq $sram_master} {
      lappend banks $inst
    }
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $banks] != 4} {
  error "expected four $sram_master banks, found [llength $banks]"
}

# Size the core for the target utilization of the placed lane at 3:2
# Placement adds port buffers, fanout trees and timing repair to the scan netlist, which grows
# the cell area by the measured cell_growth.
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $lane_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $lane_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "Lane cells %.0f um2 with scan flops, %.0f um2 placed, SRAMs %.0f um2, core %.0f um2" \
  $cell_area [expr {$cell_area * $cell_growth}] $macro_area $core_area]

# Keep the core tall enough for the bank column
set column_height [expr {4 * $bank_height + 2 * $capture_channel + $bank_back_gap}]
if {$core_height < $column_height + 2 * $row_height} {
  error "core height $core_height um cannot hold the bank column of $column_height um"
}

# Create the die and the rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "Lane die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]

# Put routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Stack the banks along the west edge in two facing pairs
# Banks 0 and 2 are mirrored so that their pins face banks 1 and 3 across a channel.
set core_lx $core_margin_x
set core_ly $core_margin_y
set column_x $core_lx
set column_y [expr {$core_ly + $row_height * round(($core_height - $column_height) / 2.0 / $row_height)}]
set bank_y [dict create \
  0 $column_y \
  1 [expr {$column_y + $bank_height + $capture_channel}] \
  2 [expr {$column_y + 2 * $bank_height + $capture_channel + $bank_back_gap}] \
  3 [expr {$column_y + 3 * $bank_height + 2 * $capture_channel + $bank_back_gap}]]
set bank_orient [dict create 0 MX 1 R0 2 MX 3 R0]
foreach inst $banks {
  if {![regexp {u_bank([0-3])} [$inst getName] -> index]} {
    error "bank [$inst getName] has no index in its name"
  }
  set x [expr {round($column_x * $dbu)}]
  set y [expr {round([dict get $bank_y $index] * $dbu)}]
  $inst setOrient [dict get $bank_orient $index]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Bank %d %s at (%.2f, %.2f) %s" $index [$inst getName] $column_x \
    [dict get $bank_y $index] [dict get $bank_orient $index]]
}
set column_ux [expr {$column_x + $bank_width}]
set column_uy [expr {$column_y + $column_height}]

# Cut the rows under the banks and keep cells off their flanks
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_row_halo
set gap_ly [expr {$column_y + 2 * $bank_height + $capture_channel}]
create_blockage -region [list $core_lx $gap_ly [expr {$column_ux + $bank_halo}] \
  [expr {$gap_ly + $bank_back_gap}]]

# Cut the rows of the strips north and south of the bank column
# A cell there reaches the channels and the logic east of the column only by wires across the
# banks, where the Metal2 pins and the Metal4 supply pins leave no vertical tracks, so the strips
# get no rows and every bank net leaves its channel eastward.
set strip_ux [expr {round(($column_ux + $bank_halo) * $dbu)}]
set column_ly_dbu [expr {round($column_y * $dbu)}]
set column_uy_dbu [expr {round($column_uy * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $column_ly_dbu && [$box yMax] <= $column_uy_dbu || [$box xMin] >= $strip_ux} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set first_x [expr {[$box xMin] + $site_dbu * int(ceil(($strip_ux - [$box xMin]) / double($site_dbu)))}]
  set sites [expr {([$box xMax] - $first_x) / $site_dbu}]
  if {$sites > 0} {
    odb::dbRow_create $block [$row getName]_east $site $first_x [$box yMin] [$row getOrient] \
      HORIZONTAL $sites $site_dbu
  }
  odb::dbRow_destroy $row
  incr cut
}
puts [format "Cut %d rows in the strips of %.2f um south and %.2f um north of the bank column" \
  $cut [expr {$column_y - $core_ly}] [expr {$core_ly + $core_height - $column_uy}]]

# Find the channels between the pairs
set channel_a_ly [expr {[dict get $bank_y 0] + $bank_height}]
set channel_b_ly [expr {[dict get $bank_y 2] + $bank_height}]

# Keep a row free along each pin edge for pin access, and other logic out of the channels
# Every net of a cell in a channel leaves it through the channel's east end, where the capture
# and write buses already need most of the tracks. The low density keeps the placer's cells out,
# while ties, clock buffers and hold buffers can still be legalized beside the registers.
foreach channel_ly [list $channel_a_ly $channel_b_ly] {
  set channel_uy [expr {$channel_ly + $capture_channel}]
  create_blockage -region [list $column_x $channel_ly $column_ux [expr {$channel_ly + $pin_access_gap}]]
  create_blockage -region [list $column_x [expr {$channel_uy - $pin_access_gap}] $column_ux $channel_uy]
  create_blockage -region [list $column_x $channel_ly $column_ux $channel_uy] -max_density $channel_density
}

# Leave the divider, grade and port registers to their ports
# They gather along the east half of the north edge by connectivity. A fence there failed, since
# the placer counts every blockage, the channels' too, against a region's area (GPL-0305).
set die_mid_x [expr {$die_width / 2.0}]

# Spread the ports over the east half of the north edge
# Ports are placed in interface order, with the clock nearest the middle of the lane.
set ports {}
set bterm_names {}
foreach bterm [$block getBTerms] {
  dict set bterm_names [string map {\\ {}} [$bterm getName]] [$bterm getName]
}
foreach pattern $port_order {
  foreach bare [lsort -dictionary [dict keys $bterm_names]] {
    set name [dict get $bterm_names $bare]
    if {[string match $pattern $bare] && [lsearch -exact $ports $name] < 0} {
      lappend ports $name
    }
  }
}
if {[llength $ports] != [dict size $bterm_names]} {
  error "[expr {[dict size $bterm_names] - [llength $ports]}] ports have no place in the pin order"
}
set pin_lx [expr {$die_mid_x + $pin_edge_clearance}]
set pin_ux [expr {$die_width - $pin_edge_clearance}]
set pin_pitch [expr {0.48 * floor(($pin_ux - $pin_lx) / [llength $ports] / 0.48)}]
set x $pin_lx
foreach port $ports {
  set x_track [expr {0.48 * round($x / 0.48)}]
  place_pin -pin_name $port -layer $pin_layer -location [list $x_track [expr {$die_height - 0.5}]] \
    -pin_size [list 0.2 1.0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts [format "Placed %d ports at a %.2f um pitch on %s" [llength $ports] $pin_pitch $pin_layer]

write_db $build_dir/2_floorplan.odb
report_stage_time floorplan
