# Top settings by stage

# Floorplan
set top_aspect 1.5
set core_margin_x 20.16
set core_margin_y 22.68
set spine_band 150.0
set staging_channel 10.08
set lane_channel 40.0
set plain_channel_max 40.0
set pll_halo 25.0
set west_strip_min 330.0
set staging_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lane_master stm_lane
set pll_master stm_pll
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 4.8

# Ports by edge, in order along the edge
set north_ports {cam_l_valid cam_l_sol cam_l_sof cam_l_data* clk_core_out cam_r_valid cam_r_sol cam_r_sof cam_r_data*}
set east_ports {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata*}
set south_ports {ctrl_rst_n core_rst_n ctrl_clk reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}
set west_ports {scan_clk test_mode scan_en scan_in* scan_out*}

# Channels between hard blocks that hold no logic of their own
set plain_channels {
  {u_lane0 u_lane1} {u_lane2 u_lane3}
  {u_lane0 u_staging0} {u_lane1 u_staging1} {u_lane2 u_staging2} {u_lane3 u_staging3}
}

# Power grid
set ring_width 4.0
set ring_spacing 5.0
set ring_offset 2.0
set tm1_width 4.0
set tm1_pitch 75.6
set tm2_width 4.0
set tm2_pitch 75.6
set staging_strap_width 2.0
set staging_strap_pitch 12.0
set staging_strap_offset 2.0
set staging_strap_spacing 4.0
set analog_wire_width 10.0

# Placement
set signal_layers {Metal2 Metal5}
set place_density 0.55
set place_pad 1
set capture_free_rows 1
set capture_rows 3
set setup_margin 0.0
# Metal2 and Metal3 keep more capacity than in the lane. With the lane's 0.65 and 0.5 the stitched
# top's global route sent 32 rounds of overflow repair round the lanes, adding 900 mm of wire.
set routing_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 1.0}
# The global router blocks its top layer over a macro wherever the macro obstructs the layer below,
# and the staging SRAMs' Metal4 obstructions cross every Metal5 track. TopMetal1 is named as the top
# layer with no capacity, so that Metal5 over the SRAMs counts and no signal uses TopMetal1.
set global_route_layers {Metal2 TopMetal1}
set tie_fanout 4
# A shared tie net spans at most this half perimeter in um.
set tie_span 40.0

# Clock tree
set clock_wire_layer Metal4
set clock_root_buffer sg13g2_buf_8
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set pad_buffer sg13g2_buf_2
set sram_lead 0.3
set trunk_x 380.0
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set hold_margin 0.05
set hold_buffer_percent 10

# Routing
# Without margins the routed top kept 3.03 ns of slew at antenna diodes on long nets (limit 2.51 ns)
# and 346 fF on the write links' slice outputs (limit 300 fF), and a nand4 drove 107 fF at 1.9 ns of
# slew on the worst setup path. With a load margin of 40%, twelve slice outputs that global routing
# left under 180 fF still read 300 to 350 fF extracted.
set repair_slew_margin 50
set repair_cap_margin 60
# The clock gates' enable paths read 0.74 ns slower extracted than at global route, where their repair
# had left them 0.016 ns to spare, so repair at global route keeps a margin.
set route_setup_margin 0.3
# The lane's views give its outputs no slew or load limit, so repair at global route cannot see a
# lane output that drives a long top wire. Each one whose net spans more than this gets a strong
# buffer beside its pin before the first global route. The scan links span 1,500 to 2,100 um and
# every other lane output net under 170 um.
set lane_output_span 500.0
set lane_output_buffer sg13g2_buf_8
set repair_displacement {3200 300}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set route_iterations 64
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the extracted wires
# Routing every net again moved the worst clock-gate enable path by up to 0.23 ns (from +0.196 ns
# before the ECO to -0.031 ns after it), so the ECO repairs setup to 0.25 ns of slack.
set eco_setup_margin 0.25
set eco_hold_margin 0.05
set upsize_fraction 0.9
# Antenna diodes beside the gates that check_antennas misjudges, at SRAM inputs on nets over this
# span in um, and at every gate on a port's net
set eco_diode_targets {sram port}
set eco_diode_span 60.0

# Fix stage on the extracted wires
set fix_setup_margin 0.1
set fix_rounds 3
set fix_buffer sg13g2_buf_4
set fix_buffer_span 100.0
set fix_port_buffer sg13g2_buf_8
