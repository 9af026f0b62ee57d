# Lane answer reset proof

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang --top lane_answer asap7_cells.sv due_clock_gate.sv due_clock_mux.sv due_reset_sync.sv due_top_clock_root.sv due_top_reset_control.sv due_lane_registers.sv mutant.sv due_top_lane_port.sv due_top_lane_half.sv due_top_bridge.sv lane_answer.sv
prep -top lane_answer
flatten
memory_map
opt_clean

# Start both designs from zeros, as the mutants check does, leaving the
# global clock of the core clock's toggle flop alone
setundef -zero -init * w:core_clk %ci1 %d

[files]
../../tb/models/asap7_cells.sv
../../rtl/common/due_clock_gate.sv
../../rtl/common/due_clock_mux.sv
../../rtl/common/due_reset_sync.sv
../../rtl/top/due_top_clock_root.sv
../../rtl/top/due_top_reset_control.sv
../../rtl/lane/due_lane_registers.sv
mutant.sv
../../rtl/top/due_top_lane_port.sv
../../rtl/top/due_top_lane_half.sv
../../rtl/top/due_top_bridge.sv
lane_answer.sv
