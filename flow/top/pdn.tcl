# Top power grid

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

read_db $build_dir/3_scan.odb
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join cells, SRAMs and lanes to the digital supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}

# Join the PLL to its own analog supply
add_global_connection -net avdd -inst_pattern {^u_pll$} -pin_pattern {^AVDD$} -power
add_global_connection -net avss -inst_pattern {^u_pll$} -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the digital grid off the PLL and its halo
# The rows there are removed, so that no rail is drawn, and TopMetal1 and TopMetal2 are blocked.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set halo [expr {round($pll_halo * $dbu)}]
set keep_lx [expr {[$pll_box xMin] - $halo}]
set keep_ly [expr {[$pll_box yMin] - $halo}]
set keep_ux [expr {[$pll_box xMax] + $halo}]
set keep_uy [expr {[$pll_box yMax] + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_ly || [$box yMin] >= $keep_uy || [$box xMax] <= $keep_lx || [$box xMin] >= $keep_ux} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set row_lx [$box xMin]
  set row_ux [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$keep_lx - $row_lx >= $site_width} {
    odb::dbRow_create $block ${name}_west $site $row_lx $y $orient HORIZONTAL \
      [expr {($keep_lx - $row_lx) / $site_width}] $site_width
  }
  if {$row_ux - $keep_ux >= $site_width} {
    set east_lx [expr {$row_lx + $site_width * int(ceil(($keep_ux - $row_lx) / double($site_width)))}]
    odb::dbRow_create $block ${name}_east $site $east_lx $y $orient HORIZONTAL \
      [expr {($row_ux - $east_lx) / $site_width}] $site_width
  }
}
foreach layer {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_lx $keep_ly $keep_ux $keep_uy
}

# Offset the TopMetal1 stripes as far as the pitch allows from every block's west and east edge
# The stock half-pitch offset put a VDD stripe 0.08 um over the lanes' west edge, where its rail vias
# met the staging SRAMs' Metal5 straps (TV1.a, TV1.b, M5.b). Each VSS stripe is centred at the offset
# from the core's west edge, and its VDD partner follows at the spacing.
set block_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set pair_width [expr {2 * $tm1_width + $ring_spacing}]
set tm1_clearance -1.0
for {set step 0} {$step * 0.1 < $tm1_pitch} {incr step} {
  set offset [expr {$step * 0.1}]
  set clearance 1e9
  for {set west [expr {$core_lx + $offset - $tm1_width / 2}]} {$west < $core_ux} {set west [expr {$west + $tm1_pitch}]} {
    set east [expr {$west + $pair_width}]
    foreach edge $block_edges {
      set distance [expr {$edge >= $west && $edge <= $east ? 0.0 : min(abs($edge - $west), abs($edge - $east))}]
      set clearance [expr {min($clearance, $distance)}]
    }
  }
  if {$clearance > $tm1_clearance} {
    set tm1_clearance $clearance
    set tm1_offset $offset
  }
}
puts [format "TopMetal1 stripes at an offset of %.1f um, %.2f um from the nearest block edge" $tm1_offset $tm1_clearance]

# Build the ring, the rails and the TopMetal1 and TopMetal2 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing $ring_spacing -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 2}] \
  -spacing $ring_spacing -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the staging SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name staging -macro -cells $staging_master -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid staging -layer Metal5 -width $staging_strap_width -pitch $staging_strap_pitch \
  -offset $staging_strap_offset -spacing $staging_strap_spacing
add_pdn_connect -grid staging -layers {Metal4 Metal5}
add_pdn_connect -grid staging -layers {Metal5 TopMetal1}

# Join the lanes' TopMetal1 pins from the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Run the analog supply from its south-edge pins straight to the PLL's pins
# Each wire has the pin's width on Metal4 and joins no other net.
foreach {net_name pin_name} {avdd AVDD avss AVSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set iterm [$pll findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set layer [$tech findLayer Metal4]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$pin_name eq "AVDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$pin_box xMin] 0 [$pin_box xMax] [expr {round(2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [$pin_box xMin] 0 [$pin_box xMax] [$pin_box yMax] STRIPE
  puts [format "Analog supply %s: Metal4, %.2f um wide, %.2f um long" $net_name \
    [expr {[$pin_box dx] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu)}]]
}

# Stop where a TopMetal1 stripe crosses a block's west or east edge
# Such a stripe draws its vias to the cell rails beside the block over the vias of the block's own
# grid, and the deck's TopVia1 rules fail there.
set tm1_layer [$tech findLayer TopMetal1]
set straddles 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1_layer} {
        continue
      }
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set edge_box [$inst getBBox]
        if {[$box yMax] <= [$edge_box yMin] || [$box yMin] >= [$edge_box yMax]} {
          continue
        }
        foreach edge [list [$edge_box xMin] [$edge_box xMax]] {
          if {[$box xMin] < $edge && [$box xMax] > $edge} {
            puts [format "TopMetal1 stripe of %s at x %.2f to %.2f um crosses the edge of %s at %.2f um" $net_name \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$inst getName] \
              [expr {$edge / double($dbu)}]]
            incr straddles
          }
        }
      }
    }
  }
}
if {$straddles > 0} {
  error "$straddles TopMetal1 stripe crossings of a block edge"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
report_stage_time pdn
