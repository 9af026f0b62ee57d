# Lane, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# scan_clk, which the top's test multiplexers put on every lane clock pin
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk tx_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold the test inputs in shift mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port like a register of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate every cell and wire for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan chains, with the block's 3.0 ns at the tester
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other ports, held by the tester against scan_clk like the scan ports
set held_inputs [get_ports {
  core_rst_n rx_rst_n tx_rst_n
  rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast rx_axis_tuser
  tx_axis_tready
  cfg_clear cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] time_now[*]
  sched_valid sched_first sched_data[*] desc_ready desc_done cap_enable
}]
set held_outputs [get_ports {
  rx_axis_tready tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tvalid tx_axis_tlast
  cfg_ack cfg_rdata[*] sched_ready desc_valid desc_addr[*] desc_data[*]
  verdict_valid verdict_class[*] verdict_entry[*] verdict_arrival[*]
  verdict_frame[*] verdict_filter[*] verdict_direction
  cap_valid cap_first cap_data[*] lane_idle lane_active
}]
set_input_delay {*}$outside -max 3000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 3000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
