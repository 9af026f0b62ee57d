# Top, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# scan_clk, which the test multiplexers put on every clock of the block
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk forwarded on cfg_clk_out through the open cfg_clk gate
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_out]

# Hold the test inputs in shift mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports, the host fabric's wires heavier
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" s_axil_*]

# Derate every cell and wire for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, since their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Scan chains, 3.0 ns at the tester
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other ports, held by the tester against scan_clk like the scan ports
set held_inputs [get_ports {
  core_rst_n cfg_rst_n frame_sync rx_rst_n* tx_rst_n
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
  rx*_axis_tdata[*] rx*_axis_tkeep[*] rx*_axis_tvalid rx*_axis_tlast rx*_axis_tuser
  tx*_axis_tready
}]
set held_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
  rx*_axis_tready tx*_axis_tdata[*] tx*_axis_tkeep[*] tx*_axis_tvalid tx*_axis_tlast
}]
set_input_delay {*}$outside -max 3000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 3000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
