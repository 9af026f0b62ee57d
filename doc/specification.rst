Specification
=============

Incahuasi-DUE acts as the distributed unit towards eight O-RAN radio units
under test, one on each 25GbE port of the tester. For every port it sends
C-plane sections a set advance before each symbol, takes the U-plane
sections that come back, matches each one against the sections still
outstanding, judges its arrival against the receive window, decompresses its
PRBs and can capture them. The shared part keeps the time base, reads the
section schedule, counts the verdicts and gives the host access over
AXI4-Lite.

You see the block through the ports, formats, verdicts and registers of the
document Interface. This page describes how the block is built to meet them,
at ASAP7 and 1228.8 MHz. Setup is signed off at SS (0.63 V, 100 C), hold at
SS and FF.

The fakeram views of the SRAMs give typical timing only. Every figure on this
page that rests on them is marked *estimate* and includes a 10% derate on the
view's delays.

Levels and names
----------------

The block has two levels. The lane is hardened once and placed eight times.
The lanes are explicit instances rather than a generate loop, so that their
names stay plain in scripts and in sign-off reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Size after synthesis, frozen RTL
     - Contents
   * - ``due_lane``
     - ``u_lane0`` (west) to ``u_lane7`` (east)
     - 26,240 cells each, 9,071 of them registers
     - receive FIFO, parser, matcher, window checker, decompressor, capture
       output and C-plane generator of one port
   * - ``due_top``
     - one
     - 23,060 cells of its own, 8,324 of them registers, besides the eight
       lanes and the 20 SRAMs
     - clock root and trunk, time base, schedule reader, verdict units and
       counters, capture crossbar, host interface, and all 20 SRAMs

The SRAMs are 4 schedule banks and 8 capture banks of 256 x 64
(``fakeram_256x64``) and 8 descriptor SRAMs of 128 x 64
(``fakeram7_128x64``), one for each lane.

The sizes are those of the RTL frozen at commit ``bf1b35a`` (see RTL
freeze). The lane's come from ``make lane-synth`` and are quoted in the
record Sign-off runs, section Lane. The top's cell count is the figure
``synth_cells`` of ``due_top`` in ``runs/signoff.csv``, written by ``make
signoff SIGNOFF_LEVELS=top`` at commit ``a6723c7``, and its register count
comes from ``make top-synth`` (``build/top/synth/results.txt``). That
netlist holds 23,088 instances, the 23,060 cells with the eight lanes and the
20 SRAMs, in 15,008 um2, of which 4,000 um2 are the top's own cells.

The plan gave the lane about 26,000 instances and the top about 15,000 of its
own. The lane meets its plan once synthesis gates its holding registers
(record First synthesis of the lane and the top, section Size set to 16
entries). The top is about 8,000 cells over its plan. Synthesis flattens the
top, so no file gives its cells by unit. Its registers keep their RTL names,
and the netlist's register list (``build/top/synth/registers.tsv``, written
by ``make top-synth``) splits them by unit as below. The verdict units and the
capture crossbar hold three quarters of them. The other 14,736 cells, 411
clock gates among them, are not split by unit in any report.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Registers
     - Largest share
   * - ``u_verdict0`` to ``u_verdict7``
     - 8
     - 4,504 (563 each)
     - 2,048 in the 64 verdict counters
   * - ``u_capture``
     - 1
     - 1,724
     - 1,536 in the crossbar's strip, centre and bank stages of 512 bits
   * - ``u_schedule_reader``
     - 1
     - 441
     - 105 in the two schedule words of a section
   * - ``u_registers``
     - 1
     - 355
     - 176 in the copies of the lanes' ``ADVANCE``
   * - ``u_lane_port0`` to ``u_lane_port7``
     - 8
     - 328 (41 each)
     -
   * - ``u_lane_half0``, ``u_lane_half1``
     - 2
     - 278 (139 each)
     -
   * - ``u_time_base``
     - 1
     - 226
     - 64 in the west and east copies of the tick count
   * - ``u_bridge``
     - 1
     - 152
     -
   * - ``u_reset_control``
     - 1
     - 119
     -
   * - ``u_host``
     - 1
     - 94
     -
   * - ``u_lane_wake``
     - 1
     - 80
     -
   * - ``u_clock_root``
     - 1
     - 23
     -
   * - all
     -
     - 8,324
     -

The lane's size is set by the parameter ``MATCH_ENTRIES`` of ``due_lane``, the
number of entries in its match table and so the number of sections that a
lane can have outstanding. It is 16, the smallest value that the matcher
accepts (a multiple of 8 from 16 to 48). The table must hold every section
that the lane issues within one advance plus one receive window and late
grace, because an entry lives from its issue to the end of its late grace
(see Entry life and lane states). With 16 entries a lane therefore runs
without loss only a schedule that issues at most 16 of its sections within
that span. A section that finds the table full is not issued and is counted
in ``TABLE_FULL``. The testbench's ``records`` run holds all 16 entries of a
lane live at once.

The plan had 32 entries. The first synthesis (record First synthesis of the
lane and the top, ``make lane-synth`` at commit ``662ae83``) put each entry
at about 616 cells and 153 registers. It gave the lane 44,598 cells and
11,274 registers at 32 entries and 34,742 cells and 8,824 registers at 16,
so 16 was the allowed value nearest the plan, and it was set at commit
``e62b9d2``. At 32 entries the placed lane needed a core of 58.86 x 234.36 um
(record Lane floorplan and placement, first pass), 64% over the planned
8,200 um2. At 16 entries the routed lane of the frozen RTL is 48.60 x
191.16 um (section Lane outline). The lane's ports carry entry
numbers in 6 bits and descriptor addresses in 7 bits, so every allowed value
fits without a change of interface.

Lane data flow
--------------

Data enters a lane at its south edge from the port's MAC and leaves at its
north edge towards the top. Every stage after the receive FIFO advances one
step each cycle and never stalls, so that every header's verdict appears a
fixed number of cycles after its arrival.

Receive FIFO
~~~~~~~~~~~~

The MAC writes 64-bit words, with ``tkeep``, ``tlast`` and ``tuser``, into an
asynchronous FIFO of 16 words on ``rx_clk``. The pointers cross in Gray code
through three-stage synchronizers. The core side reads up to two words a
cycle, 16 bytes, about six times the line rate, so the FIFO normally holds
only a few words. The read side holds back in only two cases. It waits
while the decompressor has not finished the previous PRB, and while a
capture bank is taking this lane and the capture buffer is full. Both act
before the next header is read, so neither changes verdict timing. The cycle in which a
header's last word is read is that header's arrival tick.

Header parser
~~~~~~~~~~~~~

The parser works on the 16 bytes of each read and realigns them so that
every field is taken from fixed positions. It checks the EtherType, with or
without one VLAN tag, the eCPRI common header and the U-plane application
header, then extracts each section header in turn. The checks and the fields
are those of the section Frames received of the document Interface. A frame
that fails a check, is truncated or ends with ``tuser`` gives one
``MALFORMED`` verdict.

Section matcher
~~~~~~~~~~~~~~~

The 40-bit key of each header (see Match key and verdicts in the document
Interface) is compared in one cycle with every matchable entry of a flop
table of ``MATCH_ENTRIES`` entries. Each entry has an XNOR for every key bit
and a 40-input AND tree. At 16 entries the key drives 640 comparator inputs.
To keep that fan-out short, the key register is copied once for each group of
eight entries and placed beside its group, so each key bit drives eight
inputs. In the same cycle each entry compares its symbol tick with the
header's arrival tick less the window end, as a signed 32-bit difference, and
an entry whose end the arrival has passed takes no part in the match. The
entries' own closing, which leads to retirement, is made by a sweep that can
lag a load of ``TICK`` by up to 2 x ``MATCH_ENTRIES`` cycles, so the match
does not wait for it. In the next cycle the one-hot hit is encoded, the entry
is read, and the PRB range and compression header are checked. The matcher
takes one header every cycle.

Window checker
~~~~~~~~~~~~~~

The window checker classifies each matched header from the difference
between its arrival tick and its entry's symbol tick, as the section Match
key and verdicts of the document Interface defines. It forms one 32-bit
difference and compares it with three bounds, and the class is registered at
the lane's north pins.

Decompressor
~~~~~~~~~~~~

The decompressor takes one PRB of 28 bytes every two cycles and expands its
24 mantissas with the PRB's exponent to 16-bit I and Q, twelve subcarriers in
all. It gives 192 bits of samples a cycle.

Capture output
~~~~~~~~~~~~~~

While no bank is armed or capturing this lane (``cap_enable`` low) the
samples are dropped at full rate. While one is, they leave on ``cap_data`` as
64-bit words, one a cycle, through a small buffer. At line rate a lane
receives one PRB every 11 cycles and a PRB is six capture words, so capture
keeps up and the buffer fills only under a burst faster than the line.

C-plane generator
~~~~~~~~~~~~~~~~~

The generator takes sections from the schedule reader as two beats each and
holds them in a queue. When the tick count reaches a held section's issue
tick and the message builder is free, the generator allocates a match entry,
writes the section's descriptor to the top and builds the C-plane message. A message enters the transmit FIFO
(16 words, asynchronous, towards ``tx_clk``) and is started towards the MAC
only when all its words are in the FIFO. The entry becomes matchable when the
top reports the descriptor write done. The rules for sections that are not
issued in time or find the table full, and the message format, are in the
sections Time base and schedule and C-plane messages sent of the document
Interface.

Entry life and lane states
~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry lives from its issue to the end of its late grace, and then until
no header or PRB of it is in the pipeline. On retirement the lane writes the
entry's receive record to word 2e + 1 of its descriptor SRAM. The exact
rules are in the section Match entry life of the document Interface, and the
states ``INACTIVE``, ``ACTIVE`` and ``DRAINING`` in its section Lane states.
``MATCH_ENTRIES`` must cover every section issued within one advance plus
one window and grace, which the schedule's section rate sets.

Top data flow
-------------

Clock root and trunk
   The root sits in the centre gap under the ``core_clk`` pin. It holds the
   test clock multiplexer, the root buffer, the ``cfg_clk`` gate and the
   start of the trunk. See Clock trunk and gates.

Time base
   A free-running 32-bit tick count and the frame position, as the section
   Time base and schedule of the document Interface defines them. The count
   reaches each lane through pipeline registers in the strip, and the top
   sends it ahead by their number of stages, so that a lane's ``time_now``
   equals the top's count in the same cycle.

Schedule reader
   The reader keeps one walk of the list for each lane, a cursor that holds
   a list index, a period start with its slot and frame numbers, and a half.
   Each walk steps through the whole list in time: it passes over another
   lane's section at that section's send tick (its issue tick, by its own
   lane's advance, less ``SCHED_LEAD``), and sends its own lane's sections at
   their send ticks. The lane holds a section until the issue tick itself. A
   lane takes a section only while it holds fewer than four, and while it
   holds four only its own walk waits, so a lane with a short advance or a
   full queue never holds up sections for the other lanes. The walks share
   one read a cycle of the schedule banks, host accesses first. Two banks
   are read in parallel, one word from each, so a section takes one read. A
   walk reads at most every fifth cycle, and a send takes the shared send
   register for about ten cycles, so sections of one issue tick leave about
   ten cycles apart. When the origin moves, every walk restarts at the head,
   and each active lane is first sent a marker, a section with bit 63 of both
   beats set, on which the lane drops the sections that it holds.

Verdict units
   One unit sits beside each lane's descriptor SRAM in the strip, over its
   lane. It reads the issued descriptor of the matched entry, compares the
   frameId, filterIndex and dataDirection that the lane does not hold, and
   commits the final class to the verdict counters and the last-verdict
   registers. The order between the verdict read, the lane's writes and host
   reads is given under Shared resources in the document Interface.

Verdict counters
   One 32-bit counter for each class and lane, 64 in all, with local clock
   gates.

Capture crossbar
   Each of the eight capture banks takes the words of the lane that its
   ``CAPTURE`` register selects. The crossbar runs east to west on M6 over
   the SRAM row, with a register stage in the centre gap, so that no hop
   between registers is longer than about 250 um.

Host interface
   An AXI4-Lite slave on ``cfg_clk`` holds the register file. Lane
   registers and SRAM words are reached through a bridge on ``core_clk``,
   which crosses between the two clocks as ordinary synchronous paths.

Verdict latency
---------------

The document Interface fixes the verdict on the lane's ``verdict_*`` port in
cycle A + 5 and the commit in cycle A + 8, for a header whose arrival tick is
A. The requirement is at most 10 cycles, so two cycles stay in reserve. The
lane gives one verdict a cycle, so when the FIFO read that holds a header's
last byte also ends the frame, truncated or with ``tuser``, the header's
verdict leaves at A + 5 and the frame's ``MALFORMED`` at A + 6, committed at
A + 9 with one cycle in reserve. Each row below names the work done in a cycle
and the register that takes its result at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Result registered in
   * - A
     - header's last word read from the receive FIFO, arrival tick taken
     - parser, lane south
   * - A + 1
     - fields extracted and aligned
     - key copies beside the matcher groups
   * - A + 2
     - key compared with every entry
     - hit vector, lane middle
   * - A + 3
     - hit encoded, entry read, PRB range and udCompHdr checked
     - entry record
   * - A + 4
     - window check, class formed
     - lane's ``verdict_*`` port registers, north edge
   * - A + 5
     - verdict crosses into the strip
     - request register beside the descriptor SRAM
   * - A + 6
     - descriptor SRAM addressed, the verdict read taking priority
     - the SRAM's own input (the descriptor read)
   * - A + 7
     - descriptor on the SRAM output (240 ps, *estimate*)
     - register at the SRAM's output
   * - A + 8
     - descriptor fields compared with the header's, final class selected
     - verdict counters and last-verdict registers (the commit tick)
   * - A + 9, A + 10
     - reserve
     -

Only ``ON_TIME``, ``EARLY`` and ``LATE`` verdicts read the descriptor. The
others pass through the same stages with the read skipped, so the verdict
unit commits every verdict but ``MISSING`` three cycles after it leaves the
lane. In cycle A + 8 both candidate counter values are formed before the
compare settles, so that the compare only selects between them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Relation
     - In ``shift``
   * - ``core_clk``
     - north pin, centre
     - 1228.8 MHz
     - 813.8 ps
     - reference
     - replaced by ``scan_clk`` at the root multiplexer
   * - ``cfg_clk``
     - clock gate beside the root, enabled every other cycle by a toggle flop
     - 614.4 MHz
     - 1627.6 ps
     - synchronous to ``core_clk``, generated clock on the gate's output
     - the gate's test enable (``scan_en``) passes ``scan_clk`` every cycle
   * - ``rx_clk0`` to ``rx_clk7``
     - south pin under each lane
     - 390.625 MHz
     - 2560 ps
     - asynchronous to every other clock and to each other
     - replaced by ``scan_clk`` at a multiplexer under each lane
   * - ``tx_clk``
     - south pin, centre
     - 390.625 MHz
     - 2560 ps
     - asynchronous
     - replaced by ``scan_clk`` at a multiplexer at the south centre
   * - ``scan_clk``
     - north pin, beside ``core_clk``
     - 100 MHz
     - 10 ns
     - used in ``shift`` only
     -

The tick is one ``core_clk`` cycle, 40 ticks to one sample of the 30.72 MHz
NR base rate, so receive windows count whole ticks. Because ``cfg_clk`` is
synchronous, paths between ``core_clk`` and ``cfg_clk`` are timed as ordinary
paths, and the worst of them has one ``core_clk`` period.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - as above
     - as in the section Resets of the document Interface
   * - ``shift``
     - 1
     - 1
     - every register on ``scan_clk``
     - held inactive by ``scan_mode``

In ``shift`` every clock gate is open through its test-enable pin, so every
register of the block shifts on ``scan_clk``. A lane therefore sees only its
``core_clk``, ``rx_clk`` and ``tx_clk`` pins, which carry ``scan_clk`` in
``shift``. ASAP7's scan flops have no asynchronous reset, so every state flop
takes a synchronous reset and stays in a chain.

Clock trunk and gates
---------------------

``core_clk`` is built as a planned trunk. It runs from the north pin down the
centre gap to the strip above the lanes, then as a balanced binary trunk east
and west to eight lane taps, with two more taps near the centre. Each tap
drives a regional gate, an integrated clock gate whose test-enable pin is
``scan_en``:

- eight lane gates, each in the strip beside its lane's ``core_clk`` pin
- one gate for the capture banks and their write logic
- one gate for the schedule and descriptor banks and their logic

Each gate's enable flop is placed beside the gate but clocked from a leaf of
the tree, in the same window as every other register, so that it adds
nothing to the skew. The enable flop holds the OR of the conditions that keep
the gate open (see Lane states in the document Interface), and its output
drives the gate's enable pin. ``scan_en`` enters at the gate's own test-enable
pin. The ``cfg_clk`` toggle flop is built the same way beside its gate near
the root. The lanes' flops make up most of the gated share, and the top's
counters and registers take local gates.

``tx_clk`` enters at the south centre and is balanced along the south margin
to the eight lanes' ``tx_clk`` pins. Each ``rx_clk`` enters directly under its
lane and passes its test multiplexer there.

Trunk budget
~~~~~~~~~~~~

The budget table gives the latency of ``core_clk`` at each lane's clock pin
and in each top region. It is published at floorplan freeze, and every
routed arrival must land within 20 ps of it. The table is in the section
Clock tree budget.

Enable path
~~~~~~~~~~~

A regional enable path is one cycle long. It starts at the enable flop, clocked
in the leaf window, and ends at the gate's enable pin, which is clocked at the
tap. It must meet setup against the gate's own clock arrival. For a lane gate
the budget at SS, with the kit's RVT cells at a mid-table slew and load, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - period
     - 813.8 ps
   * - gate clock arrival (tap)
     - + 220 ps
   * - enable flop clock arrival (leaf)
     - − 450 ps
   * - setup uncertainty
     - − 25 ps
   * - 5% derate on the 250 ps of launch clock path below the tap
     - − 13 ps
   * - flop clock to output (``SDFHx1``)
     - − 100 ps
   * - wire from the flop to the gate beside it
     - − 10 ps
   * - gate enable setup (``ICGx2``)
     - − 63 ps
   * - slack
     - about 370 ps

The slack falls by one picosecond for each picosecond by which a gate's clock
arrives earlier than a lane tap, so the ``cfg_clk`` gate, nearest the root,
has the least. Each enable path's slack against its own gate's arrival is
reported by the skew script.

Clock tree budget
-----------------

The table below is the budget of ``core_clk`` latency from the block's
``core_clk`` pin, in the ``func`` mode at SS and FF. At SS it holds the trunk
plan: 200 ps at the capture and bank gates, 220 ps at the lane gates, 250 ps
at the lane pins and 450 to 500 ps at the registers. The FF figures are the SS
figures times 0.60, the ratio of the routed lane's mean ``core_clk`` insertion
at FF to that at SS (115.7 ps and 191.6 ps).

A region is named after the regional gate that clocks it. ``lane0`` to
``lane7`` hold the flops of that lane and the strip registers behind its
gate, ``capture`` and ``banks`` the registers and SRAM clock pins behind their
gates, and ``root`` every other ``core_clk`` register, which takes the trunk
directly or through a local gate.

.. list-table::
   :header-rows: 1

   * - Point
     - Pins
     - SS (ps)
     - FF (ps)
   * - ``taps``
     - clock pin of the capture and bank gates
     - 200
     - 120
   * - ``lane_taps``
     - clock pin of each of the eight lane gates
     - 220
     - 132
   * - ``u_lane0``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane1``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane2``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane3``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane4``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane5``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane6``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``u_lane7``
     - ``core_clk`` pin of the lane
     - 250
     - 150
   * - ``lane0``, ``lane1``, ``lane2``, ``lane3``, ``lane4``, ``lane5``,
       ``lane6``, ``lane7``
     - every flop of the lane, and the strip registers behind its gate
     - 450 to 500
     - 270 to 300
   * - ``capture``, ``banks``, ``root``
     - registers and SRAM clock pins of the top region
     - 450 to 500
     - 270 to 300

The lane gates were planned at 200 ps like the other taps. On the frozen
floorplan they stand beside the lanes' clock pins, up to 204 um east or west
of the root multiplexer and 67 um below it, and the routed trunk cannot bring
them there. The table gives the stages of the routed top at SS with the trunk
of ``flow/top/trunk.tcl`` (a root buffer, a centre buffer for each half of the
strip, a buffer amid each half's four gates and one between each pair).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire
     - Arrival at SS (ps)
   * - ``core_clk`` port to the root multiplexer's output
     - 
     - 65.7
   * - root buffer (``BUFx16f``)
     - 67 um down the centre
     - 100.2
   * - centre buffer of the west half (``BUFx24``)
     - 118 um along the strip
     - 146.1
   * - buffer amid four gates (``BUFx24``)
     - 29 um
     - 188.3
   * - buffer between two gates (``BUFx16f``)
     - 29 um
     - 224.6

Each stage takes 25 to 37 ps with its wire, and no stage can go. A binary
tree with a tap buffer at each gate put the gates at 246 to 250 ps, and one
buffer for four gates over 176 um of wire gave 198 ps of slew at the far gate
and arrivals of 208 to 244 ps. Larger root and pair buffers (``BUFx24``) made
the gates 10 ps later, since each loads the stage before it more. The lane
gates are therefore budgeted at 220 ps, and the 30 ps from a lane gate to its
lane's pin is the gate's own delay with the wire down to the pin and any
delay buffer that the tree puts there. The lane pins and every register window
keep their plan.

A pin must arrive within 20 ps of its figure. In a region, the earliest
register may arrive at most 20 ps before the start of its window and the
latest at most 20 ps after its end. A latency is taken midway between the
pin's early and late arrival, as sign-off takes it, so that the 5% derate
widens neither the skew nor the window. A lane's flops are timed flat, as the
top's arrival at the lane's ``core_clk`` pin plus the lane's own insertion,
which is measured on the routed lane with its extracted wires at the same
corner. The lane's Liberty view is not used for this, because it gives one
latency for each clock pin and not the spread over the lane's flops.

The clock check (``make check-clocks``) reads its figures from this table,
so any change to the budget is made here alone.

The constraints set no limit on the slew of clock paths. The clock slew check
(``make check-clock-slew``) therefore holds the registers' clock pins to the
60 ps that sign-off applies on ASAP7, at SS and FF in both modes rather than
at the typical corner alone, and every other pin of the clock trees to its
Liberty limit. A limit set in the constraints with ``set_max_transition
-clock_path`` would hold every pin of the trees.

Floorplan
---------

The block is a rectangle of about 1.6:1. The lanes stand in a row along the
south edge, port 0 west, and the shared logic and SRAMs lie in bands above
them.

Lane outline
~~~~~~~~~~~~

The lane is sized for 62% utilization of its final placed cells, scan flops,
clock tree, repair and hold cells included. Until a lane has been routed, the
final cells are estimated as the scan netlist's cell area times 1.15. After
a routed lane the factor is replaced by the measured ratio of routed to
scan-netlist cell area, and the outline is set again. A routed lane must
lie within 2 points of 62%, counting every placed cell but fill and decap,
taps included, as sign-off counts them.

The plan estimated about 6,000 scan flops and 20,000 other cells, about
4,400 um2, which at 1.15 and 62% gave about 8,200 um2 and an outline of 45 x
182 um. The frozen RTL measures more. Its scan netlist holds 9,071 scan flops
in 5,173.1 um2 of cells (log of ``make lane-floorplan`` on the RTL of
``bf1b35a``). At a factor of 1.15 the core was 49.14 x 195.48 um. Once the
hold repair had been mended (record Hold cells), the routed lane held 5,588
um2 of cells, 1.08 times its scan netlist, and filled 58.3% of that core. The
core is therefore sized at 5,173.1 x 1.08 / 0.62 um2 and drawn 47.52 x 190.08
um, and the lane's outline is 48.60 x 191.16 um, which the routed lane fills
to 61.7% (``make check-utilization`` at commit ``f7fffb5``).

The repairs of release 1.3 grew the scan netlist to 5,471.1 um2, and the same
rule drew a core of 48.60 x 196.56 um and an outline of 49.68 x 197.64 um
(9,819 um2). That core is now frozen, so that the top's floorplan stands. The
matcher's end check adds 106 um2 of scan-netlist cells, and the rule would
now ask for 49.14 x 198.18 um, an outline over the goal of 9,880 um2.
``make lane-floorplan`` prints the core that the rule asks for, keeps the
frozen one and fails when the frozen core's estimate, the scan netlist's area
times 1.08 over the core, is more than 2 points from 62%. At 5,577.5 um2 it
is 63.1%.

Floorplan freeze
~~~~~~~~~~~~~~~~

The floorplan is frozen at commit ``2808af4``: the lane's outline of 48.60 x
191.16 um and its pin order, the die of 454.464 x 282.960 um with the bands
and macro places below, and the clock trunk of the section Clock tree budget.
Any later change to them is a change to this specification.

Die and bands
~~~~~~~~~~~~~

The bands follow from the lane's outline. The figures below are those that
``make top-floorplan`` printed at commit ``2808af4``, on the RTL of
``bf1b35a``.

.. list-table::
   :header-rows: 1

   * - Band, from south
     - Height
     - Contents
   * - south margin
     - 8.64 um
     - MAC pins routed straight up into the lanes, ``rx_clk`` test
       multiplexers under each lane, the ``tx_clk`` tree
   * - lanes
     - 191.16 um
     - ``u_lane0`` to ``u_lane7`` with channels of 7.992 um between them
   * - strip
     - 32.40 um
     - trunk and regional gates, and over each lane its descriptor SRAM,
       verdict unit and boundary registers
   * - SRAM row
     - 46.00 um
     - 8 capture banks and 4 schedule banks in pairs, the schedule banks
       nearest the centre, and a centre gap
   * - north margin
     - 4.76 um
     - north pins

The sizes are derived as follows.

- The width is 2 x 4.752 um of side margin, 8 lanes of 48.60 um and 7
  channels of 7.992 um (a lane pitch of 56.592 um), which the 0.432 um macro
  grid rounds up to 454.464 um. Channels are at most 10 um. A channel
  carries wires only, because row pieces under 10 um get no cells.
- The height is 8.64 + 191.16 + 32.4 + 46 + 5 um, 283.2 um, which the
  2.16 um row grid rounds to 282.960 um, 1.606:1. The rounding comes off the
  north margin.
- The strip holds the 21.6 um descriptor SRAM at its top, 2.16 um under the
  SRAM row. Below it a channel of 8.64 um, halo included, carries the lane's
  north pins and the strip's east to west wires together.
- The SRAM row holds the 42 um bank with 2 um above and below for its 1 um
  halo.
- The two banks of a pair face their pin edges towards a shared channel of
  16 um. Three pairs on each side leave a centre gap of 145.28 um for the
  clock root, the time base, the host interface and the crossbar's centre
  registers.

Each descriptor SRAM sits over the west end of its lane, mirrored so that its
pins face east towards its verdict unit. Every SRAM is placed in R0 or MY, on
the placement grid, with its M4 pins on one edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Block pins
   * - north
     - ``core_clk`` at the centre, with ``scan_clk``, ``scan_en`` and
       ``scan_mode`` east of it and ``frame_sync`` and ``core_rst_n`` west of
       it. The AXI4-Lite write channels and ``cfg_rst_n`` lie further west,
       the read channels and ``cfg_clk_out`` further east.
   * - south
     - each lane's MAC receive and transmit pins, with ``rx_clk{k}`` and
       ``rx_rst_n{k}``, directly under lane k, and ``tx_clk`` and
       ``tx_rst_n`` at the centre
   * - west
     - ``scan_in[3:0]`` level with lane 0's chain inputs, ``scan_in[5:4]``
       in the strip
   * - east
     - ``scan_out[3:0]`` level with lane 7's chain outputs,
       ``scan_out[5:4]`` in the strip

A lane has its pins on M5 at its north and south edges and on M4 at its east
and west edges.

.. list-table::
   :header-rows: 1

   * - Lane edge
     - Pins
     - Count
   * - north, M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``cfg_*``,
       ``time_now``, ``sched_*``, ``desc_*``, ``verdict_*``, ``cap_*``,
       ``lane_idle``, ``lane_active``
     - 376
   * - south, M5
     - ``rx_clk``, ``tx_clk``, ``rx_rst_n``, ``tx_rst_n``, ``rx_axis_*``,
       ``tx_axis_*``
     - 155
   * - west, M4
     - ``scan_in[3:0]``
     - 4
   * - east, M4
     - ``scan_out[3:0]``
     - 4

At one pin every second M5 track (96 nm), the north pins take 36 um of the
lane's 45 um edge. The lane chains enter at the west edge and leave at the
east edge, so chains 0 to 3 run from lane to lane across the channels.

Routing layers
~~~~~~~~~~~~~~

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top can therefore cross a lane only on M7, which runs north to
south. Its east to west signals run in the strip, over the SRAM row and in
the south margin. The fakeram macros block M1 to M4 only, so M5 and M6 stay
free over them.

The busiest east to west cuts are checked against the congestion map of the
top's global route at floorplan freeze:

.. list-table::
   :header-rows: 1

   * - Band
     - Tracks
     - Wires at the busiest cut
   * - strip, beside a descriptor SRAM
     - about 570 (M4 above and below the SRAM, M6 over it)
     - about 270 broadcast wires (``time_now``, ``sched_*``, ``cfg_*``, lane
       read data and status)
   * - SRAM row, west or east of the centre gap
     - about 718 on M6 over the banks, less the power straps
     - 528 crossbar wires (four lanes' 66-bit capture words towards the
       centre register and four banks' 66-bit words back)

Power
-----

Each rail (VDD and VSS) may drop at most 2% from the bumps to any cell, and
the drops of the two levels add. The budget is split as below.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured from
   * - ``due_lane``
     - 0.5%
     - 3.2 mV
     - the lane's M6 supply pins
   * - ``due_top``
     - 1.5%
     - 9.5 mV
     - the bumps to the lanes' pins, its own cells and the SRAMs

The lane's grid runs from M1 to M6 and ends in M6 supply pins. The top has
M1 and M2 rails with M5 and M6 straps in its own regions, macro grids that
cross each SRAM's M4 supply pins, and M7 to M9 above, with wide M8 and M9
straps. M7 straps land on the lanes' M6 pins.

The chip's bumps are taken as one 50 um array for each rail, the VSS array
shifted from the VDD array by half a pitch in both directions. Each rail
then has one bump for every 2,500 um2. With 16 um pads that must lie wholly
over the die of 454.464 x 282.960 um, that makes 45 VDD bumps and 40 VSS
bumps, the VDD array starting 25 um and the VSS array 50 um from the die's
south-west corner (``flow/top/pdn.tcl``). The VDD array's sixth row, at
275 um, would reach 0.04 um past the die's north edge and is left out. The M9 straps of each rail
repeat every 8.64 um, dense enough that every pad lies over
straps of both rails, so the arrays need no alignment with the grid. The
sign-off sources are placed on the strap footprint under each pad.

Each SRAM is taken as 2.5 mW, 50 mW for the 20. The logic's power comes from
the activity of the sustained workload run and has not been estimated yet.
It is redone before floorplan freeze.

Timing budget at SS
-------------------

The budget of one register-to-register ``core_clk`` path at SS is:

.. list-table::
   :header-rows: 1

   * - Item
     - RVT
     - LVT
   * - period
     - 813.8 ps
     - 813.8 ps
   * - setup uncertainty
     - − 25 ps
     - − 25 ps
   * - scan flop clock to output and setup (``SDFHx1``, ``SDFHx2``)
     - − 139 to − 158 ps
     - − 103 to − 119 ps
   * - 5% derate on about 400 ps of unshared clock path on each side
     - − 40 ps
     - − 40 ps
   * - skew between the launching and capturing branches
     - − 30 ps
     - − 30 ps
   * - left for logic and wire
     - about 560 ps
     - about 600 ps

The flop figures are the kit's SS Liberty at a mid-table slew and load. A
path that starts at an SRAM output has 240 ps of it taken by the SRAM
(*estimate*), and about 480 ps is left for the wire to a register and its
setup, so that register is placed at the SRAM's pin edge. A path into an
SRAM must meet the SRAM's input setup of 55 ps (*estimate*). Every path that
crosses a lane boundary or runs along the strip has a register at each end,
and no hop between registers is longer than about 250 um.

Lane port budgets
-----------------

Every lane port towards the top is registered inside the lane, and the top
registers the other end in its strip above the lane. A hop between the two
registers therefore has one ``core_clk`` period, which the lane and the top
share. The lane is hardened alone, so its constraints give each port the part
of the hop that lies outside the lane, counted from the mean clock arrival at
the lane's registers.

Strip hop
~~~~~~~~~

The fixed costs of a hop at SS come from the timing budget of the
specification. What is left goes to wires and buffers, and each side gets
half of it, because the lane places its port registers near its north edge and
the top places its own in the strip next to the lane's pins.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``core_clk`` period
     - 813.8
   * - setup uncertainty
     - 25
   * - clock to output and setup of a scan flop, RVT
     - 158 (95 and 63)
   * - 5% derate on the unshared clock paths
     - 40 (20 on each side)
   * - skew between a strip register and the lane's mean, block-wide limit
     - 100
   * - left for wires and buffers
     - 490.8, of which 245 on each side

An input of the lane arrives after the top register's skew, its clock to
output and derate, and the top's half of the wires: 100 + 95 + 20 + 245 =
460 ps. An output must leave room for the top's half of the wires, the top
register's setup and derate, and the skew: 245 + 63 + 20 + 100 = 428 ps,
rounded to 430 ps. Inside the lane this leaves 328.8 ps from an input pin to
its register and 358.8 ps from a register to an output pin, which cover the
lane's half of the wires with the flop's own figures.

MAC ports
~~~~~~~~~

The MAC ports pass the top's south margin without a register: a port buffer
and a wire of at most 10 um lead from the block's pin to the lane's pin. The
lane therefore takes the block's budget of 1,150 ps and adds 50 ps for the
margin, so that its MAC inputs arrive 1,200 ps after ``rx_clk`` or
``tx_clk`` and its MAC outputs are due 1,200 ps before it.

Scan ports
~~~~~~~~~~

In shift mode the scan ports keep the block's 3.0 ns against ``scan_clk``.
In functional mode a chain leaves each lane through a lockup latch that opens
on the falling edge of ``core_clk``, 406.9 ps into the cycle, and enters the
next lane at a scan flop, across a channel of at most 10 um. The lane keeps
132 ps from the falling edge to its ``scan_out`` pin for the latch and its
wire, and 239 ps from its ``scan_in`` pin to the first flop with its setup.
So ``scan_out`` is due 250 ps before the next rising edge, and ``scan_in``
arrives 550 ps after it (406.9 + 132 + 10, rounded up).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``cfg_*``, ``time_now``, ``sched_*``, ``desc_*``, ``verdict_*``, ``cap_*``, ``lane_*``
     - func
     - ``core_clk``
     - 460
     - 430
   * - ``rx_axis_*``
     - func
     - ``rx_clk``
     - 1,200
     - 1,200
   * - ``tx_axis_*``
     - func
     - ``tx_clk``
     - 1,200
     - 1,200
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - 550
     - 250
   * - every port but the clocks
     - shift
     - ``scan_clk``
     - 3,000
     - 3,000

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF, as at the block. The minimum delays are 0. These budgets stand in the
lane's sign-off configuration.

Hold margins
~~~~~~~~~~~~

Hold is repaired at each stage only at the ends that miss the stage's
margin, with the kit's delay cells. The margins cover what the stage's
wires can still change before sign-off reads them. The flow's routed timing
reads the wires as sign-off extracts them (record Flow against sign-off
hold), so that the routed figures come within 1 ps of sign-off's at SRAM
pins, lane pins and ports, and within 3.5 ps at registers. Those 3.5 ps come
from the flow's sessions, which load SS and FF together: seven of the kit's
RVT cells (the XOR2 and XNOR2 sizes and ``HAxp5``) have more arcs at FF than
at SS, and such a session reads their FF arcs from other tables. With FF
alone the flow reads registers within 1 ps of sign-off too (record Flow
against sign-off hold, section Release 1.1's layout).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Wires timed
     - Ports
     - Other ends
     - Reason
   * - lane, global route
     - routes' estimate
     - 20 ps
     - 10 ps
     - the lane's only hold repair. Its routed hold came out 3.4 ps under
       the register margin, and the top reads the lane's ports from its
       timing views.
   * - top, clock tree
     - routes' estimate of the built tree
     - 15 ps
     - 10 ps
     - the estimate reads the regions' trees 11 to 26 ps later at FF than the
       routed wires, so most ends that miss here also miss once routed.
       Ports at 10 ps left one global-route edge over its tracks beside the
       SRAM row in both trials.
   * - top, global route
     - routes
     - none
     - none
     - ends that miss on the routes but hold on the routed wires took most
       of the 909 cells that a repair here put in.
   * - top, ECO
     - routed wires, extracted as sign-off extracts them
     - 10 ps
     - 10 ps
     - covers the 3.5 ps by which the flow's timer read registers better
       than sign-off, and the 4 to 6 ps by which a lane's own hold reads
       worse in flat timing across both levels.

No class of end has a margin of its own. The SRAM pins, whose clock
branch the flow's own extraction had read 12 ps early, need none now that
the routed timing reads sign-off's extraction.

Throughput
----------

At line rate each lane takes one 64-bit word on every ``rx_clk`` cycle,
25 Gb/s, 200 Gb/s for the eight. A lane's pipeline is built for more than
that. The matcher takes one header every cycle and the decompressor one PRB
every two cycles, while the line brings one PRB every 11 cycles.

The testbench measures the figures below and prints each on a line of its own
as ``FIGURE name value``. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - How it is measured
     - Target
   * - ``rx_gbps``
     - ``workload``
     - All eight lanes are driven at full rate, with ``tvalid`` high and
       sections that match the schedule. The testbench counts 64 bits for each
       accepted transfer, sums them over the lanes and divides by the measured
       window, which starts after every lane has given its first verdict.
     - at least 199
   * - ``verdict_latency_cycles``
     - ``workload``
     - The testbench reads the last-verdict registers during the run and
       prints the largest ``LAST_COMMIT`` minus ``LAST_ARRIVAL``.
     - at most 10 (8 by design)
   * - ``cycles_per_prb``
     - ``capacity``
     - One lane's ``rx_clk`` is driven faster than the lane drains, so that
       its FIFO stays full, with sections of 255 PRBs and no capture. The
       testbench divides the core cycles of the measured window by the PRBs
       that the lane accepted at its MAC port in that window.
     - 2
   * - ``cycles_per_header``
     - ``capacity``
     - As above, with sections of one PRB (34 bytes). The testbench divides
       the core cycles of the measured window by the headers that the lane
       accepted in it.
     - 1 at the matcher; the run fails above the port's 2.125, plus 3%

The workload run also records the switching activity that the power estimate
uses.

Note that the port cannot bring one header every cycle. A section is at
least 34 bytes and the FIFO gives 16 bytes a cycle, so headers arrive at most
once every 2.125 cycles. A ``cycles_per_header`` at that limit therefore shows
that the matcher never holds the FIFO back at the rate that the port can
deliver. The matcher's own rate is measured by its unit test ``sustained``
(``tests/unit/lane_match``), which feeds it a header every cycle from the
parser's side for 12,000 cycles and prints ``cycles_per_header_matcher``:
1.000 at 16, 32 and 48 entries (record Matcher rate).

The lane's sign-off run measured 200 Gb/s, 8 cycles, 2.008 cycles a PRB and
2.15 cycles a header (``runs/signoff.rst``).

RTL freeze
----------

The RTL is frozen at commit ``bf1b35a``. From then on the testbench,
constraints and layout may change, and an RTL change needs a failing test or
a report as its reason. At the freeze the lane has 26,240 cells and 9,071
registers after synthesis, with ``MATCH_ENTRIES`` at 16, and 30,015 placed
instances once routed (record Hold cells). The top has 23,060 cells of its
own and 8,324 registers after synthesis, besides its eight lanes and 20
SRAMs. The routed lane's outline is 48.60 x 191.16 um and the die is 454.464
x 282.960 um, larger than the plan's 45 x 182 um and about 427 x 270 um,
because the floorplan sizes the lane from the scan netlist's own cell area,
times 1.08 and at 62%. The section Levels and names gives the sources of these counts. Coverage runs in CI from the
freeze on.

Targets
-------

The targets hold at the corners given at the head of this page. The last
column gives the routed result on the RTL of the freeze and the floorplan
of commit ``2808af4``, from the runs recorded in ``runs/`` (the layout
figures from the project's checks on that layout, the same layout that the
sign-off run at commit ``c24695c`` read).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
     - Result
   * - lane utilization
     - 62% of the final placed cells
     - ``make check-utilization``
     - 61.7% (routed lane)
   * - channels between lanes
     - at most 10 um
     - ``make check-channels``
     - 7.992 um
   * - setup uncertainty
     - 25 ps ``core_clk``, 50 ps ``cfg_clk``, 75 ps ``rx_clk`` and ``tx_clk``,
       100 ps ``scan_clk``
     - sign-off sdc check
     - met at both levels
   * - hold uncertainty
     - 10 ps on every clock
     - sign-off sdc check
     - met at both levels
   * - MAC receive
     - inputs valid 1,150 ps after ``rx_clk``, and ``tready`` required
       1,150 ps before it
     - sign-off sdc and slack checks
     - met at both levels
   * - MAC transmit
     - outputs required 1,150 ps before ``tx_clk``, and ``tready`` valid
       1,150 ps after it
     - sign-off sdc and slack checks
     - met at both levels
   * - AXI4-Lite
     - 895 ps in and out
     - sign-off sdc and slack checks
     - met
   * - ``frame_sync``
     - 325 ps
     - sign-off sdc and slack checks
     - met
   * - ``core_clk`` insertion
     - at most 595 ps to any flop or SRAM pin
     - ``make check-clocks``
     - 509.5 ps
   * - ``core_clk`` skew
     - at most 100 ps block-wide, 80 ps within a lane or top region
     - ``make check-clocks``
     - 73.0 ps block-wide, within 80 ps in every region, 16.0 ps in a lane
   * - ``cfg_clk`` insertion
     - at most 420 ps
     - ``make check-clocks``
     - 399.6 ps
   * - ``rx_clk`` and ``tx_clk`` insertion
     - at most 595 ps
     - ``make check-clocks``
     - 207.5 ps and 314.8 ps
   * - ``rx_clk`` and ``tx_clk`` skew
     - at most 80 ps for each ``rx_clk``, 100 ps for ``tx_clk``
     - ``make check-clocks``
     - 3.6 ps and 9.4 ps
   * - routed trunk arrivals
     - within 20 ps of the trunk budget
     - ``make check-clocks``
     - met: capture and bank gates at 201 and 202 ps, lane gates at 225 to
       226 ps against their 220 ps, lane pins at 244 to 246 ps, registers at
       436.5 to 509.5 ps, at SS (``runs/clock_budget_top.rst``)
   * - regional enable paths
     - one cycle, setup met against the gate's own arrival
     - skew script
     - met, 252.8 to 313.1 ps of slack at SS
   * - gated ``core_clk`` flops
     - at least 90% behind a regional or local gate
     - ``make check-gating``, at the top
     - 99.3%
   * - SLVT cells
     - at most 25% of instances
     - ``make check-slvt``
     - 2.4% in the lane, 3.0% block-wide
   * - IR drop
     - at most 2% per rail, SRAMs at 2.5 mW
     - sign-off ir check at both levels, ``make check-ir`` for their sum
     - lane 0.34% and 0.41%, top 0.87% and 1.11%, sums 1.20% and 1.52%
       (record Release 1.0)
   * - receive throughput
     - ``rx_gbps`` at least 199
     - testbench, ``workload``
     - 200
   * - verdict latency, from a header's last word leaving the receive FIFO
     - ``verdict_latency_cycles`` at most 10
     - testbench, ``workload``
     - 8
   * - lane capacity
     - ``cycles_per_prb`` 2, ``cycles_per_header`` 1
     - testbench, ``capacity``; the matcher's unit test ``sustained``
     - 2.008 cycles a PRB, 2.15 a header at the port (whose limit is 2.125),
       1.000 a header at the matcher (record Matcher rate)
