# Capture gate linger proof

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang --top capture_linger asap7_cells.sv capture_banks.sv due_clock_gate.sv due_clock_mux.sv due_reset_sync.sv due_sram_256x64.sv due_top_clock_root.sv mutant.sv due_top_reset_control.sv due_top_capture.sv due_top_bridge.sv due_top_registers.sv capture_linger.sv
prep -top capture_linger
flatten
hierarchy -top capture_linger
memory_map
opt_clean

# Give the mutant's banks the gold banks' words
connect -set u_mutant_capture.read_data u_gold_capture.read_data

# Start both designs from zeros, as the mutants check does, leaving the
# global clock of the core clock's toggle flop alone
setundef -zero -init * w:core_clk %ci1 %d

[files]
../../tb/models/asap7_cells.sv
capture_banks.sv
../../rtl/common/due_clock_gate.sv
../../rtl/common/due_clock_mux.sv
../../rtl/common/due_reset_sync.sv
../../rtl/common/due_sram_256x64.sv
../../rtl/top/due_top_clock_root.sv
mutant.sv
../../rtl/top/due_top_reset_control.sv
../../rtl/top/due_top_capture.sv
../../rtl/top/due_top_bridge.sv
../../rtl/top/due_top_registers.sv
capture_linger.sv
