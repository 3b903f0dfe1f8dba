# Synthesis of one level

yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set start [clock seconds]
file mkdir $out

proc progress {text} {
  puts "synth $::top: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read the kit's cells and the macros as black boxes
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $stdcell_lib
set stat_libs [list -liberty $stdcell_lib]
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $lib
  lappend stat_libs -liberty $lib
}

# Read each hardened partition for its ports alone
foreach module $::env(SYNTH_PARTITIONS) {
  progress "reading partition $module"
  read_slang --top $module --threads 1 {*}$::env(SYNTH_PARTITION_FILES)
  blackbox $module
}

# Read the RTL
progress "reading [llength $::env(SYNTH_FILES)] RTL files"
read_slang --top $top --threads 1 {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Keep the kit cells that the RTL instantiates
setattr -set keep 1 t:sg13g2_*

# Optimize at word level
progress "coarse optimization"
synth -top $top -flatten -nofsm -run :fine

# Map to gates, with parallel-prefix adders for the comparators and the divider
progress "gate mapping"
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops. Registers without a reset take a flop with its reset tied off, since the kit has no plain one.
progress "flop mapping"
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# Tie undriven bits low
setundef -zero

# Give ABC the drive and load of a typical net, the load in fF
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Map logic for the clock period. The default script leaves the lane 2.54 ns of slack before wires,
# against 2.81 ns with the area script (strash, dch, map), for 24% fewer logic cells.
set abc_mode $::env(SYNTH_ABC)
progress "logic mapping with the $abc_mode script, period $::env(SYNTH_PERIOD_PS) ps"
if {$abc_mode eq "area"} {
  set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
  abc -script $abc_script -D $::env(SYNTH_PERIOD_PS) -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr
} else {
  abc -D $::env(SYNTH_PERIOD_PS) -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr
}

# Tie constants, one cell for each bit
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Buffer outputs that share a net, since the placer reads no assignment between ports
insbuf -buf sg13g2_buf_1 A X

# Check and report
progress "writing the netlist"
tee -o $out/1_synth.check.txt check -mapped -assert
tee -o $out/1_synth.stat.txt stat {*}$stat_libs

# Count logic apart from buffers, ties and macros
set logic "t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:RM_IHPSG13_* %d t:stm_* %d"
tee -a $out/1_synth.stat.txt log "\nLogic cells, without buffers, ties and macros"
tee -a $out/1_synth.stat.txt stat {*}$stat_libs {*}$logic
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
