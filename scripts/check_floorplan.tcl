# Floorplan and scan check of a placed level

set design $::env(DESIGN)
set level_dir [file dirname [info script]]/../flow/[expr {$design eq "stm_lane" ? "lane" : "top"}]
source $level_dir/settings.tcl
set database $::env(BUILD_DIR)/5_1_global_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
puts "check_floorplan: $design, $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set failures 0

# Count a failure with its reason
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Convert a box to microns
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find instances of a master
proc insts_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}

# Check the signal routing layers of the flow
lassign $signal_layers low_layer high_layer
set tech [[ord::get_db] getTech]
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $high_layer] getRoutingLevel] > $metal5_level} {
  fail "signal routing reaches $high_layer, above Metal5"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $metal5_level} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Check that every flop is a scan flop
set plain 0
set scanned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $name]} {
    if {[string match sg13g2_sdf* $name]} {
      incr scanned
    } else {
      incr plain
    }
  }
}
puts "Scan flops $scanned, plain flops $plain"
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}

# Locate a port on its edge
proc port_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  }
  return inside
}

if {$design eq "stm_lane"} {
  # Check the utilization of cells without fill and decap, plus the SRAMs, over the core
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]] \
      || [string match *fill* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "Utilization %.1f%% (window %.0f to %.0f%%)" $utilization \
    $utilization_window_low $utilization_window_high]
  if {$utilization < $utilization_window_low || $utilization > $utilization_window_high} {
    fail [format "lane utilization %.1f%% is outside %.0f to %.0f%%" $utilization \
      $utilization_window_low $utilization_window_high]
  }

  # Check the bank column: west edge, two facing pairs
  set expected_orient [dict create 0 MX 1 R0 2 MX 3 R0]
  set previous_y -1
  set core_lx [expr {[$core xMin] / double($dbu)}]
  foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [insts_of RM_IHPSG13_1P_256x64_c2_bm_bist]] {
    regexp {u_bank([0-3])} [$bank getName] -> index
    lassign [box_um [$bank getBBox]] lx ly ux uy
    if {[$bank getOrient] ne [dict get $expected_orient $index]} {
      fail "bank $index is [$bank getOrient], not [dict get $expected_orient $index]"
    }
    if {abs($lx - $core_lx) > 1.0} {
      fail "bank $index stands at x $lx, not on the west core edge"
    }
    if {$ly <= $previous_y} {
      fail "bank $index is not above bank [expr {$index - 1}]"
    }
    set previous_y $ly
  }

  # Check that every port is on the east half of the north edge
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[port_side $bterm] ne "north" || [$box xMin] / double($dbu) < $die_width / 2.0} {
      fail "port [$bterm getName] is not on the east half of the north edge"
    }
  }
} else {
  # Check that no cell stands in the PLL halo
  set pll [lindex [insts_of $pll_master] 0]
  lassign [box_um [$pll getBBox]] pll_lx pll_ly pll_ux pll_uy
  set halo [list [expr {$pll_lx - $pll_halo}] [expr {$pll_ly - $pll_halo}] \
    [expr {$pll_ux + $pll_halo}] [expr {$pll_uy + $pll_halo}]]
  if {$pll_lx > $die_width / 2.0 || $pll_ly > $die_height / 2.0} {
    fail "the PLL is not in the southwest corner"
  }
  set in_halo 0
  foreach inst [$block getInsts] {
    if {$inst eq $pll} {
      continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {$lx < [lindex $halo 2] && $ux > [lindex $halo 0] && $ly < [lindex $halo 3] && $uy > [lindex $halo 1]} {
      incr in_halo
      if {$in_halo <= 5} {
        fail "[$inst getName] stands in the PLL halo"
      }
    }
  }
  puts "Cells in the PLL halo: $in_halo"

  # Check the lanes: two rows, ports facing the spine
  set lanes [dict create]
  foreach inst [insts_of $lane_master] {
    regexp {u_lane([0-3])} [$inst getName] -> index
    dict set lanes $index $inst
  }
  set expected_orient [dict create 0 MX 1 MX 2 R0 3 R0]
  foreach index {0 1 2 3} {
    set lane [dict get $lanes $index]
    if {[$lane getOrient] ne [dict get $expected_orient $index]} {
      fail "u_lane$index is [$lane getOrient], not [dict get $expected_orient $index]"
    }
  }
  lassign [box_um [[dict get $lanes 0] getBBox]] l0x l0y
  lassign [box_um [[dict get $lanes 1] getBBox]] l1x l1y
  lassign [box_um [[dict get $lanes 2] getBBox]] l2x l2y l2ux l2uy
  lassign [box_um [[dict get $lanes 3] getBBox]] l3x l3y
  if {!($l0x < $l1x && $l2x < $l3x && $l0y > $l2uy && $l1y > $l2uy && abs($l0y - $l1y) < 1 \
    && abs($l2y - $l3y) < 1)} {
    fail "the lanes are not in two rows with u_lane0 and u_lane1 on top, west to east"
  }

  # Check the staging SRAMs: in front of the west half of their lane, pins facing the band
  foreach inst [insts_of $staging_master] {
    regexp {\[([0-3])\]} [string map {\\ {}} [$inst getName]] -> index
    set lane [dict get $lanes $index]
    lassign [box_um [$inst getBBox]] sx sy sux suy
    lassign [box_um [$lane getBBox]] lx ly lux luy
    set orient [expr {$index < 2 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
      fail "staging SRAM $index is [$inst getOrient], not $orient"
    }
    if {$sx < $lx - 1.0 || $sx > ($lx + $lux) / 2.0} {
      fail "staging SRAM $index is not in front of the west half of u_lane$index"
    }
    if {($index < 2 && $suy > $ly) || ($index >= 2 && $sy < $luy)} {
      fail "staging SRAM $index is not between u_lane$index and the spine"
    }
  }

  # Check the plain channels
  set blocks [dict create]
  foreach index {0 1 2 3} {
    dict set blocks u_lane$index [dict get $lanes $index]
  }
  foreach inst [insts_of $staging_master] {
    regexp {\[([0-3])\]} [string map {\\ {}} [$inst getName]] -> index
    dict set blocks u_staging$index $inst
  }
  foreach pair $plain_channels {
    lassign $pair first second
    lassign [box_um [[dict get $blocks $first] getBBox]] alx aly aux auy
    lassign [box_um [[dict get $blocks $second] getBBox]] blx bly bux buy
    set gap [expr {max($blx - $aux, $alx - $bux, $bly - $auy, $aly - $buy)}]
    puts [format "Channel %s to %s: %.2f um" $first $second $gap]
    if {$gap > $plain_channel_max} {
      fail [format "channel between %s and %s is %.2f um wide" $first $second $gap]
    }
  }

  # Check each port's edge, and that the south ports lie on the west half
  set sides [dict create]
  foreach side {north east south west} {
    foreach pattern [set ${side}_ports] {
      dict set sides $pattern $side
    }
  }
  dict set sides ref_clk south
  dict set sides avdd south
  dict set sides avss south
  foreach bterm [$block getBTerms] {
    set bare [string map {\\ {}} [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} && $bare ni {avdd avss}} {
      continue
    }
    set expected ""
    dict for {pattern side} $sides {
      if {[string match $pattern $bare]} {
        set expected $side
      }
    }
    set side [port_side $bterm]
    if {$side ne $expected} {
      fail "port $bare is on the $side edge, not the $expected"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$side eq "south" && [$box xMin] / double($dbu) > $die_width / 2.0} {
      fail "port $bare is not on the west half of the south edge"
    }
  }
}

# Check that every macro is placed inside the core, on the manufacturing grid, and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
