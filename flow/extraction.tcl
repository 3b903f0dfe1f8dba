# Parasitic extraction

# Extract the loaded database with the kit's rules into a SPEF
# The flow's wire model sets every cut layer to a tenth of the technology LEF's resistance, and
# the database keeps it, so the LEF's figures are put back first. Sign-off extracts with them,
# and with the model's figures the lane read 0.43 ns better setup slack than sign-off did.
proc extract_with_kit_rules {spef} {
  set stream [open $::tech_lef]
  set text [read $stream]
  close $stream
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "Cut layer $layer at $ohms ohm"
      set cut 0
    } elseif {[regexp {^\s*END } $line]} {
      set layer ""
      set cut 0
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  puts "Wrote $spef"

  # Write the slow and fast corners' copies with maximum and minimum capacitance
  # The kit's extreme RC corners lie about 12% from nominal in capacitance, as sign-off's do, and
  # a copy differs from the nominal file only in its capacitance unit.
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/" $spef > $copy
    puts "Wrote $copy"
  }
}
