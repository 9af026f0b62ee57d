# Top, functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk, from the north pin through the test multiplexer at the root
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk, the root gate's output, open every other core_clk cycle
# The gate passes one whole core_clk pulse in two cycles, so the clock is high
# for half a core_clk period in every 1,627.6 ps.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_root.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# cfg_clk forwarded to the host fabric
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_root.u_cfg_gate.u_icg/GCLK] \
  -divide_by 1 [get_ports cfg_clk_out]

# rx_clk0 to rx_clk7, one MAC receive clock under each lane
for {set port 0} {$port < 8} {incr port} {
  create_clock -name rx_clk$port -period 2560 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 75 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$port]
}

# tx_clk, the shared MAC transmit clock
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
set_clock_uncertainty -setup 75 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Hold the test inputs in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Frame sync from the instrument timing
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 325 [get_ports frame_sync]
set_input_delay {*}$outside -min 0 [get_ports frame_sync]

# Host interface on cfg_clk, across the die
set host_inputs [get_ports -filter "direction == input" s_axil_*]
set host_outputs [get_ports -filter "direction == output" s_axil_*]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 895 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 895 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# MAC receive on each port's rx_clk
for {set port 0} {$port < 8} {incr port} {
  set inputs [get_ports "rx${port}_axis_tdata[*] rx${port}_axis_tkeep[*] rx${port}_axis_tvalid rx${port}_axis_tlast rx${port}_axis_tuser"]
  set outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$outside -max 1150 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 1150 [get_ports rx${port}_axis_tready]
  set_output_delay {*}$outside -min 0 [get_ports rx${port}_axis_tready]
}

# MAC transmit on tx_clk
set tx_outputs [get_ports {tx*_axis_tdata[*] tx*_axis_tkeep[*] tx*_axis_tvalid tx*_axis_tlast}]
set tx_inputs [get_ports tx*_axis_tready]
set outside [at_mean_arrival tx_clk]
set_input_delay {*}$outside -max 1150 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max 1150 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Raw resets
# The resets are asynchronous and enter three-stage synchronizers in every
# domain that uses them, in the top and in the lanes, so one core_clk period
# bounds them and hold is not checked. Their input delay is taken from the
# clock's edge and not from its mean arrival, because no register launches
# them: the bound then covers the wire from the pad to the first stage.
set raw_resets [get_ports {core_rst_n cfg_rst_n tx_rst_n rx_rst_n*}]
set_input_delay -clock core_clk 0 $raw_resets
set_max_delay -ignore_clock_latency 813.8 -from $raw_resets
set_false_path -hold -from $raw_resets

# The raw resets also force the MAC and host handshakes low from the first
# instant of a reset, so those paths get one period of the port's clock.
set_max_delay -ignore_clock_latency 2560 -from $raw_resets \
  -to [get_ports {rx*_axis_tready tx*_axis_tvalid}]
set_max_delay -ignore_clock_latency 1627.6 -from $raw_resets \
  -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]

# Receive activity
# Each MAC's tvalid also enters a three-stage synchronizer on core_clk that
# only holds the lane's clock gate open. It must arrive within the rx_clk
# cycle that launched it, input delay included, and hold is not checked.
for {set port 0} {$port < 8} {incr port} {
  set_max_delay -ignore_clock_latency 2560 -from [get_ports rx${port}_axis_tvalid] -to [get_clocks core_clk]
  set_false_path -hold -from [get_ports rx${port}_axis_tvalid] -to [get_clocks core_clk]
}

# Scan ports
# In this mode the tester holds scan_in static and reads no scan_out, so both
# get a nominal 100 ps.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
