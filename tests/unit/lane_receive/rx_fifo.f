../../../rtl/common/due_sync.sv
../../../rtl/common/due_reset_sync.sv
../../../rtl/lane/due_lane_rx_fifo.sv
tb_rx_fifo.sv
