Interface
=========

Incahuasi-DUE is seen through its ports and its register map. This page
gives both, the formats of the frames and schedule entries that pass
through them, and the outcome wherever two requests can meet on one
address or resource. The block level (``due_top``) is described first,
then the lane partition (``due_lane``) as it is seen by the top.

All multi-byte fields of a frame are sent most significant byte first, as
on the wire. On the 64-bit AXI4-Stream ports the first byte of a frame is
in ``tdata[7:0]`` and ``tkeep`` bit i qualifies ``tdata[8i+7:8i]``.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 1228.8 MHz core clock, north edge centre
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``frame_sync``
     - in
     - 1
     - ``core_clk``
     - frame boundary strobe, one cycle high at the first tick of a 10 ms frame
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - host interface and register file reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``cfg_clk`` (614.4 MHz) forwarded to the host fabric
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``cfg_clk``
     - write address, byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes, ignored: every write writes all 32 bits
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - ``cfg_clk``
     - read address, byte address, bits [1:0] ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - read data handshake
   * - ``rx_clk0`` ... ``rx_clk7``
     - in
     - 1
     -
     - receive clock of MAC k, 390.625 MHz
   * - ``rx_rst_n0`` ... ``rx_rst_n7``
     - in
     - 1
     - async
     - receive reset of port k, active low
   * - ``rx{k}_axis_tdata``
     - in
     - 64
     - ``rx_clk{k}``
     - received frame data
   * - ``rx{k}_axis_tkeep``
     - in
     - 8
     - ``rx_clk{k}``
     - byte enables, contiguous from bit 0; only the last word of a frame may be partial
   * - ``rx{k}_axis_tvalid``, ``rx{k}_axis_tready``
     - in, out
     - 1
     - ``rx_clk{k}``
     - receive handshake
   * - ``rx{k}_axis_tlast``
     - in
     - 1
     - ``rx_clk{k}``
     - last word of a frame
   * - ``rx{k}_axis_tuser``
     - in
     - 1
     - ``rx_clk{k}``
     - MAC error, valid with ``tlast``
   * - ``tx_clk``
     - in
     - 1
     -
     - shared MAC transmit clock, 390.625 MHz, south edge centre
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset of every port, active low
   * - ``tx{k}_axis_tdata``
     - out
     - 64
     - ``tx_clk``
     - C-plane frame data of port k
   * - ``tx{k}_axis_tkeep``
     - out
     - 8
     - ``tx_clk``
     - byte enables
   * - ``tx{k}_axis_tvalid``, ``tx{k}_axis_tready``
     - out, in
     - 1
     - ``tx_clk``
     - transmit handshake
   * - ``tx{k}_axis_tlast``
     - out
     - 1
     - ``tx_clk``
     - last word of a frame
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock and holds every reset inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - ``scan_clk``
     - chains 0 to 3 run through the eight lanes, chains 4 and 5 through the top

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. The scan
chains are stitched after placement; in the RTL ``scan_out`` is driven low.

Resets
------

Every reset is synchronized in the domain that uses it, inside the level
that uses it, and reaches the state flops as a synchronous reset. While a
reset is asserted the handshake outputs
behind it (``rx{k}_axis_tready``, ``tx{k}_axis_tvalid``, and the AXI4-Lite
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``) are low from
the first instant, so no port accepts or offers a transfer while the logic
behind it is in reset. A transfer in the clock edge at which a reset asserts
may be taken or not, exactly as the peer may see it, but it is taken whole:
a host access is executed with its own address and data or not at all, and a
message's last word counts as sent or not.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Clears the core logic of the top and of every lane: time base, schedule
       reader, verdict pipeline and counters, capture banks, match tables and
       lane state. Clears both sides of every receive FIFO. A frame that the
       MAC goes on sending is dropped up to its ``tlast``, uncounted, and the
       lane starts at the next frame. The transmit side
       of each lane finishes a message that it has started, through
       ``tlast``, and then drops what is left in its FIFO. ``cfg_clk`` stops
       cleanly, low, and the host interface is held not ready. Configuration
       registers keep their values. ``STATUS.ACTIVE_HALF`` and
       ``SWAP_PENDING`` return to 0. With ``SCHED_ENABLE`` still set, the
       reader starts again at the next frame boundary.
   * - ``cfg_rst_n``
     - 32 ``cfg_clk`` cycles
     - Clears the host interface, the bridge, the top's configuration
       registers and every lane's configuration registers. The core keeps
       running with the cleared values. The reset takes effect even while
       ``core_rst_n`` is asserted: it is also sampled on the free-running
       ``core_clk``, and the internal configuration reset is held until
       ``cfg_clk`` has run 16 cycles after both resets are released.
   * - ``rx_rst_n{k}``
     - 16 ``rx_clk{k}`` cycles
     - Flushes lane k's receive FIFO on both sides. A frame in flight is
       dropped and counted in ``RX_RESET_FRAMES``. After the reset the lane
       starts at the next frame.
   * - ``tx_rst_n``
     - 16 ``tx_clk`` cycles
     - Flushes every lane's transmit FIFO on both sides. Messages that are not
       yet sent, including one in flight, are dropped and counted in
       ``TX_RESET_MESSAGES``. A message in flight is cut without ``tlast``;
       the MAC is expected to take the same reset.

A FIFO side stays in reset until both of its sides are out of reset. A lane's
clock gate is held open while any reset that reaches the lane is asserted and
for 64 ``core_clk`` cycles after it is released, so a stopped lane takes
every reset. In ``shift`` mode ``scan_mode`` holds every reset inactive.

The minimum lengths cover the three-stage synchronizers, the reset tree of
up to three stages and the crossing of each reset to the other side of each FIFO (three
cycles of the slower clock). Resets may be asserted and released in any order
and at any time, alone or together.

Frames received
---------------

Each lane takes eCPRI U-plane frames, with or without one VLAN tag. The
parser works on the frame after the MAC, with the FCS removed.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Check
   * - 0 to 11
     - destination and source MAC address
     - not checked
   * - 12 to 13
     - EtherType ``0xAEFE``, or ``0x8100`` followed by a 2-byte tag and ``0xAEFE``
     - other types are counted in ``OTHER_FRAMES`` and dropped
   * - +0
     - eCPRI revision (4 bits) = 1, reserved (3), concatenation (1) = 0
     - revision other than 1 or concatenation 1 is malformed, whatever the
       message type
   * - +1
     - eCPRI message type = 0 (IQ data)
     - type 2 and others are counted in ``OTHER_FRAMES`` and dropped
   * - +2 to +3
     - payload size in bytes, from byte +4 to the end of the last section
     - a frame that ends before it is truncated (malformed)
   * - +4 to +5
     - ``ecpriPcid``: eAxC ID
     - part of the match key
   * - +6 to +7
     - ``ecpriSeqid``
     - not checked
   * - +8
     - dataDirection (1), payloadVersion (3) = 1, filterIndex (4)
     - version other than 1 is malformed; direction and filter are compared
       with the issued section
   * - +9
     - frameId (8)
     - compared with the issued section
   * - +10 to +11
     - subframeId (4), slotId (6), symbolId (6)
     - subframe over 9, slot over 15 or symbol over 13 is malformed

Section headers follow from byte +12 to the end of the payload, each
followed by its PRBs:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - +0 to +1
     - sectionId (12), rb (1), symInc (1), startPrbu high bits (2)
   * - +2
     - startPrbu low 8 bits
   * - +3
     - numPrbu (8); 0 is malformed
   * - +4
     - udCompHdr: udIqWidth (4) and udCompMeth (4); only ``0x91`` (9-bit
       block floating point) can be decompressed
   * - +5
     - reserved
   * - +6 onwards
     - numPrbu PRBs of 28 bytes: one byte with the exponent in bits [3:0],
       then 24 mantissas of 9 bits (I0, Q0, I1, Q1 ... Q11), most significant
       bit first

A section whose PRBs would run past the 273 PRBs of the carrier
(startPrbu + numPrbu > 273) is malformed. A section header with a udCompHdr
other than ``0x91`` is judged (normally a mismatch), and the rest of its frame
is skipped. The header's
arrival tick is the tick at which the FIFO word that holds its last byte
(byte +5) is read.

A frame that ends before its EtherType or inside its VLAN tag is malformed.
A frame of another EtherType that ends with ``tuser`` is counted in
``OTHER_FRAMES`` alone. A payload size of 8 carries no section and gives no
verdict and no count. If the payload size ends inside a section's PRBs, the
section's header is still judged. The eCPRI reserved bits, rb, symInc and any
bytes after the payload are not checked.

Each mantissa m (two's complement) is expanded with exponent e to
m x 2^e, saturated to the 16-bit two's complement range.

Match key and verdicts
----------------------

The 40-bit match key is {eAxC ID (16), subframeId (4), slotId (4),
symbolId (4), sectionId (12)}. Every section header is given exactly one
verdict, and every issued section that sees no PRB before it retires gets
one more.

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Meaning
   * - 0
     - ``ON_TIME``
     - matched, arrival within [symbol start + window min, symbol start + window max]
   * - 1
     - ``EARLY``
     - matched, arrival before the window
   * - 2
     - ``LATE``
     - matched, arrival after the window and at most the late grace after it
   * - 3
     - ``MISSING``
     - an issued section retired with no PRB received
   * - 4
     - ``UNMATCHED``
     - the key hit no matchable entry
   * - 5
     - ``MISMATCH``
     - the key hit one entry, but the PRB range is not inside the issued one,
       the udCompHdr is not ``0x91``, or frameId, filterIndex or
       dataDirection differ from the issued section
   * - 6
     - ``MALFORMED``
     - a frame or header fails a check of the tables above, is truncated, or
       ends with ``tuser``; one verdict for each such frame, no entry
   * - 7
     - ``AMBIGUOUS``
     - the key hit more than one entry; no entry is credited

Times are differences of 32-bit tick counts taken modulo 2^32 and read as
signed, so no boundary of a frame or of the counter changes a result. With
d = arrival tick - symbol tick: ``EARLY`` if d < window min, ``ON_TIME`` up to
window max, ``LATE`` up to window max + late grace. That last tick, symbol
tick + window max + late grace, is the entry's end. An entry stops matching
for headers whose arrival tick is later than its end, and such a header is
``UNMATCHED``. After a load of ``TICK``, every entry whose end the new count
has passed stops matching at once, so a header of its key is ``UNMATCHED``
and credits nothing.

A ``MALFORMED`` verdict takes as its arrival tick the tick of the FIFO read
at which the fault was found. A MAC error is known only at the frame's end, so headers of that frame that
were already judged keep their verdicts, and the frame adds one ``MALFORMED``.

Only ``ON_TIME``, ``EARLY``, ``LATE`` and ``MISMATCH`` verdicts credit their
PRBs to the entry. A PRB is credited when it is decompressed, in arrival
order. The PRBs of every well-formed section are decompressed and captured,
whether or not they credit an entry.

A header read from the receive FIFO in cycle A (its arrival tick) has its
verdict on the lane's ``verdict_*`` port in cycle A + 5, and the top commits
it in cycle A + 8, the commit tick. When the read that holds a header's last
byte also ends the frame, truncated or with ``tuser``, the header's verdict
still comes in cycle A + 5, and the frame's ``MALFORMED`` follows in cycle
A + 6 and is committed in cycle A + 9. ``MISSING`` verdicts are
committed when their entry retires, in a cycle that no header verdict uses.

Match entry life
----------------

An entry is allocated when its section is issued, and becomes matchable when
the top reports that its descriptor is written. It stays matchable up to its
end, and retires when its end has passed and no header or PRB of it is in the
pipeline. A hit in the same cycle
as the retirement check wins, and the check is made again later. On
retirement a section with no PRB received is judged ``MISSING``, the lane
writes the receive record, and the index is reused only after the top reports
that write done. Live entries are judged and retired with the current
``WINDOW_MIN``, ``WINDOW_MAX`` and ``LATE_GRACE``.

After a load of ``TICK``, an entry whose end the new count has passed retires
within a few tens of cycles, as ``MISSING`` if it had no PRB. An entry whose
end is still ahead keeps its window and is judged as usual.

The register limits keep an entry's life under 10 ms (advance under
2^22 ticks, window max under 2^22, grace under 2^20: 7.7 ms at most), so the
key, which repeats every frame, cannot hit two sections of one eAxC in
different frames.

Time base and schedule
----------------------

The tick count is a free-running 32-bit count of ``core_clk`` cycles from
the release of ``core_rst_n``. A frame has 12,288,000 ticks. The frame
position counts ticks in the frame and the frame ID (8 bits) counts frames. A
``frame_sync`` in a cycle whose frame position is not 0 moves the origin: the
position restarts at 0, the frame ID advances by one, ``SYNC_MOVES`` counts
it, and, while the reader runs, every lane's walk of the schedule (below)
restarts at the head of the list with the new origin as period start.
Sections that an active lane holds at such a move are not issued. The lane drops them and counts each in
``SKIPPED`` before it takes a section sent under the new origin. A missing
``frame_sync`` changes nothing.

The schedule has two halves of 256 sections. Section i of half h is word 0 in
schedule bank 2h and word 1 in bank 2h + 1, both at address i.

.. list-table:: Schedule word 0
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - symbol start, ticks from the period start
   * - [31:24]
     - slot offset from the period start
   * - [35:32]
     - symbolId
   * - [39:36]
     - filterIndex
   * - [40]
     - dataDirection
   * - [43:41]
     - lane
   * - [47:44]
     - reserved, write 0
   * - [63:48]
     - eAxC ID

.. list-table:: Schedule word 1
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - sectionId
   * - [21:12]
     - startPrbc
   * - [29:22]
     - numPrbc (1 to 255)
   * - [44:30]
     - beamId
   * - [63:45]
     - reserved, write 0

The period is ``PERIOD_SLOTS`` slots of 1,228,800 / 2^``NUMEROLOGY`` ticks,
``PERIOD_TICKS`` in all, at most one frame. The list of half h holds
``LIST_LENGTH``\ h sections, ordered by issue offset (symbol start minus the
advance of the section's lane).

The reader keeps one walk of the list for each lane. Each walk holds a place
in the list, a period start tick with the slot and frame numbers at it, and a
half. A walk steps through the list in time: it passes over another lane's
section when the tick count reaches that section's issue tick (by its own
lane's advance) minus ``SCHED_LEAD``, and sends its own lane's sections in
list order. For each it computes the absolute
symbol tick, the frameId, subframeId and slotId, and sends the section when
the tick count reaches its issue tick minus ``SCHED_LEAD``. The top keeps its
own copy of each lane's ``ADVANCE`` register for this, written by the same
host write. A lane takes a section while it holds fewer than four that it has
not issued. A lane that holds four delays only its own later sections, and
the other lanes' walks go on. Sections for a lane that is not active are
passed over. After the last section of the list a walk's period start
advances by ``PERIOD_TICKS``, and the walk starts its next pass at the head.
Each walk takes a requested swap of halves at its own wrap.
``STATUS.ACTIVE_HALF`` changes and ``SWAP_PENDING`` clears when every lane's
walk has taken the new half. While the reader is stopped, a requested swap
takes effect at once.

Every issue offset of a list lies from 0 to ``PERIOD_TICKS`` − 1. A section
whose issue would fall before the period start is written for the next
period, with ``PERIOD_TICKS`` added to its symbol start and ``PERIOD_SLOTS``
to its slot offset, and is sent in the pass before. Symbol starts may
therefore exceed ``PERIOD_TICKS``.

When ``CONTROL.SCHED_ENABLE`` is set, the reader takes the next frame
boundary as the first period start of every walk (slot 0 of the next frame)
and begins at once, so the enable must come at least ``SCHED_LEAD`` before
that boundary for no section to be skipped. Symbols of the first period
whose issue would come before that boundary get no section. The block takes
``PERIOD_TICKS`` and ``PERIOD_SLOTS`` as given and does not check that they
agree.

A lane issues a held section when the tick count reaches its issue tick and
its message builder is free. The builder holds one message while it waits for
room in the transmit FIFO. A section that the lane has not
issued 1,024 ticks after its issue tick, because it reached the lane late or
waited behind the lane's other sections or for room in the transmit FIFO, is
not issued and is counted in ``SKIPPED``. A section that finds the match
table full is not issued and is counted in ``TABLE_FULL``.

C-plane messages sent
---------------------

Each issued section is sent as one C-plane frame of section type 1 with one
section: the lane's destination and source MAC addresses, an optional VLAN
tag, EtherType ``0xAEFE``, eCPRI revision 1, message type 2, the payload
size, ``ecpriPcid`` = eAxC ID, ``ecpriSeqid`` = {sequence ID (8 bits),
E = 1, subsequence 0}; then
dataDirection, payloadVersion 1, filterIndex, frameId, subframeId, slotId,
startSymbolId, numberOfSections 1, sectionType 1, udCompHdr ``0x91``, a
reserved byte; then sectionId, rb 0, symInc 0, startPrbc, numPrbc, reMask
``0xFFF``, numSymbol 1, ef 0 and beamId. The frame is 38 bytes (42 with a
VLAN tag), sent in 5 (6) words with ``tkeep`` trimming the last. The MAC
pads it.

The sequence ID counts the lane's messages of each eAxC separately, modulo
256, and the first message of an eAxC after ``core_rst_n`` carries 0. A lane
follows up to eight eAxCs at a time. A message of a ninth eAxC takes the place
of the eAxC that the lane began to follow earliest and carries 0, and a later
message of the eAxC that lost its place starts at 0 again.

A message is started towards the MAC only when all of its words are in the
transmit FIFO, so a reset of the core side never joins or cuts messages. Once
started, a message's words are offered in consecutive ``tx_clk`` cycles up to
``tlast``, except while the MAC holds ``tready`` low.

Lane states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Receive side
     - Issue side
     - Leaves when
   * - ``INACTIVE``
     - drops whole frames, counts them in ``INACTIVE_FRAMES``
     - takes no sections
     - ``CONTROL.ACTIVE`` is 1 and the receive side is between frames: to
       ``ACTIVE``
   * - ``ACTIVE``
     - receives and judges
     - issues sections
     - ``CONTROL.ACTIVE`` is 0: to ``DRAINING``
   * - ``DRAINING``
     - receives and judges
     - discards held sections (counted in ``DRAIN_DISCARDED``), takes no more
     - no entry is valid and the receive side is between frames: to
       ``INACTIVE``

The top holds a lane's clock gate open while ``LANE_CLOCK_ENABLE`` bit k is
set, while the lane is not idle, while a host access to the lane is pending,
for 64 cycles after the lane's MAC last offered a word, and while a reset or
the configuration reset of the lane is in progress. A stopped lane therefore
drains its receive FIFO and drops and counts the frames that arrive.
A lane is idle when it is ``INACTIVE``, both FIFOs are empty and nothing is
in its pipelines. ``rx{k}_axis_tready`` is low only in reset and when the
receive FIFO is full.

Register map
------------

Addresses are byte addresses on the AXI4-Lite port. Reads of reserved bits
return 0. An access to an unmapped address, a write to a read-only register
and a refused SRAM write complete with SLVERR and change nothing. Counters
are 32 bits, wrap, and are cleared by ``core_rst_n`` and by
``CONTROL.COUNTER_CLEAR``. From release 1.2 the verdict counters and
last-verdict records of one lane can also be cleared alone, by
``LANE_COUNTER_CLEAR``. Either clear takes effect within the write's access: a
verdict committed before the write's address handshake is cleared, one
committed after the write's response is counted, and one committed in
between is either counted or cleared.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x44554502`` from release 1.2, ``0x44554501`` before it
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - [0] ``SCHED_ENABLE``; [1] ``COUNTER_CLEAR``, reads 0, a write of 1
       clears every verdict counter and last-verdict record
   * - ``0x0008``
     - ``STATUS``
     - RO
     - [0] ``ACTIVE_HALF``; [1] ``SWAP_PENDING``; [2] ``SCHED_RUNNING``
   * - ``0x000C``
     - ``SWAP``
     - WO
     - [0] write 1 to request a swap of the schedule halves
   * - ``0x0010``
     - ``LANE_CLOCK_ENABLE``
     - RW
     - [7:0] one bit a lane
   * - ``0x0014``
     - ``TICK``
     - RW
     - the tick count; a write loads it, for alignment with the instrument
       and for test
   * - ``0x0018``
     - ``FRAME``
     - RW
     - [7:0] frame ID; [31:8] frame position (0 to 12,287,999); a write
       loads both
   * - ``0x001C``
     - ``SYNC_MOVES``
     - RO
     - counter
   * - ``0x0020``
     - ``PERIOD_TICKS``
     - RW
     - [23:0]
   * - ``0x0024``
     - ``PERIOD_SLOTS``
     - RW
     - [7:0] slots in the period; [9:8] ``NUMEROLOGY`` (slots per subframe
       = 2^NUMEROLOGY)
   * - ``0x0028``, ``0x002C``
     - ``LIST_LENGTH0``, ``LIST_LENGTH1``
     - RW
     - [8:0] sections in half 0 and half 1, 1 to 256
   * - ``0x0030``
     - ``SCHED_LEAD``
     - RW
     - [15:0] ticks, reset value 2048
   * - ``0x0034``
     - ``LANE_COUNTER_CLEAR``
     - WO
     - release 1.2: [7:0] one bit a lane; a write with bit k set clears lane
       k's ``VERDICTS``\ k,c, ``LAST_ARRIVAL``\ k, ``LAST_COMMIT``\ k and
       ``LAST_VERDICT``\ k, reads 0
   * - ``0x0040`` + 4b
     - ``CAPTURE``\ b
     - RW
     - [2:0] lane; [8] ``ARM``, write 1 to arm, reads 0; [16] ``ARMED`` (RO);
       [17] ``CAPTURING`` (RO); [18] ``DONE`` (RO)
   * - ``0x0100`` + 32k + 4c
     - ``VERDICTS``\ k,c
     - RO
     - number of verdicts of class c committed for lane k
   * - ``0x0200`` + 16k
     - ``LAST_ARRIVAL``\ k
     - RO
     - arrival tick of lane k's last committed verdict
   * - ``0x0204`` + 16k
     - ``LAST_COMMIT``\ k
     - RO
     - tick of its commit
   * - ``0x0208`` + 16k
     - ``LAST_VERDICT``\ k
     - RO
     - [2:0] class; [13:8] entry; [16] valid
   * - ``0x0800`` + 256k
     - lane k registers
     - see below
     -
   * - ``0x2000`` to ``0x3FFF``
     - schedule
     - RW
     - section i of half h, word w: ``0x2000`` + 4096h + 16i + 8w; low 32
       bits at +0, high 32 bits at +4
   * - ``0x4000`` to ``0x5FFF``
     - descriptors
     - RO
     - lane k, word j: ``0x4000`` + 1024k + 8j
   * - ``0x8000`` to ``0xBFFF``
     - capture
     - RO
     - bank b, word j: ``0x8000`` + 2048b + 8j

.. list-table:: Lane registers (offset from ``0x0800`` + 256k)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``CONTROL``
     - RW
     - [0] ``ACTIVE``: 1 requests the active state
   * - ``0x04``
     - ``STATUS``
     - RO
     - [1:0] state (0 ``INACTIVE``, 1 ``ACTIVE``, 2 ``DRAINING``); [2] idle;
       [13:8] valid entries
   * - ``0x08``
     - ``ADVANCE``
     - RW
     - [21:0] ticks from issue to symbol start
   * - ``0x0C``
     - ``WINDOW_MIN``
     - RW
     - [21:0] ticks after symbol start
   * - ``0x10``
     - ``WINDOW_MAX``
     - RW
     - [21:0] ticks after symbol start
   * - ``0x14``
     - ``LATE_GRACE``
     - RW
     - [19:0] ticks
   * - ``0x18``, ``0x1C``
     - ``DST_MAC_LO``, ``DST_MAC_HI``
     - RW
     - MAC address bytes a0 to a5 on the wire: HI[15:0] = {a0, a1},
       LO = {a2, a3, a4, a5}
   * - ``0x20``, ``0x24``
     - ``SRC_MAC_LO``, ``SRC_MAC_HI``
     - RW
     - as above
   * - ``0x28``
     - ``VLAN``
     - RW
     - [15:0] tag control; [16] enable
   * - ``0x40``
     - ``ISSUED``
     - RO
     - sections issued
   * - ``0x44``
     - ``TABLE_FULL``
     - RO
     - sections not issued for want of an entry
   * - ``0x48``
     - ``SKIPPED``
     - RO
     - sections not issued within 1,024 ticks of their issue tick, and
       sections held at a move of the origin
   * - ``0x4C``
     - ``DRAIN_DISCARDED``
     - RO
     - held sections discarded by a stop
   * - ``0x50``
     - ``INACTIVE_FRAMES``
     - RO
     - frames dropped while not active
   * - ``0x54``
     - ``RX_RESET_FRAMES``
     - RO
     - frames dropped by ``rx_rst_n``
   * - ``0x58``
     - ``OTHER_FRAMES``
     - RO
     - frames of another EtherType or message type
   * - ``0x5C``
     - ``TX_RESET_MESSAGES``
     - RO
     - messages dropped by ``tx_rst_n``

The configuration registers (RW) are cleared by ``cfg_rst_n`` only, except
``TICK`` and ``FRAME``, which are the time base and are cleared by
``core_rst_n``. The lane's counters are cleared by ``core_rst_n`` only.

The schedule SRAMs have no byte write. A 64-bit word is written as its low
half and then its high half. The bridge keeps the last low half written to
any schedule word, which other accesses leave as it is, and writes it with
the next high half to that high half's word. Descriptor words are laid out as
below; the capture banks hold 64-bit sample words.

.. list-table:: Descriptor SRAM of lane k
   :header-rows: 1

   * - Word
     - Contents
   * - 2e
     - issued descriptor of entry e: [31:0] symbol tick; [39:32] frameId;
       [43:40] subframeId; [47:44] slotId; [51:48] symbolId; [55:52]
       filterIndex; [56] dataDirection
   * - 2e + 1
     - receive record of entry e: [23:0] first header arrival minus symbol
       tick; [47:24] last header arrival minus symbol tick; [56:48] PRBs
       received, held at 511; [57] a header was received; [58] early and
       [59] late, set by ``EARLY`` and ``LATE`` verdicts only;
       [60] a header failed the lane's PRB-range or udCompHdr check (a
       mismatch found by the top's descriptor compare shows only in the
       verdict counters)

.. list-table:: Capture word
   :header-rows: 1

   * - Bits
     - Contents
   * - [15:0], [31:16]
     - I and Q of subcarrier 2j
   * - [47:32], [63:48]
     - I and Q of subcarrier 2j + 1

A PRB is six capture words, j = 0 to 5. An armed bank starts with the next
word of its lane that begins a section, writes 256 words at addresses 0 to
255, and sets ``DONE``. Arming again clears ``DONE`` and starts over.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - descriptor SRAM of lane k
     - verdict read, lane write, host read
     - the verdict read goes first, then the lane's write, then the host read;
       a waiting request is served in the next free cycle, and headers are at
       least 34 bytes apart, so one cycle in two is free
   * - schedule SRAM during a swap
     - host write, reader
     - the host may write only the inactive half while no swap is pending;
       writes to the active half, and to either half while a swap is pending,
       complete with SLVERR; host reads of either half are always served, in a
       cycle that the reader does not use
   * - capture bank while capturing
     - capture write, host read
     - the capture write goes first; a host read waits for a cycle with no
       capture write, at the latest for the end of the capture
   * - lane registers of a stopped lane
     - host access, closed clock gate
     - the top opens the lane's gate for the access and closes it after the
       answer; the access completes like any other
   * - lane register written by host and updated by the lane
     - host write to a counter
     - counters are read-only; a write returns SLVERR
   * - verdict counter
     - increment and ``COUNTER_CLEAR`` in one cycle
     - the clear wins, and that verdict is not counted
   * - verdict counters and last-verdict record of lane k (release 1.2)
     - increment of any class, ``MISMATCH`` included, and a
       ``LANE_COUNTER_CLEAR`` write with bit k set in one cycle
     - the clear wins: that verdict is not counted and not recorded, and
       lane k's counters and records read 0 until its next verdict
   * - verdict counters of lane k and of the other lanes (release 1.2)
     - ``LANE_COUNTER_CLEAR`` with bit k set while every lane counts
     - only the lanes whose bits are set are cleared; every other lane's
       counters and records keep counting without a gap
   * - verdict counters (release 1.2)
     - ``LANE_COUNTER_CLEAR`` and ``CONTROL.COUNTER_CLEAR`` in one write
       sequence, in either order, with or without idle cycles between the
       two writes
     - the host bridge takes one access at a time, so the two clears take
       effect in the order of the writes; every lane is cleared, and no
       verdict committed after the later write's response is lost
   * - verdict counters of lane k (release 1.2)
     - ``LANE_COUNTER_CLEAR`` and a host read of one of lane k's counters or
       records
     - the read is taken after the write's response; a read issued in the
       first cycle after that response returns 0, or counts only verdicts
       committed after the clear
   * - verdict counters of lane k (release 1.2)
     - ``LANE_COUNTER_CLEAR`` with bit k set while lane k is stopped, its
       clock gate is closed, or ``rx_rst_n{k}`` or ``tx_rst_n`` is asserted
     - the clear takes effect as in normal operation, because lane k's
       counters and records are in the top's verdict unit, clocked from the
       bank region, whose gate is open for every host access
   * - verdict counters (release 1.2)
     - ``LANE_COUNTER_CLEAR`` while ``core_rst_n`` or ``cfg_rst_n`` is
       asserted
     - no write is taken while ``cfg_rst_n`` is asserted, and the counters
       are held at 0 while ``core_rst_n`` is asserted; a write taken as
       ``core_rst_n`` asserts changes nothing that the reset does not clear
   * - ``LANE_COUNTER_CLEAR`` (release 1.2)
     - a write of 0, or a read
     - a write of 0 changes nothing and completes with OKAY; a read returns
       0 with OKAY
   * - host bridge
     - read and write presented in one cycle
     - the read is taken first; one access is in progress at a time
   * - match table
     - hit and retirement of one entry in one cycle
     - the hit wins, and retirement is checked again later
   * - match table
     - allocation and hit in one cycle
     - an entry is not matchable before its descriptor write is reported done

Lane partition ports
--------------------

The lane is placed eight times as ``u_lane0`` to ``u_lane7``. All its ports
towards the top are on ``core_clk`` and registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rx_clk``, ``tx_clk``
     - in
     - 1
     - the lane's gated core clock and its port clocks, after the top's test
       multiplexers
   * - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - in
     - 1
     - raw resets, synchronized inside the lane
   * - ``rx_axis_*``, ``tx_axis_*``
     - 
     -
     - the MAC ports, as at the block
   * - ``cfg_clear``
     - in
     - 1
     - synchronous clear of the configuration registers, from the top
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - one-cycle register request, word address
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle answer, exactly 3 cycles after ``cfg_valid``
   * - ``time_now``
     - in
     - 32
     - the tick count, equal to the top's in the same cycle
   * - ``sched_valid``, ``sched_first``, ``sched_data``
     - in
     - 1, 1, 64
     - two beats a section, the first flagged
   * - ``sched_ready``
     - out
     - 1
     - the lane can take a beat
   * - ``desc_valid``, ``desc_addr``, ``desc_data``
     - out
     - 1, 7, 64
     - descriptor and receive-record write
   * - ``desc_ready``
     - in
     - 1
     - the write is taken
   * - ``desc_done``
     - in
     - 1
     - pulses once for each write taken, two cycles after it, when the word
       is in the SRAM
   * - ``verdict_valid``, ``verdict_class``, ``verdict_entry``
     - out
     - 1, 3, 6
     - one verdict a cycle at most
   * - ``verdict_arrival``
     - out
     - 32
     - arrival tick
   * - ``verdict_frame``, ``verdict_filter``, ``verdict_direction``
     - out
     - 8, 4, 1
     - header fields that the top compares with the descriptor
   * - ``cap_enable``
     - in
     - 1
     - a bank is armed or capturing this lane
   * - ``cap_valid``, ``cap_first``, ``cap_data``
     - out
     - 1, 1, 64
     - capture words, the first word of each section flagged
   * - ``lane_idle``, ``lane_active``
     - out
     - 1
     - state for the top's clock gate and schedule reader
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - lane chains, west edge to east edge

Schedule beats to the lane:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
   * - first
     - [31:0] symbol tick; [39:32] frameId; [43:40] subframeId; [47:44]
       slotId; [51:48] symbolId; [55:52] filterIndex; [56] dataDirection;
       [63:57] 0
   * - second
     - [15:0] eAxC ID; [27:16] sectionId; [37:28] startPrbc; [45:38]
       numPrbc; [60:46] beamId; [63:61] 0

The issued descriptor that the lane writes at word 2e is the first beat as
received.
