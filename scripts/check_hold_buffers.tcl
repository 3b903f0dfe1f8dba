# Hold buffer area check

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
set limit_pct 10.0
if {[info exists ::env(HOLD_LIMIT_PCT)] && $::env(HOLD_LIMIT_PCT) ne ""} {
  set limit_pct $::env(HOLD_LIMIT_PCT)
}
puts "check_hold_buffers: reading $database"
if {$database eq "" || ![file exists $database]} {
  puts "check_hold_buffers: FAIL (no database: [expr {$database eq "" ? "none built" : $database}])"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cell area without fill, decap and taps, and the hold buffers in it
# repair_timing -hold names every buffer it inserts "hold" and a number, and nothing else in the
# flow uses that name, so the name alone marks them. Delay cells under other names are counted
# apart, to show any that a renaming step might hide.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set other_delay_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
    || [string match *decap* $master_name] || [string match *fill* $master_name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  } elseif {[string match *dly* $master_name]} {
    incr other_delay_count
  }
}
puts [format "Standard cell area %.0f um2" $cell_area]
puts "Hold buffers (instances named hold<N>): $hold_count"
dict for {master_name count} $hold_masters {
  puts "  $master_name: $count"
}
puts "Delay cells under other names: $other_delay_count"

# Look for a built clock tree: most clock pins of cells are driven by a buffer or inverter
# Before the tree the clock mux and the clock gates drive them directly. Hold repair runs after the
# tree, so without one a count of zero says nothing.
set clock_pins 0
set buffered_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr clock_pins
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        incr buffered_pins
      }
    }
  }
}
puts "Cell clock pins driven by a buffer or inverter: $buffered_pins of $clock_pins"
if {$clock_pins == 0 || 2 * $buffered_pins <= $clock_pins} {
  puts "check_hold_buffers: FAIL (no clock tree in $database, so hold repair has not run and $hold_count hold buffers say nothing)"
  exit 1
}

# Judge the share of the cell area
if {$cell_area <= 0.0} {
  puts "check_hold_buffers: FAIL (no standard cells in $database)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Hold buffer area %.0f um2, %.2f%% of the cell area (limit %.1f%%)" $hold_area $share $limit_pct]
if {$share >= $limit_pct} {
  puts [format "check_hold_buffers: FAIL (hold buffers are %.2f%% of the cell area, not under %.1f%%)" $share $limit_pct]
  exit 1
}
puts "check_hold_buffers: PASS"
