# Clock arrival and hold at the ECO's new registers

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/report.tcl

# Read the ECO's final top with its extracted parasitics
set database $::env(CHECK_DB)
set cells_report $::env(ECO_CELLS)
puts "check_eco_flops: reading $database and $cells_report"
foreach path [list $database $cells_report] {
  if {![file exists $path]} {
    puts "check_eco_flops: FAIL (no $path)"
    exit 1
  }
}
read_db $database
set spef_base [file rootname $database]
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
  read_spef -corner $corner ${spef_base}_$corner.spef
}

# List the registers that the ECO added
# The report writes database names, whose brackets carry escapes that timing's names lack.
set added [dict create]
set stream [open $cells_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^added (\S+) (\S+)} $line -> name master] && $master in [dict values $scan_twins]} {
    dict set added [string map {\\ ""} $name] 1
  }
}
close $stream
if {[dict size $added] == 0} {
  puts "check_eco_flops: FAIL (no added register in $cells_report)"
  exit 1
}

# Split each clock's top registers into the release's and the ECO's
# The core's new registers join the core tree and the register file's join the control tree.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set clocks {clk_core clk_ctrl}
set every_new_pin {}
foreach clock $clocks {
  set old_pins($clock) {}
  set new_pins($clock) {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni [dict values $scan_twins]} {
      continue
    }
    if {[dict exists $added [get_full_name $cell]]} {
      lappend new_pins($clock) $pin
      lappend every_new_pin $pin
    } else {
      lappend old_pins($clock) $pin
    }
  }
}
if {[llength $every_new_pin] != [dict size $added]} {
  puts "check_eco_flops: FAIL ([llength $every_new_pin] of [dict size $added] added registers on [join $clocks { and }])"
  exit 1
}

# Read each clock's new registers' arrival against the release's spread, and judge their functional hold slack
# Flat timing judges the core clock's skew across both levels, new registers included.
# A hold margin of HOLD_MARGIN ns, 0 unless given, lets the check be seen to fail.
set hold_margin 0.0
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}
foreach clock $clocks {
  if {[llength $new_pins($clock)] == 0} {
    continue
  }
  foreach corner $corners {
    lassign [arrival_spread $old_pins($clock) $corner] low mean high count
    lassign [arrival_spread $new_pins($clock) $corner] new_low new_mean new_high new_count
    puts [format "check_eco_flops: %s %s release registers %d, arrival %.3f to %.3f ns, mean %.3f ns" $clock \
      $corner $count $low $high $mean]
    puts [format "check_eco_flops: %s %s new registers %d, arrival %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      $new_count $new_low $new_high $new_mean]
    puts [format "check_eco_flops: %s %s spread of all top registers %.3f ns, the release's own %.3f ns" $clock \
      $corner [expr {max($high, $new_high) - min($low, $new_low)}] [expr {$high - $low}]]
  }
}
set worst_hold ""
foreach pin $every_new_pin {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set slack [get_property [get_pins $cell/D] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    puts "check_eco_flops: FAIL (no hold slack at $cell/D)"
    exit 1
  }
  if {$worst_hold eq "" || $slack < $worst_hold} {
    set worst_hold $slack
    set worst_pin $cell/D
  }
}
puts [format "check_eco_flops: worst hold slack at a new register %.3f ns, at %s" $worst_hold $worst_pin]
unset_case_analysis [get_ports {test_mode scan_en}]
if {$worst_hold < $hold_margin} {
  puts [format "check_eco_flops: FAIL (hold slack below %.3f ns)" $hold_margin]
  exit 1
}
puts "check_eco_flops: PASS"
