../../../rtl/common/due_sync.sv
../../../rtl/common/due_reset_sync.sv
../../../rtl/lane/due_lane.sv
../../../rtl/lane/due_lane_capture.sv
../../../rtl/lane/due_lane_control.sv
../../../rtl/lane/due_lane_cplane.sv
../../../rtl/lane/due_lane_decompressor.sv
../../../rtl/lane/due_lane_desc_port.sv
../../../rtl/lane/due_lane_entries.sv
../../../rtl/lane/due_lane_issue.sv
../../../rtl/lane/due_lane_match_group.sv
../../../rtl/lane/due_lane_matcher.sv
../../../rtl/lane/due_lane_parser.sv
../../../rtl/lane/due_lane_receive.sv
../../../rtl/lane/due_lane_registers.sv
../../../rtl/lane/due_lane_rx_fifo.sv
../../../rtl/lane/due_lane_tx_fifo.sv
../../../rtl/lane/due_lane_window.sv
tb_lane.sv
