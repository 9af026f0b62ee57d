# Clock-domain and reset crossings of the lane

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync", "u_receive.u_fifo.u_core_reset_read.sync", "u_receive.u_fifo.u_core_reset_write.sync", "u_tx_fifo.u_core_request.stage"]
modes = ["func"]
reason = "core_rst_n is asynchronous and is synchronized by three stages in each domain that uses it, as the section Resets of the document Interface gives. The transmit side takes it through its own synchronizer as a request to finish the started message."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_receive.u_fifo.u_port_reset_write.sync", "u_receive.u_fifo.u_port_reset_read.sync"]
modes = ["func"]
reason = "rx_rst_n is asynchronous and flushes both sides of the receive FIFO, so it is synchronized by three stages on rx_clk and on core_clk (section Resets of the document Interface)."

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_fifo.u_tx_reset.sync"]
modes = ["func"]
reason = "tx_rst_n is asynchronous and is synchronized by three stages on tx_clk (section Resets of the document Interface). The core side of the transmit FIFO learns of it from the synchronized reset."

# Raw resets on the receive handshake
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_receive.u_fifo.write_pointer", "u_receive.u_fifo.write_gray", "u_receive.u_fifo.write_ready", "u_receive.u_fifo.memory"]
modes = ["func"]
reason = "Either raw reset forces rx_axis_tready low from its first instant (section Resets of the document Interface), so it also gates the write enable of the receive FIFO and its pointer. At assertion a transfer in that rx_clk edge may be half taken, but tready then stays low and the write side's synchronized reset clears the pointers and write_ready within five rx_clk cycles. A word left half written is never read after the reset, and the read side, flushed by the same reset, reads at most the frame in flight, which the reset drops. At release write_ready is still held low by the synchronized reset, because every reset is longer than its synchronizer (section Resets of the document Interface), so the raw reset switches no enable then."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_receive.u_fifo.frame_open", "u_receive.u_fifo.discard"]
modes = ["func"]
reason = "The raw resets gate the transfer that moves the MAC side's frame state, for the same reason as the pointers. rx_rst_n clears both flops through its synchronizer. A core reset alone keeps frame_open, so that the rest of the MAC's frame is dropped after the reset. A transfer in the asserting edge leaves each flop at its old or new value, one rx_clk period before it is next used, and the MAC samples the same falling tready, so at worst the first frame after a core reset is dropped whole or judged as cut short. Nothing is left wrong after that frame's last word."

# Receive FIFO pointers and events
[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_fifo.write_gray", "u_receive.u_fifo.read_gray"]
stages = 3
reason = "Gray-coded pointers of the receive FIFO, each bit into a three-stage synchronizer on the other side (Receive FIFO in the specification). Each synchronizer is cleared by its own side's synchronized reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_receive.u_fifo.event_toggle"]
stages = 3
reason = "a toggle on rx_clk for each frame cut by rx_rst_n, delivered to core_clk as one pulse for RX_RESET_FRAMES (section Resets of the document Interface)"

# Receive FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_receive.u_fifo.memory"]
reason = "receive FIFO words, written on rx_clk and read on core_clk only below the write pointer that crossed through its synchronizer, so a word is stable for at least three core_clk cycles before it is read"

# Transmit FIFO pointers and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.commit_gray"]
stages = 3
gated_by = ["u_tx_fifo.flushed"]
reason = "Gray-coded commit pointer of the transmit FIFO, each bit into a three-stage synchronizer on tx_clk. The synchronizers are also cleared while the transmit side is flushed after a core reset, so that the side starts again from an empty FIFO."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_gray"]
stages = 3
gated_by = ["u_tx_fifo.u_finish_hold.stage[2]"]
reason = "Gray-coded read pointer of the transmit FIFO, each bit into a three-stage synchronizer on core_clk. The synchronizers are cleared with the write side, which a core reset holds until the transmit side has finished its started message (section Resets of the document Interface)."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.sent_gray"]
stages = 3
reason = "Gray count of messages sent, each bit into a three-stage synchronizer on core_clk, from which the core side counts the messages that a transmit reset drops (TX_RESET_MESSAGES)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.finish_hold", "u_tx_fifo.u_tx_reset.tree[1]"]
stages = 3
reason = "levels of the transmit side that hold the core side of the transmit FIFO in reset until the transmit side is clean, each into a three-stage synchronizer on core_clk (section Resets of the document Interface: a FIFO side stays in reset until both of its sides are out of reset)"

# Transmit FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory"]
reason = "transmit FIFO words, written on core_clk and loaded on tx_clk only below the commit pointer that crossed through its synchronizer, so a word is stable for at least three tx_clk cycles before it is loaded"

# Raw transmit reset on the count of messages sent
[[crossing]]
scheme = "other"
from = ["tx_rst_n"]
to = ["u_tx_fifo.sent_pulse"]
modes = ["func"]
reason = "tx_rst_n forces tx_axis_tvalid low from its first instant (section Resets of the document Interface), so the transfer of a message's last word in the asserting tx_clk edge is as ambiguous for this lane as for the MAC. One flop alone samples it, with a whole tx_clk period to settle before the count of messages sent and its Gray copy take it, so both bits of the count agree and either value is a true reading of that transfer."
