# Lane state reset proof

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top lane_state_reset asap7_cells.sv due_clock_gate.sv due_clock_mux.sv due_reset_sync.sv due_sync.sv due_top_clock_root.sv due_top_reset_control.sv due_top_bridge.sv due_top_lane_port.sv due_lane.sv due_lane_capture.sv due_lane_control.sv due_lane_cplane.sv due_lane_decompressor.sv due_lane_desc_port.sv due_lane_entries.sv due_lane_issue.sv due_lane_match_group.sv due_lane_matcher.sv due_lane_parser.sv due_lane_receive.sv due_lane_registers.sv due_lane_rx_fifo.sv due_lane_tx_fifo.sv due_lane_window.sv mutant.sv lane_state_reset.sv
prep -top lane_state_reset
flatten

# Take the units' idle flags and the receive FIFO's words as free
cutpoint w:u_lane.u_control.rx_idle w:u_lane.u_control.match_idle w:u_lane.u_control.issue_idle w:u_lane.u_control.cplane_idle w:u_lane.u_control.tx_idle
cutpoint w:u_lane.u_receive.fifo_word0 w:u_lane.u_receive.fifo_word1
memory_map
opt_clean

# Start from zeros, as the mutants check does, leaving the global clock of
# the core clock's toggle flop alone
setundef -zero -init * w:core_clk %ci1 %d

[files]
../../tb/models/asap7_cells.sv
../../rtl/common/due_clock_gate.sv
../../rtl/common/due_clock_mux.sv
../../rtl/common/due_reset_sync.sv
../../rtl/common/due_sync.sv
../../rtl/top/due_top_clock_root.sv
../../rtl/top/due_top_reset_control.sv
../../rtl/top/due_top_bridge.sv
../../rtl/top/due_top_lane_port.sv
../../rtl/lane/due_lane.sv
../../rtl/lane/due_lane_capture.sv
../../rtl/lane/due_lane_control.sv
../../rtl/lane/due_lane_cplane.sv
../../rtl/lane/due_lane_decompressor.sv
../../rtl/lane/due_lane_desc_port.sv
../../rtl/lane/due_lane_entries.sv
../../rtl/lane/due_lane_issue.sv
../../rtl/lane/due_lane_match_group.sv
../../rtl/lane/due_lane_matcher.sv
../../rtl/lane/due_lane_parser.sv
../../rtl/lane/due_lane_receive.sv
../../rtl/lane/due_lane_registers.sv
../../rtl/lane/due_lane_rx_fifo.sv
../../rtl/lane/due_lane_tx_fifo.sv
../../rtl/lane/due_lane_window.sv
mutant.sv
lane_state_reset.sv
