../../../rtl/lane/due_lane_decompressor.sv
../../../rtl/lane/due_lane_capture.sv
tb_decompressor.sv
