../../../rtl/lane/due_lane_control.sv
tb_control.sv
