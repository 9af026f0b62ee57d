../../../rtl/common/due_sync.sv
../../../rtl/common/due_reset_sync.sv
../../../rtl/lane/due_lane_cplane.sv
../../../rtl/lane/due_lane_tx_fifo.sv
tb_cplane.sv
