# PLL halo, routing and analog supply check

# Take the latest top database unless one is given
set database ""
foreach stage {8_final 7_route 6_cts 5_place} {
  if {$database eq "" && [file exists build/huangshan_stm/$stage.odb]} {
    set database build/huangshan_stm/$stage.odb
  }
}
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
puts "check_pll: reading $database"
if {$database eq "" || ![file exists $database]} {
  puts "check_pll: FAIL (no top database: [expr {$database eq "" ? "none built" : $database}])"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Count a failure with its reason
proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# Convert database units to microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Test two boxes {lx ly ux uy} for overlap with area
proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# Test two boxes for overlap or abutment
proc touches {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx <= $bux && $blx <= $aux && $aly <= $buy && $bly <= $auy}]
}

# Intersect two boxes
proc intersection {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]]
}

# Test whether box a lies inside box b
proc inside {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx >= $blx && $aly >= $bly && $aux <= $bux && $auy <= $buy}]
}

# Format a box in microns
proc box_text {box} {
  lassign $box lx ly ux uy
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um $lx] [um $ly] [um $ux] [um $uy]]
}

# List a via's shapes as {layer lx ly ux uy}, placed at its origin
proc via_rects {via x y} {
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $rects
}

# Read a special wire box as wire rectangles and vias
# A via comes back as {via NAME CUTS {x y} RECTS}; a wire as {wire LAYER lx ly ux uy}.
proc sbox_parts {sbox} {
  if {![$sbox isVia]} {
    return [list [list wire [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set rects [via_rects $via $x $y]
  set cuts 0
  foreach rect $rects {
    if {[[$::tech findLayer [lindex $rect 0]] getType] eq "CUT"} {
      incr cuts
    }
  }
  return [list [list via [$via getName] $cuts [list $x $y] $rects]]
}

# Set the specification's limits
set halo_um 25.0
set supply_ma 6.0
set drop_limit_mv 12.0

# Find the PLL
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  puts "check_pll: FAIL (no instance u_pll in $database)"
  exit 1
}
set pll_box [list [[$pll getBBox] xMin] [[$pll getBBox] yMin] [[$pll getBBox] xMax] [[$pll getBBox] yMax]]
set halo [expr {round($halo_um * $dbu)}]
lassign $pll_box pll_lx pll_ly pll_ux pll_uy
set halo_box [list [expr {$pll_lx - $halo}] [expr {$pll_ly - $halo}] [expr {$pll_ux + $halo}] [expr {$pll_uy + $halo}]]
puts "PLL u_pll at [box_text $pll_box], halo to [box_text $halo_box]"

# Collect the PLL's own pins and the nets on them
set pll_nets [dict create]
set pin_boxes [dict create]
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set pll_nets [$net getName] [[$iterm getMTerm] getName]
  dict lappend pin_boxes [$net getName] $pin_box
}

# Allow a PLL net inside the outline only where it lands on its own pin
# The LEF opens Metal4 up to 0.6 um around each pin for the router's access.
set pin_opening [expr {round(1.0 * $dbu)}]
proc allowed_inside {net_name box} {
  if {![dict exists $::pll_nets $net_name]} {
    return 0
  }
  set part [intersection $box $::pll_box]
  foreach pin_box [dict get $::pin_boxes $net_name] {
    lassign $pin_box lx ly ux uy
    set opening [list [expr {$lx - $::pin_opening}] [expr {$ly - $::pin_opening}] \
      [expr {$ux + $::pin_opening}] [expr {$uy + $::pin_opening}]]
    if {[inside $part $opening]} {
      return 1
    }
  }
  return 0
}

# Check that no cell stands in the halo
puts "Checking cells within $halo_um um of the PLL"
set in_halo 0
foreach inst [$block getInsts] {
  if {$inst eq $pll || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo_box]} {
    incr in_halo
    if {$in_halo <= 5} {
      fail "[$inst getName] ([[$inst getMaster] getName]) stands in the PLL halo"
    }
  }
}
puts "Cells in the halo: $in_halo"

# Check the special wiring: only the PLL's nets on their pins, and no digital grid in the halo
puts "Checking special wiring"
set crossing 0
set grid_in_halo 0
set grid_nearest ""
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set net_name [$net getName]
  set own [dict exists $pll_nets $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[overlaps $box $pll_box] && ![allowed_inside $net_name $box]} {
        incr crossing
        if {$crossing <= 5} {
          fail "special wire of $net_name crosses the PLL at [box_text $box]"
        }
      }
      if {$own} {
        continue
      }
      if {[overlaps $box $halo_box]} {
        incr grid_in_halo
        if {$grid_in_halo <= 5} {
          fail "grid wire of $net_name enters the PLL halo at [box_text $box]"
        }
      }
      lassign $box lx ly ux uy
      set gap [expr {max($pll_lx - $ux, $lx - $pll_ux, $pll_ly - $uy, $ly - $pll_uy, 0)}]
      if {$grid_nearest eq "" || $gap < $grid_nearest} {
        set grid_nearest $gap
      }
    }
  }
}
if {$grid_nearest ne ""} {
  puts [format "Nearest digital grid shape: %.2f um from the PLL outline (halo %.0f um)" [um $grid_nearest] $halo_um]
}
puts "Grid shapes in the halo: $grid_in_halo"

# Check the signal wiring, or the blockages where nothing is routed yet
puts "Checking signal wiring"
set routed_nets 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set net_name [$net getName]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlaps $box $pll_box] && ![allowed_inside $net_name $box]} {
        incr crossing
        if {$crossing <= 5} {
          fail "signal wire of $net_name crosses the PLL at [box_text $box]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net_name [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps $pin_box $pll_box] && ![allowed_inside $net_name $pin_box]} {
        incr crossing
        fail "port [$bterm getName] lies over the PLL at [box_text $pin_box]"
      }
    }
  }
}
puts "Routed signal nets: $routed_nets, shapes crossing the PLL: $crossing"

if {$routed_nets == 0} {
  puts "No signal wires in this database (not routed yet): checking the routing blockages over the PLL instead"

  # Gather the PLL's own obstructions in place, and the block's
  # The PLL stands in R0 in this floorplan; other orientations are refused rather than guessed.
  set obstructions [dict create]
  if {[$pll getOrient] ne "R0"} {
    fail "u_pll is [$pll getOrient], and only R0 obstructions are read"
  }
  foreach box [[$pll getMaster] getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [expr {[$box xMin] + $pll_lx}] \
      [expr {[$box yMin] + $pll_ly}] [expr {[$box xMax] + $pll_lx}] [expr {[$box yMax] + $pll_ly}]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_openings [dict create]
  foreach iterm [$pll getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pin_openings [[$box getTechLayer] getName] [list \
          [expr {[$box xMin] + $pll_lx - $pin_opening}] [expr {[$box yMin] + $pll_ly - $pin_opening}] \
          [expr {[$box xMax] + $pll_lx + $pin_opening}] [expr {[$box yMax] + $pll_ly + $pin_opening}]]
      }
    }
  }

  # Cover the outline on every routing layer, except at the pin openings
  # The outline is cut on every obstruction edge, and each piece is tested at its centre.
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_name [$layer getName]
    set boxes [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
    set openings [expr {[dict exists $pin_openings $layer_name] ? [dict get $pin_openings $layer_name] : {}}]
    set xs [list $pll_lx $pll_ux]
    set ys [list $pll_ly $pll_uy]
    foreach box [concat $boxes $openings] {
      lassign $box lx ly ux uy
      foreach x [list $lx $ux] {
        if {$x > $pll_lx && $x < $pll_ux} {
          lappend xs $x
        }
      }
      foreach y [list $ly $uy] {
        if {$y > $pll_ly && $y < $pll_uy} {
          lappend ys $y
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set x [expr {($x0 + $x1) / 2.0}]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set y [expr {($y0 + $y1) / 2.0}]
        set covered 0
        foreach box [concat $boxes $openings] {
          lassign $box lx ly ux uy
          if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set open_area [expr {$open_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        }
      }
    }
    puts [format "Blockage over the PLL on %s: %d boxes, %.2f um2 open" $layer_name [llength $boxes] $open_area]
    if {$open_area > 0.0} {
      fail [format "%s is open over %.2f um2 of the PLL outside its pins" $layer_name $open_area]
    }
  }
}

# Read resistance and current limits of each layer from the technology LEF
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {[info exists ::env(TECH_LEF)] && $::env(TECH_LEF) ne ""} {
  set tech_lef $::env(TECH_LEF)
}
puts "Reading layer resistance and current limits from $tech_lef"
if {![file exists $tech_lef]} {
  puts "check_pll: FAIL (no technology LEF $tech_lef)"
  exit 1
}
set stream [open $tech_lef]
set sheet [dict create]
set cut_resistance [dict create]
set current_limit [dict create]
set layer_name ""
while {[gets $stream line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {$layer_name ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
    dict set sheet $layer_name $value
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set cut_resistance $layer_name $value
  } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set current_limit $layer_name $value
  }
}
close $stream
puts "Layers with RPERSQ: [dict size $sheet], with cut resistance: [dict size $cut_resistance], with DC limits: [dict size $current_limit]"

# Look up a layer's figure, failing where the LEF gives none
proc figure {table layer what} {
  if {![dict exists $table $layer]} {
    fail "the technology LEF gives no $what for $layer"
    return ""
  }
  return [dict get $table $layer]
}

# Find a node's place in the network, or add it
proc node {key x y} {
  if {![dict exists $::node_index $key]} {
    dict set ::node_index $key [list $x $y]
  }
  return $key
}

# Check the analog supply of each PLL supply pin
# The wire's resistance is found along its shapes: each rectangle is a resistor between the points
# where it meets the port, other rectangles, vias and the PLL's pin, RPERSQ times the run along it
# over its width. A via is its cut resistance over its cut count. Cut layers' limits are read as
# mA per cut.
foreach pin_name {AVDD AVSS} {
  puts "Checking the analog supply to u_pll/$pin_name"
  set iterm [$pll findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "u_pll/$pin_name is on no net"
    continue
  }
  set net [$iterm getNet]
  set net_name [$net getName]
  if {$net_name in {VDD VSS}} {
    fail "u_pll/$pin_name is on the digital supply $net_name"
    continue
  }

  # Check that the net reaches nothing but the PLL pin and its port
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  if {[llength $others] > 0} {
    fail "$net_name also joins [llength $others] other pins, such as [lindex $others 0]"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    fail "$net_name has [llength $bterms] ports, not one"
    continue
  }
  set bterm [lindex $bterms 0]
  set port_box ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set port_box [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$port_box eq ""} {
    fail "port [$bterm getName] has no shape"
    continue
  }
  if {[lindex $port_box 2] > [[$block getDieArea] yMin]} {
    fail "port [$bterm getName] is not on the south edge"
  }

  # Gather the wire's rectangles and vias
  set rects {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach part [sbox_parts $sbox] {
        if {[lindex $part 0] eq "wire"} {
          lappend rects [lrange $part 1 end]
        } else {
          lappend vias [lrange $part 1 end]
        }
      }
    }
  }
  if {[llength $rects] == 0} {
    fail "no wire from port [$bterm getName] to u_pll/$pin_name: the top's grid script draws no analog supply wire"
    continue
  }
  puts "$net_name: port [$bterm getName] on [lindex $port_box 0] at [box_text [lrange $port_box 1 end]],\
 [llength $rects] wire rectangles, [llength $vias] vias"

  # Check for contact with the digital grid on any layer
  set shapes $rects
  foreach via $vias {
    lappend shapes {*}[lindex $via 3]
  }
  set shorts 0
  foreach grid_name {VDD VSS} {
    set grid_net [$block findNet $grid_name]
    if {$grid_net eq "NULL"} {
      continue
    }
    foreach swire [$grid_net getSWires] {
      foreach sbox [$swire getWires] {
        set bbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set near 0
        foreach shape $shapes {
          if {[touches $bbox [lrange $shape 1 end]]} {
            set near 1
          }
        }
        if {!$near} {
          continue
        }
        foreach part [sbox_parts $sbox] {
          set grid_rects [expr {[lindex $part 0] eq "wire" ? [list [lrange $part 1 end]] : [lindex $part 4]}]
          foreach grid_rect $grid_rects {
            foreach shape $shapes {
              if {[lindex $shape 0] eq [lindex $grid_rect 0] && [touches [lrange $shape 1 end] [lrange $grid_rect 1 end]]} {
                incr shorts
                fail "$net_name touches $grid_name on [lindex $shape 0] at [box_text [lrange $grid_rect 1 end]]"
              }
            }
          }
        }
      }
    }
  }
  puts "$net_name: contacts with VDD or VSS: $shorts"

  # Place the nodes: the port, the PLL pin, joints between rectangles and both ends of each via
  set pin_layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        set pin_layer [[$box getTechLayer] getName]
      }
    }
  }
  set pin_box [lindex [dict get $pin_boxes $net_name] 0]
  set elements [concat [list [concat $port_box]] $rects [list [concat $pin_layer $pin_box]]]
  set source 0
  set sink [expr {[llength $elements] - 1}]
  set node_index [dict create]
  set on_element [dict create]
  lassign $port_box -> lx ly ux uy
  dict lappend on_element $source [node source [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  lassign $pin_box lx ly ux uy
  dict lappend on_element $sink [node sink [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  for {set i 0} {$i < [llength $elements]} {incr i} {
    set a [lindex $elements $i]
    for {set j [expr {$i + 1}]} {$j < [llength $elements]} {incr j} {
      set b [lindex $elements $j]
      if {[lindex $a 0] ne [lindex $b 0] || ![touches [lrange $a 1 end] [lrange $b 1 end]]} {
        continue
      }
      lassign [intersection [lrange $a 1 end] [lrange $b 1 end]] lx ly ux uy
      set key "joint $i $j"
      node $key [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
      dict lappend on_element $i $key
      dict lappend on_element $j $key
    }
  }
  set edges [dict create]
  set via_count 0
  foreach via $vias {
    lassign $via via_name cuts origin via_rect_list
    lassign $origin x y
    set layers {}
    foreach rect $via_rect_list {
      set layer [$tech findLayer [lindex $rect 0]]
      if {[$layer getType] eq "CUT"} {
        set cut_layer [$layer getName]
      } else {
        lappend layers [list [$layer getRoutingLevel] [$layer getName]]
      }
    }
    set layers [lsort -integer -index 0 $layers]
    set bottom [node "via $via_count bottom" $x $y]
    set top [node "via $via_count top" $x $y]
    set resistance [figure $cut_resistance $cut_layer "cut resistance"]
    if {$resistance eq "" || $cuts == 0} {
      continue
    }
    dict lappend edges $bottom [list $top [expr {$resistance / $cuts}] [list via $via_name $cut_layer $cuts]]
    dict lappend edges $top [list $bottom [expr {$resistance / $cuts}] [list via $via_name $cut_layer $cuts]]
    for {set i 0} {$i < [llength $elements]} {incr i} {
      lassign [lindex $elements $i] layer lx ly ux uy
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        if {$layer eq [lindex $layers 0 1]} {
          dict lappend on_element $i $bottom
        } elseif {$layer eq [lindex $layers end 1]} {
          dict lappend on_element $i $top
        }
      }
    }
    incr via_count
  }

  # Join the nodes on each rectangle; the PLL's own pin metal is not counted
  for {set i 0} {$i < $sink} {incr i} {
    if {![dict exists $on_element $i]} {
      continue
    }
    lassign [lindex $elements $i] layer lx ly ux uy
    set rpersq [figure $sheet $layer "RPERSQ"]
    if {$rpersq eq ""} {
      continue
    }
    set width [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    set nodes [dict get $on_element $i]
    foreach a $nodes {
      foreach b $nodes {
        if {$a eq $b} {
          continue
        }
        lassign [dict get $node_index $a] ax ay
        lassign [dict get $node_index $b] bx by
        set resistance [expr {$rpersq * (abs($ax - $bx) / $height + abs($ay - $by) / $width)}]
        set across [expr {abs($ax - $bx) >= abs($ay - $by) ? $height : $width}]
        set run [expr {max(abs($ax - $bx), abs($ay - $by))}]
        dict lappend edges $a [list $b $resistance [list wire $layer [um $across] [um $run]]]
      }
    }
  }
  foreach node [dict get $on_element $sink] {
    if {$node ne "sink"} {
      dict lappend edges $node [list sink 0.0 [list pin]]
    }
  }

  # Find the least resistance from the port to the PLL pin
  set distance [dict create source 0.0]
  set previous [dict create]
  set open [list source]
  set done [dict create]
  while {[llength $open] > 0} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next resistance what
      if {[dict exists $done $next]} {
        continue
      }
      set total [expr {[dict get $distance $best] + $resistance}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set previous $next [list $best $what]
        if {$next ni $open} {
          lappend open $next
        }
      }
    }
  }
  if {![dict exists $distance sink]} {
    fail "the wire of $net_name does not join port [$bterm getName] to u_pll/$pin_name"
    continue
  }

  # Judge the drop and the current density along the path
  set resistance [dict get $distance sink]
  set drop_mv [expr {$supply_ma * $resistance}]
  puts [format "%s: %.4f ohm from port to pin, %.2f mV at %.0f mA (limit %.0f mV)" $net_name $resistance \
    $drop_mv $supply_ma $drop_limit_mv]
  if {$drop_mv > $drop_limit_mv} {
    fail [format "%s drops %.2f mV at %.0f mA, over %.0f mV" $net_name $drop_mv $supply_ma $drop_limit_mv]
  }
  set node sink
  while {[dict exists $previous $node]} {
    lassign [dict get $previous $node] node what
    switch [lindex $what 0] {
      wire {
        lassign $what -> layer width run
        set limit [figure $current_limit $layer "DCCURRENTDENSITY"]
        if {$limit eq "" || $run == 0} {
          continue
        }
        set density [expr {$supply_ma / $width}]
        puts [format "%s: %s %.2f um wide over %.2f um, %.2f mA/um (limit %.2f)" $net_name $layer $width $run \
          $density $limit]
        if {$density > $limit} {
          fail [format "%s carries %.2f mA/um on %s, over %.2f" $net_name $density $layer $limit]
        }
      }
      via {
        lassign $what -> via_name cut_layer cuts
        set limit [figure $current_limit $cut_layer "DCCURRENTDENSITY"]
        if {$limit eq ""} {
          continue
        }
        set per_cut [expr {$supply_ma / $cuts}]
        puts [format "%s: via %s, %d cuts, %.3f mA a cut (limit %.2f)" $net_name $via_name $cuts $per_cut $limit]
        if {$per_cut > $limit} {
          fail [format "%s carries %.3f mA a cut in %s, over %.2f" $net_name $per_cut $via_name $limit]
        }
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "check_pll: FAIL ([llength $failures] findings, first: [lindex $failures 0])"
  exit 1
}
puts "check_pll: PASS"
