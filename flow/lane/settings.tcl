# Lane settings by stage

# Floorplan
set lane_utilization 0.52
set cell_growth 1.02
set utilization_window_low 50
set utilization_window_high 54
set lane_aspect 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set bank_width 784.48
set bank_height 118.78
set capture_channel 113.40
set channel_density 10
# The back gap puts bank 3 on the rows as bank 1 sits. With 7.56 um its pin edge came 1.0 um above
# a rail whose TopMetal1 via stacks then shorted the bank's Metal2 pin wires.
set bank_back_gap 8.14
set bank_halo 7.68
# Rows within 2.2 um of a bank's top or bottom edge are cut beside the bank. A row's Metal1 rail on
# a bank edge broke M1.b, and a row's N-well 1.0 um below a bank's corner broke NW.b1.
set bank_row_halo 2.2
set pin_access_gap 3.78
set pin_layer Metal4
set pin_edge_clearance 60.0

# Pins, west to east
set port_order {
  clk rst_n scan_en test_mode
  cfg_offset* cfg_t1* cfg_t2*
  rw_valid rw_ready rw_addr* rw_data* rw_last
  lf_valid lf_ready lf_data* lf_group* lf_half lf_last
  res_valid res_ready res_data* res_last
  scan_in* scan_out*
}

# Power grid
set tm1_width 3.2
set tm1_pitch 50.4
set tm1_offset 12.0
set tm1_spacing 5.0
set bank_strap_width 2.0
set bank_strap_pitch 36.0
set bank_strap_offset 4.0
set bank_strap_spacing 16.0

# Placement
set signal_layers {Metal2 Metal5}
set place_density 0.65
set place_pad 0
set capture_free_rows 1
set capture_rows 3
set write_rows 3
set setup_margin 0.0
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route_layers {Metal2 Metal5}
# Ties are shared four to a cell once placed. At eight, the banks' A_BM pins saw 0.51 ns of slew
# against their limit of 0.38 ns.
set tie_fanout 4
# A shared tie net spans at most this half perimeter in um.
set tie_span 40.0

# Clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffer sg13g2_buf_8
set cts_delay_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_branch_diameter 300
set cts_buffer_distance 600
# A delay buffer in a chain takes about 0.13 ns at the slow corner.
set cts_delay_step 0.13
set cts_balance_passes 5
set hold_margin 0.05
set hold_buffer_percent 10

# Routing
# Extraction and the ECO's reroute took the worst path, through a net that detours round a bank,
# from +0.01 ns at global route to -0.39 ns, so repair at global route keeps a margin.
set route_setup_margin 0.3
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set route_iterations 20
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the extracted wires
# Routing every net again in detail after the repair moved the lane's worst path from +0.025 ns to
# -0.254 ns, and its fast-corner hold from +0.051 ns to -0.004 ns, so the ECO repairs with margins.
set eco_setup_margin 0.3
set eco_hold_margin 0.08
set upsize_fraction 0.9
# Antenna diodes beside the gates that check_antennas misjudges, at SRAM inputs on nets over this
# span in um, and at every gate on a port's net
set eco_diode_targets {sram}
set eco_diode_span 60.0

# Fix stage on the extracted wires
set fix_setup_margin 0.2
set fix_rounds 3
set fix_buffer sg13g2_buf_4
set fix_buffer_span 100.0
set fix_port_buffer sg13g2_buf_8
