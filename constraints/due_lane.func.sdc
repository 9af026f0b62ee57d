# Lane, functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk, the lane's gated core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk, the port's MAC receive clock
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# tx_clk, the shared MAC transmit clock
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
set_clock_uncertainty -setup 75 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Hold the test inputs in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port like a register of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate every cell and wire for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Top interface on core_clk
# Both ends of every top hop are registers, so the budgets share the hop's
# period with the top (Lane port budgets, Strip hop).
set top_inputs [get_ports {
  cfg_clear cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] time_now[*]
  sched_valid sched_first sched_data[*] desc_ready desc_done cap_enable
}]
set top_outputs [get_ports {
  cfg_ack cfg_rdata[*] sched_ready desc_valid desc_addr[*] desc_data[*]
  verdict_valid verdict_class[*] verdict_entry[*] verdict_arrival[*]
  verdict_frame[*] verdict_filter[*] verdict_direction
  cap_valid cap_first cap_data[*] lane_idle lane_active
}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 460 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 430 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# MAC receive on rx_clk
# The block's 1,150 ps and 50 ps for the top's south margin.
set rx_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast rx_axis_tuser}]
set rx_outputs [get_ports rx_axis_tready]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 1200 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 1200 $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# MAC transmit on tx_clk
set tx_inputs [get_ports tx_axis_tready]
set tx_outputs [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tvalid tx_axis_tlast}]
set outside [at_mean_arrival tx_clk]
set_input_delay {*}$outside -max 1200 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max 1200 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Raw resets
# The resets are asynchronous and enter three-stage synchronizers in every
# domain that uses them, so one core_clk period bounds them and hold is not
# checked.
set raw_resets [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] 0 $raw_resets
set_max_delay -ignore_clock_latency 813.8 -from $raw_resets
set_false_path -hold -from $raw_resets

# The raw resets also force the MAC handshakes low from the first instant of a
# reset, so that path gets one MAC clock period.
set_max_delay -ignore_clock_latency 2560 -from $raw_resets -to [get_ports {rx_axis_tready tx_axis_tvalid}]

# Receive FIFO crossings
# Gray pointers and FIFO words cross between rx_clk and core_clk into
# synchronizers or behind a synchronized pointer, so the skew between bits of a
# pointer is bounded by one core_clk period and hold is not checked.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit FIFO crossings
# The same scheme between core_clk and tx_clk.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Scan ports
# A chain leaves each lane through a lockup latch that opens on the falling
# edge of core_clk, and enters the next lane at a core_clk scan flop, so in
# this mode the ports share that half-cycle hop (Lane port budgets, Scan ports).
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
