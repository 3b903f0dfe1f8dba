# Netlist as JSON for the ECO's comparison

yosys -import

# Read the kit's cells and the macros as black boxes, then the netlist
read_liberty -lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(JSON_MACRO_LIBS) {
  read_liberty -lib $lib
}
read_verilog $::env(JSON_NETLIST)
hierarchy -top huangshan_stm
write_json $::env(JSON_OUT)
