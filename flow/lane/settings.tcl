# Lane settings

set design due_lane
set macros {}
set blocks {}

# Floorplan
# The core holds the final placed cells at 62%, estimated as the scan
# netlist's cell area times the routed lane's ratio to it, 1.08 for the tree,
# repair and hold cells.
set utilization 0.62
set growth 1.08
set aspect 4.04

# Keep release 1.3's core, so that the top's floorplan stands
# The matcher's end check added 106 um2 to the scan netlist, which the
# formula above would turn into a lane over its outline goal of 9,880 um2.
set frozen_core {48.60 196.56}
set core_margin 0.54
set keepouts {}

# Routing layers, as the lane's limits
set min_routing_layer M2
set max_routing_layer M6
set clock_routing_layer M4

# Pins, in order along each edge: west to east, south to north
set pin_edges {
  north M5 {
    cfg_clear cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
    time_now sched_valid sched_first sched_data sched_ready
    core_rst_n scan_mode scan_en core_clk lane_idle lane_active
    desc_valid desc_addr desc_data desc_ready desc_done
    verdict_valid verdict_class verdict_entry verdict_arrival
    verdict_frame verdict_filter verdict_direction
    cap_enable cap_valid cap_first cap_data
  }
  south M5 {
    rx_axis_tdata rx_axis_tkeep rx_axis_tvalid rx_axis_tready rx_axis_tlast
    rx_axis_tuser rx_rst_n rx_clk tx_clk tx_rst_n
    tx_axis_tdata tx_axis_tkeep tx_axis_tvalid tx_axis_tready tx_axis_tlast
  }
  west M4 {scan_in}
  east M4 {scan_out}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid
# M1 and M2 follow the rails, M5 straps run north to south, and M6 straps run
# east to west and are the lane's supply pins for the top's M7 straps.
set grid_pin_layer M6
set grid_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set grid_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Scan
# Four chains enter at the west edge and leave at the east edge; chain 0 is
# the southmost. Synchronizer stages never end a chain.
set scan_chains 4
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
# The database keeps the brackets of instance names escaped, so the escaped
# form is matched as well as the plain one. Each pattern stands in braces, as
# a bare list element would lose its backslashes.
set synchronizer_patterns [list {*.stage\[*\]$*} {*.sync\[*\]$*} {*.stage\\\[*\\\]$*} {*.sync\\\[*\\\]$*}]
set lockup_cell DLLx1_ASAP7_75t_R
set scan_column_width 4.0

# Placement
set place_density 0.70
set scan_enable_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 32

# Clock tree
# LVT buffers keep the core_clk insertion near 200 ps at SS, so that the
# registers sit at 450 to 500 ps behind the planned 250 ps at the lane's pin.
set clock_buffers {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30

# An RVT buffer ahead of the core_clk tree's root adds about 20 ps, which puts
# the routed tree at 195 to 220 ps at SS, inside the budget's 200 to 250 ps
# behind the lane's pin. The routed tree comes out about 12 ps faster than the
# tree stage estimates.
set clock_delay_cell BUFx4f_ASAP7_75t_R

# Timing repair
set setup_margin 0
set hold_margin 20
set register_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# A quarter of each layer's tracks is kept back from global routing, for the
# detailed router's vias and pin access.
set routing_adjustment 0.25

# Fill
# Each threshold has its own fill, to match the implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
