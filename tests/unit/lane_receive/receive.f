../../../rtl/common/due_sync.sv
../../../rtl/common/due_reset_sync.sv
../../../rtl/lane/due_lane_rx_fifo.sv
../../../rtl/lane/due_lane_parser.sv
../../../rtl/lane/due_lane_decompressor.sv
../../../rtl/lane/due_lane_capture.sv
../../../rtl/lane/due_lane_receive.sv
receive_tb_pkg.sv
tb_receive.sv
