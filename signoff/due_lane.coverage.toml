# Coverage exclusions of the lane

# PRB slots of the parser
[[coverage.exclude]]
module = "due_lane_parser"
text = ["assign handoff_slot = full[0] & full[1] ? ~prb_slot : full[1];"]
reason = "Both PRB slots are never full together. A read that can end an item is taken only while the slot after the filling one is free or is handed off in that cycle (next_slot_free with end_soon1 and end_soon2), so a PRB completes in one slot only once the other is free or filling, and the arm that picks between two full slots is never taken."

# Write side of the transmit FIFO
[[coverage.exclude]]
module = "due_lane_tx_fifo"
text = ["end else if (write_reset && write_open) begin"]
reason = "write_open is set only inside a message, and the C-plane generator holds write_valid high from a message's first word until its last is taken, so a transmit reset that reaches the write side there takes the discard arm above it. The only other source of write_reset without discard is the finish request of a core reset, which reaches the write side through three tx_clk and three core_clk stages, later than the lane's core_rst (five core_clk stages). By then core_rst has cleared write_open, and no write is taken until the request ends."
