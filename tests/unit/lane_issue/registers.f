../../../rtl/lane/due_lane_registers.sv
tb_registers.sv
