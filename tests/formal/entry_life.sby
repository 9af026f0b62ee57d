# Match entry life proof

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top entry_life due_lane_entries.sv due_lane_desc_port.sv entry_life.sv
prep -top entry_life
flatten

# Let entries close and be in flight at any time
cutpoint entry_life/u_entries.closed
cutpoint entry_life/u_entries.in_flight
opt_clean

[files]
../../rtl/lane/due_lane_entries.sv
../../rtl/lane/due_lane_desc_port.sv
entry_life.sv
