# Placed cells by class

set classes {
  logic "logic"
  scan_flop "scan flops"
  plain_flop "plain flops"
  latch "latches"
  clock_gate "clock gates"
  tie "tie cells"
  tap "tap cells"
  antenna "antenna diodes"
  clock "clock tree buffers and inverters"
  repair "repair and port buffers"
  hold "hold buffers"
}

# Name one cell's class, or nothing for a cell that no rule covers
# Buffers are told apart by the names that their flow steps give them. Clock tree synthesis names
# its cells clkbuf and clkload, the flow's own trees clkbuf_lane, clkdelay_lane and clock_, and the
# resizer names its buffers after the repair that made them. The ECO's port buffers are all named
# input_ and a port, so the clock ports' ones are known by their clock net.
proc classify {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_SPACER" || [regexp {_(fill|decap)_} $cell]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match *tap* $cell]} {
    return tap
  }
  if {$type eq "CORE_ANTENNACELL" || [string match *antenna* $cell]} {
    return antenna
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $cell]} {
    return tie
  }
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_dl[hl]} $cell]} {
    return latch
  }
  if {[regexp {^sg13g2_sdf} $cell]} {
    return scan_flop
  }
  if {[regexp {^sg13g2_df} $cell]} {
    return plain_flop
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    if {[regexp {^(clkbuf_|clkload|clkdelay_|clock_)} $name]} {
      return clock
    }
    if {[regexp {^input_} $name]} {
      set output_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
        return clock
      }
      return repair
    }
    if {[regexp {^hold[0-9]+$} $name] || [string match sg13g2_dlygate* $cell]} {
      return hold
    }
    if {[regexp {^(place|fanout|wire|input|output|max_cap|max_length|load_slew|rebuffer|split|gain|buffer)[0-9]+$} $name]
      || [regexp {^lane_output_[0-9]+$|_buffer$|^(buffer|port)_7_fix[0-9]*_[0-9]+$} $name]} {
      return repair
    }
    if {[string match sg13g2_inv_* $cell]} {
      return logic
    }
    return ""
  }
  if {[regexp {^sg13g2_([ao][0-9]+(o|oi|a|ai)?|n?and[0-9]b?|n?or[0-9]b?|xn?or[0-9]|mux[0-9])_} $cell]} {
    return logic
  }
  return ""
}

# Format a count with thousands separators
proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

# Take the final databases of both levels unless others are given
set databases {build/stm_lane/8_final.odb build/huangshan_stm/8_final.odb}
if {[info exists ::env(COUNT_DBS)] && [string trim $::env(COUNT_DBS)] ne ""} {
  set databases $::env(COUNT_DBS)
}
set levels {}

foreach path $databases {
  puts "count_cells: reading $path"

  # Read the database apart from the others
  if {![file readable $path]} {
    puts "count_cells: FAIL (cannot read $path)"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    puts "count_cells: FAIL (no design in $path: $message)"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set insts [$block getInsts]
  if {[llength $insts] == 0} {
    puts "count_cells: FAIL (no instances in $path)"
    exit 1
  }

  # Sort every instance into its class
  set counts [dict create]
  set areas [dict create]
  set macros [dict create]
  set unclassified [dict create]
  foreach class [concat [dict keys $classes] macro fill] {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set class [classify $inst]
    if {$class eq ""} {
      dict incr unclassified "[$master getName] [$inst getName]"
      continue
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {$class eq "macro"} {
      dict incr macros [$master getName]
    }
  }

  # Stop on any cell that no rule covers
  if {[dict size $unclassified] > 0} {
    puts "count_cells: FAIL (cells of $level that fit no class: [dict size $unclassified])"
    dict for {cell count} $unclassified {
      puts "  $cell"
    }
    exit 1
  }

  # Check that the classes add up to the instances without fill and macros
  set standard_cells 0
  set standard_area 0.0
  foreach class [dict keys $classes] {
    incr standard_cells [dict get $counts $class]
    set standard_area [expr {$standard_area + [dict get $areas $class]}]
  }
  set expected [expr {[llength $insts] - [dict get $counts fill] - [dict get $counts macro]}]
  if {$standard_cells != $expected} {
    puts "count_cells: FAIL (classes of $level add up to $standard_cells, not $expected)"
    exit 1
  }

  # Print the level's table
  puts ""
  puts "$level ($path)"
  puts [format "  %-40s %8s %12s" Class Cells "Area (um2)"]
  dict for {class label} $classes {
    puts [format "  %-40s %8s %12s" $label [thousands [dict get $counts $class]] [thousands [dict get $areas $class]]]
  }
  puts [format "  %-40s %8s %12s" "standard cells" [thousands $standard_cells] [thousands $standard_area]]
  dict for {cell count} $macros {
    puts [format "  %-40s %8s" "macro $cell" $count]
  }
  puts [format "  %-40s %8s" "fill and decap, left out" [thousands [dict get $counts fill]]]
  puts ""

  dict set levels $level [dict create counts $counts macros $macros]
  odb::dbDatabase_destroy $db
}

# Count a level with every level it instantiates that was read
proc design_counts {level} {
  set counts [dict get $::levels $level counts]
  dict for {cell count} [dict get $::levels $level macros] {
    if {[dict exists $::levels $cell]} {
      dict for {class child} [design_counts $cell] {
        dict set counts $class [expr {[dict get $counts $class] + $count * $child}]
      }
      dict set counts macro [expr {[dict get $counts macro] - $count}]
    }
  }
  return $counts
}

# Total the levels that no other read level instantiates
set instantiated {}
dict for {level data} $levels {
  lappend instantiated {*}[dict keys [dict get $data macros]]
}
dict for {level data} $levels {
  if {$level in $instantiated} {
    continue
  }
  set counts [design_counts $level]
  set parts {}
  dict for {cell count} [dict get $data macros] {
    if {[dict exists $levels $cell]} {
      lappend parts "$count x $cell"
    }
  }
  puts "Total of $level[expr {[llength $parts] ? " with [join $parts {, }]" : ""}]"
  puts [format "  %-40s %8s" Class Cells]
  set standard_cells 0
  dict for {class label} $classes {
    incr standard_cells [dict get $counts $class]
    puts [format "  %-40s %8s" $label [thousands [dict get $counts $class]]]
  }
  puts [format "  %-40s %8s" "standard cells" [thousands $standard_cells]]
  puts [format "  %-40s %8s" "other macros" [dict get $counts macro]]
  puts ""
}
puts "count_cells: done, [dict size $levels] databases counted"
