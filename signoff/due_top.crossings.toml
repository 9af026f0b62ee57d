# Clock-domain and reset crossings of the top

# Raw resets into the top's synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["u_reset_control.u_core_reset_sync.sync", "u_reset_control.u_cfg_reset_sync.sync", "u_reset_control.u_tx_reset_sync.sync", "u_reset_control.gen_rx[*].u_rx_reset_sync.sync"]
modes = ["func"]
reason = "Every raw reset is asynchronous and is synchronized by three stages on the free-running core_clk, as the section Resets of the document Interface gives. The top uses the synchronized transmit and receive resets only to hold each lane's clock gate open."

# Raw resets into the lanes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.tx_rst_n", "u_lane*.rx_rst_n"]
modes = ["func"]
reason = "A lane gets the raw resets and synchronizes each one inside itself, in every domain that uses it (section Lane partition ports of the document Interface). The top sees the lane only as its abstract, so the synchronizers behind these pins are verified by the lane's own crossing check, where each raw reset has its reset entry."

# Receive activity
[[crossing]]
scheme = "synchroniser"
from = ["rx*_axis_tvalid"]
to = ["u_lane_wake.gen_lane[*].u_valid_sync.stage"]
stages = 3
modes = ["func"]
reason = "Each MAC's tvalid enters a three-stage synchronizer on core_clk only to hold the lane's clock gate open for 64 cycles after the MAC last offered a word (section Lane states of the document Interface), so a stopped lane still drains its receive FIFO."

# Raw resets on the host port's handshakes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_host.handshake"]
modes = ["func"]
reason = "Either reset forces the AXI4-Lite ready and valid outputs low from its first instant (section Resets of the document Interface), so a transfer in the asserting cfg_clk edge is as ambiguous for the port as for the host. One flop alone samples it, with a whole cfg_clk period to settle before the state, the ready and valid registers and the held access step on it, so an access is taken whole or not at all. The address and data are held from the bus, which keeps them until the transfer."
