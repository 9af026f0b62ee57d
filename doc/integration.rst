Integration
===========

Incahuasi-DUE is delivered as one hard block, ``due_top``, which contains its
eight lane partitions and its 20 SRAMs. You place it as a macro with the
chip's power bumps directly above it, connect the eight MACs along its south
edge and the host fabric and instrument timing along its north edge. Its
ports, resets and registers are specified in the document Interface, and its
clocking, floorplan and budgets in the document Specification. This page
tells you how to place, supply, connect, time and test the block.

Every figure on this page names the run that made it. Figures of the layout
are those of the layout of commit ``eb2908b``, on the RTL frozen at commit
``bf1b35a``, with the make target that printed or wrote each one. Figures
that come from an earlier layout say so and name their record.

Views
-----

``make views`` builds every view from a clean checkout into
``build/views/due_top`` (and the lane's into ``build/views/due_lane``), each
from the routed database of its level.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Use
   * - GDS, with the lanes merged in
     -
     - stream-in of the block
   * - LEF abstract
     -
     - placement and routing of the chip
   * - Liberty, from the final layout
     - SS (0.63 V, 100 C), TT, FF (0.77 V, 0 C)
     - timing of the chip
   * - Verilog netlist, with scan
     -
     - netlist simulation and chip LVS
   * - DEF
     -
     - the routed block
   * - SPEF
     - SS, TT, FF
     - flat timing across the block boundary
   * - SDC
     - ``func``, ``shift``
     - the block's own constraints, which hold the port budgets below
   * - SDC for the Liberty views
     - ``func``
     - ``cfg_clk`` and the host ports' two-cycle paths in your chip (see
       Port budgets)

The file ``signoff/due_top.sources.toml`` holds the bump feed points that the
drop analysis assumed (see Power).

Release 1.3 is laid out anew from RTL that holds release 1.2's register
change and the repairs of the schedule reader, the match entries' times and
the C-plane sequence ID (document Interface). Its lane is 49.68 x 197.64 um
and its outline 464.400 x 289.440 um, so the pins keep their order and sides
but move along the edges with the lanes, and every view changes. Release
1.4 mends the match after a load of ``TICK`` and is laid out anew on the
same outline and pins, so its LEF is release 1.3's and its Liberty views,
GDS and netlists change. Software
tells release 1.2 and later from earlier releases by ``ID``
(``0x44554502``), which adds ``LANE_COUNTER_CLEAR`` (document Interface,
section Register map).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Outline
     - 464.400 x 289.440 um
     - LEF of ``make top-abstract``, recording run of release 1.4 at commit
       ``b3f185f``
   * - Lane outline, eight times inside
     - 49.68 x 197.64 um
     - log of ``make top-floorplan``, the same run
   * - Placed logic instances, top and eight lanes (fill, decap and taps
       aside)
     - 292,898, of which 37,570 in the top and 31,916 in each lane
     - the same run
   * - Hold cells among them
     - 3,416 in the top and 1,061 in each lane
     - ``make count-hold-cells`` in that run

The LEF marks M1 to M9 and the threshold-voltage implant layers as obstructed
over the whole outline, so route no chip signal over the block. Place the
MACs south of the block in port order, port 0 at the west, so that their
wires run straight up to the pins, and bring the host fabric and the
instrument timing from the north.

Pins
----

The pins lie on the die edge, each 0.024 um wide and 0.084 um deep. The
positions below are pin centres, read from the LEF that ``make
top-abstract`` wrote from the layout of commit ``eb2908b``, and follow from
``flow/top/floorplan.tcl``. They are measured from the block's south-west
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order, west to east or south to north
   * - north
     - M5
     - 122, from x = 193.644 to 257.964 um
     - ``s_axil_bresp``, ``bready``, ``bvalid``, ``wstrb``, ``wdata``,
       ``wready``, ``wvalid``, ``awaddr``, ``awready``, ``awvalid``,
       ``cfg_rst_n``, then ``core_rst_n``, ``frame_sync``, ``core_clk``
       (x = 227.244 um), ``scan_clk``, ``scan_en``, ``scan_mode``, then
       ``cfg_clk_out``, ``s_axil_arvalid``, ``arready``, ``araddr``,
       ``rvalid``, ``rready``, ``rdata``, ``rresp``
   * - south
     - M5
     - 1,226, from x = 5.436 to 448.812 um
     - for each port k, under lane k: ``rx{k}_axis_tdata``, ``tkeep``,
       ``tvalid``, ``tready``, ``tlast``, ``tuser``, ``rx_rst_n{k}``,
       ``rx_clk{k}``, then ``tx{k}_axis_tdata``, ``tkeep``, ``tvalid``,
       ``tready``, ``tlast``. ``tx_clk`` (x = 227.244 um) and ``tx_rst_n``
       (x = 228.204 um) lie between ports 3 and 4.
   * - west
     - M4
     - 6
     - ``scan_in[0]`` to ``scan_in[3]`` at y = 32.940, 80.460, 127.980 and
       175.500 um, level with lane 0's chain inputs, then ``scan_in[4]`` and
       ``scan_in[5]`` at y = 216.012 and 216.972 um in the strip
   * - east
     - M4
     - 6
     - ``scan_out[0]`` to ``scan_out[5]`` at the same heights as the inputs

On the north edge each bus runs outward from ``core_clk``, its highest bit
nearest the centre. On the south edge each bus runs from bit 0 at the west.
The AXI4-Lite pins are 0.48 um apart and the pins around ``core_clk``
0.96 um apart. The MAC pins are 0.288 to 0.336 um apart, each under its
lane's own pin, so each port's MAC pins take the width of its lane:

.. list-table::
   :header-rows: 1

   * - Port
     - Receive pins, x (um)
     - Transmit pins, x (um)
   * - 0
     - 5.436 to 29.052
     - 29.964 to 52.668
   * - 1
     - 62.028 to 85.644
     - 86.556 to 109.260
   * - 2
     - 118.620 to 142.236
     - 143.148 to 165.852
   * - 3
     - 175.212 to 198.828
     - 199.740 to 222.444
   * - 4
     - 231.804 to 255.420
     - 256.332 to 279.036
   * - 5
     - 288.396 to 312.012
     - 312.924 to 335.628
   * - 6
     - 344.988 to 368.604
     - 369.516 to 392.220
   * - 7
     - 401.580 to 425.196
     - 426.108 to 448.812

Clocks
------

You drive four kinds of clock into the block and take one out. The block
builds its own trees behind each pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Frequency
     - What the block expects
     - In ``shift``
   * - ``core_clk``
     - north, centre
     - 1228.8 MHz
     - the instrument timing clock, with its jitter inside the setup
       uncertainty of 25 ps
     - replaced by ``scan_clk`` at the root
   * - ``rx_clk0`` to ``rx_clk7``
     - south, under each lane
     - 390.625 MHz
     - each MAC's receive clock, asynchronous to every other clock
     - replaced by ``scan_clk`` under each lane
   * - ``tx_clk``
     - south, centre
     - 390.625 MHz
     - the MACs' shared transmit clock, asynchronous
     - replaced by ``scan_clk`` at the south centre
   * - ``scan_clk``
     - north, beside ``core_clk``
     - 100 MHz
     - the shift clock
     - clocks every register
   * - ``cfg_clk_out`` (output)
     - north
     - 614.4 MHz
     - ``cfg_clk``, made from ``core_clk`` by a clock gate that is open every
       other cycle, so it is high for 406.9 ps of its 1627.6 ps period
     - carries ``scan_clk``

Latency at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views give the insertion behind each clock pin as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the pin. The figures
below are the rising edge at zero input slew, from the views that ``make
top-abstract`` wrote from the layout of commit ``eb2908b``.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS, min to max (ps)
     - TT, min to max (ps)
     - FF, min to max (ps)
   * - ``core_clk``
     - 347.8 to 516.2
     - 251.9 to 382.2
     - 197.1 to 306.6
   * - ``rx_clk0`` to ``rx_clk7``
     - 168.1 to 187.2
     - 126.1 to 140.3
     - 102.6 to 114.1
   * - ``tx_clk``
     - 278.1 to 303.6
     - 208.1 to 227.5
     - 168.6 to 184.8

These ranges are the view's own, for timing the chip. The budget below is
judged instead by the clock check on the routed tree, which takes each
latency midway between its early and late arrival.

The specification's section Clock tree budget places the capture and bank
gates at 200 ps, the lane gates at 220 ps, the lanes' ``core_clk`` pins at
250 ps and every ``core_clk`` register at 450 to 500 ps at SS, each within
20 ps, and limits the insertion to 595 ps. ``make check-clocks`` passes on
the layout of commit ``eb2908b``. It measured the routed tree as below, with
the extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Budget or limit
   * - capture and bank gates, SS
     - 201.4 and 202.3 ps
     - 200 ps
   * - lane gates, SS
     - 224.7 to 226.4 ps
     - 220 ps
   * - lanes' ``core_clk`` pins, SS
     - 243.8 to 245.7 ps
     - 250 ps
   * - ``core_clk`` registers, SS
     - 436.5 to 509.5 ps
     - 450 to 500 ps in every region
   * - ``core_clk`` registers, FF
     - 255.1 to 302.7 ps
     - 270 to 300 ps in every region
   * - ``core_clk`` insertion, worst corner
     - 509.5 ps
     - 595 ps
   * - ``core_clk`` skew, worst corner
     - 73.0 ps
     - 100 ps
   * - ``cfg_clk`` insertion, worst corner
     - 399.6 ps
     - 420 ps
   * - ``rx_clk0`` to ``rx_clk7`` insertion, worst corner
     - 207.5 ps
     - 595 ps
   * - ``tx_clk`` insertion, worst corner
     - 314.8 ps
     - 595 ps

Every gate, lane pin and region lies within 20 ps of its figure in the
budget.

Forwarded clock
~~~~~~~~~~~~~~~

Clock your AXI4-Lite side from ``cfg_clk_out``. The Liberty views give the
arc from ``core_clk`` to ``cfg_clk_out`` at zero input slew and the pin's own
load as below (``make top-abstract``, layout of commit ``eb2908b``). The
block's AXI4-Lite budgets count from the mean arrival of ``cfg_clk`` at the
block's own registers. On the same layout ``cfg_clk`` reaches those
registers at 389.5 ps on average and at most at 399.6 ps at SS (``make
check-clocks``), close to the forwarded edge at the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` to ``cfg_clk_out``, rise, early and late (ps)
   * - SS
     - 399.4 and 420.8
   * - TT
     - 288.6 and 302.7
   * - FF
     - 225.3 and 235.3

``cfg_clk_out`` stops low while ``core_rst_n`` is asserted and starts again
after its release, so your host fabric must tolerate a stopped clock during a
core reset. In ``shift`` it carries ``scan_clk``.

Resets
------

The resets are asynchronous, active low and synchronized inside the block in
every domain that uses them. You may assert and release them in any order and
at any time, alone or together. Each must be held at least as long as the
table below, which is that of the section Resets of the document Interface.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - the core logic of the top and of every lane, and both sides of every
       receive FIFO
   * - ``cfg_rst_n``
     - 32 ``cfg_clk`` cycles
     - the host interface and every configuration register
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - 16 ``rx_clk{k}`` cycles
     - both sides of lane k's receive FIFO
   * - ``tx_rst_n``
     - 16 ``tx_clk`` cycles
     - both sides of every lane's transmit FIFO

Although the order is free, two releases take effect later than the pin.
The internal configuration reset is held until ``cfg_clk`` has run 16 cycles
after both ``cfg_rst_n`` and ``core_rst_n`` are released, and a lane's clock
gate stays open for 64 ``core_clk`` cycles after any reset that reaches the
lane is released. No port accepts a transfer while the logic behind it is in
reset. In ``shift`` mode ``scan_mode`` holds every reset inactive.

The constraints time each raw reset from its pin to the first synchronizer
stage within one ``core_clk`` period (813.8 ps), without the clock's latency
and without a hold check, so you may drive the resets from any clock domain
or from none.

Port budgets
------------

The block's functional constraints (``constraints/due_top.func.sdc``) give
every port the part of its cycle that lies outside the block. Each input is
driven by a ``BUFx4_ASAP7_75t_R``, each output drives 5 fF and each AXI4-Lite
output 10 fF. An input delay is the time after the clock edge at which your
data arrives, an output delay the time before the next edge that your logic
needs it, both counted from the clock's mean arrival at the block's
registers. The minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Instrument timing
     - ``frame_sync``
     - ``core_clk``
     - 325
     -
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 895
     - 895
   * - MAC receive, port k
     - ``rx{k}_axis_tdata``, ``tkeep``, ``tvalid``, ``tlast``, ``tuser``
       in, ``rx{k}_axis_tready`` out
     - ``rx_clk{k}``
     - 1,150
     - 1,150
   * - MAC transmit
     - ``tx{k}_axis_tready`` in, ``tx{k}_axis_tdata``, ``tkeep``,
       ``tvalid``, ``tlast`` out
     - ``tx_clk``
     - 1,150
     - 1,150
   * - Scan, in ``func``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 100, held static
     - 100, not read
   * - Every other port but the clocks and test pins, in ``shift``
     - all
     - ``scan_clk``
     - 3,000
     - 3,000

A few paths carry bounds of their own:

- Each ``rx{k}_axis_tvalid`` also enters a ``core_clk`` synchronizer that
  keeps the lane's clock gate open. It is bounded by one ``rx_clk`` period
  (2,560 ps), input delay included, without a hold check.
- The raw resets force the MAC handshakes (``rx{k}_axis_tready``,
  ``tx{k}_axis_tvalid``) low within 2,560 ps and the AXI4-Lite handshakes
  (``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``) within
  1,627.6 ps.
- At the MAC inputs the data may change at the clock edge, and the block
  meets hold there on its own.

The Liberty views have no ``cfg_clk`` pin, since ``cfg_clk`` is made
inside the block, so every arc of an ``s_axil_*`` pin is referenced to
``core_clk``. Inside the block these ports are on ``cfg_clk``, which rises
on every second rising edge of ``core_clk``, and the budgets above count
on its period of 1,627.6 ps. Read with one ``core_clk`` period, the views
miss setup on every host port group, by up to 620.8 ps at SS (``make
check-views`` at commit ``fde0a71`` on the views of release 1.0, record
Hand-off views).

Read ``due_top.abstract.func.sdc`` from the views after your own clocks
and before your host fabric's constraints. It expects one instance of
``due_top`` and:

- defines ``cfg_clk`` as a generated clock on the instance's
  ``cfg_clk_out`` pin, from the clock at its ``core_clk`` pin, which it
  takes to be named ``core_clk`` (set ``due_top_core_clock`` to your name
  for it before reading the file);
- gives the paths from ``cfg_clk`` to the host input pins a setup
  multicycle of 2 and a hold multicycle of 1, both counted in ``core_clk``
  periods at the end;
- gives the paths from the ``core_clk`` pin through the host output pins
  to ``cfg_clk`` a setup multicycle of 2 and a hold multicycle of 1, both
  counted at the start.

Clock your host fabric with this ``cfg_clk``. A path that you launch on
``core_clk`` into a host pin keeps one ``core_clk`` period, and the raw
resets' arcs to the handshakes keep the bound above. ``s_axil_wstrb`` and
bits 1 and 0 of both addresses reach no register and have no arcs, so your
timer may warn that the file names them as endpoints.

The two-cycle paths are exact because every timed path from and to the
host ports inside the block launches and captures on ``cfg_clk``, as ``make
check-views`` shows on the routed netlist. Read with the file, the views
of release 1.1 meet the block's budgets on every host port group with at
least +269.3 ps of setup at SS, +422.7 ps at TT and +505.4 ps at FF
(``make check-views`` with the checks of commit ``c7ac28e`` on the views
of release 1.1; release 1.0's gave +193.0, +381.3 and +484.4 ps at commit
``fe043c0``, record Hand-off views).

The clock uncertainties are 25 ps of setup on ``core_clk``, 50 ps on
``cfg_clk``, 75 ps on ``rx_clk`` and ``tx_clk`` and 100 ps on ``scan_clk``,
and 10 ps of hold on every clock. Every cell and wire is derated by 5%, and
the SRAMs by 10%.

Scan and the shift mode
-----------------------

The block has six scan chains, stitched by location after placement. Chains
0 to 3 enter at the west edge, run through all eight lanes from west to east
and leave at the east edge. Chains 4 and 5 run through the top's own flops in
the strip. The lengths below are those traced in the routed netlists of release 1.0 by
``make check-scan-shift-top`` in the sign-off run at commit ``c24695c``
(record Release 1.0), which shifted every chain through its full length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops
     - Lockup latches
   * - 0
     - 18,136
     - 32
   * - 1
     - 18,144
     - 24
   * - 2
     - 18,144
     - 8
   * - 3
     - 18,144
     - 8
   * - 4
     - 4,162
     - 10
   * - 5
     - 4,162
     - 3
   * - all
     - 80,892
     - 85

No chain inverts, every flop of the block is on a chain, and every clock gate
has its test enable on ``scan_en``. A full load or unload takes 18,144
``scan_clk`` cycles, the length of the longest chain.

To shift, set up the tester as the shift constraints
(``constraints/due_top.shift.sdc``) assume:

- hold ``scan_mode`` and ``scan_en`` at 1,
- drive ``scan_clk`` at 100 MHz (10 ns),
- apply ``scan_in`` and every other input within 3.0 ns of ``scan_clk`` and
  read ``scan_out`` and every other output 3.0 ns before the next edge.

``scan_mode`` at 1 selects ``scan_clk`` on every clock of the block and holds
every reset inactive. ``scan_en`` at 1 shifts and opens every clock gate,
``cfg_clk``'s included. Only shift is a constrained mode. A capture cycle
(``scan_mode`` 1, ``scan_en`` 0) is not timed by the block's constraints, so
your test plan must time capture at ``scan_clk`` speed or avoid it. In
functional use tie ``scan_mode`` and ``scan_en`` to 0.

Power
-----

The block's supply pins are its M9 straps, 52 for VDD and 53 for VSS, each
1.6 um wide, alternating and repeating every 8.64 um across the whole block
(LEF of ``make top-abstract``, layout of commit ``eb2908b``). Beneath them the
grid runs as below (``flow/top/pdn.tcl`` and the lane's settings).

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - top
     - M1, M2
     - rails on every row of the top's own regions
   * - top
     - M5
     - 0.12 um, every 2.16 um, in the top's regions and over each SRAM's M4
       supply pins
   * - top
     - M6
     - 0.16 um, every 4.32 um, in the top's regions
   * - top
     - M7
     - 0.544 um, every 8.64 um, across the lanes too, landing on their M6
       pins
   * - top
     - M8, M9
     - 1.6 um, every 8.64 um
   * - lane
     - M1, M2
     - rails
   * - lane
     - M5, M6
     - every 5.4 um, the M6 straps being the lane's supply pins

The drop analysis assumes one bump array for each rail at a pitch of 50 um,
with 16 um pads lying wholly over the block. The VDD array starts 25 um and
the VSS array 50 um from the block's south-west corner, half a pitch apart
in both directions. On the die of 454.464 x 282.960 um this gives 45 VDD
bumps in five rows of nine and 40 VSS bumps in five rows of eight. The VDD
array's next row, at y = 275 um, would reach 0.04 um past the north edge,
so it is left out and the VDD bumps stop at y = 225 um. Each pad lies over
straps of both rails wherever you place the arrays. The analysis feeds VDD
at 360 and VSS at 340 points on the M9 straps under the pads, which ``make
top-sources`` wrote into ``signoff/due_top.sources.toml`` from the layout of
commit ``eb2908b``.

Each rail may drop 2% from the bumps to any cell, 0.5% in the lanes
(3.2 mV, from the lane's M6 pins) and 1.5% in the top (9.5 mV, from the bumps
to the lanes' pins, its own cells and the SRAMs). ``make check-ir LEVEL=top``
adds the worst drop of each level, as if both lay on one path. The drop in
the package and above the bumps is outside this budget.

The drops below come from the sign-off run of release 1.0 at commit
``c24695c`` (record Release 1.0), with 45 VDD and 40 VSS bumps fed at 360
and 340 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Static drop in a lane
     - 0.34%
     - 0.41%
     - 0.5%
     - lane sign-off
   * - Static drop in the top
     - 0.87%
     - 1.11%
     - 1.5%
     - top sign-off
   * - Sum of both levels
     - 1.20%
     - 1.52%
     - 2%
     - ``make check-ir LEVEL=top`` in the same run
   * - Power, workload run at TT
     - 123.0 mW, of which 110.9 mW in the lanes and SRAMs
     -
     -
     - top sign-off

The drops rest on 2.5 mW for each SRAM and on the activity of the testbench's
``workload`` run.

Layers, keep-outs and channels
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock trees
     - Supply
   * - lane
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
   * - top
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9

The top crosses a lane only on M7, and runs its east to west signals in the
strip above the lanes, over the SRAM row and in the south margin. Inside the
block the floorplan keeps these rules:

- Lanes stand 7.992 um apart, within the specification's 10 um. Row pieces
  under 10 um get no cells, so the channels between lanes carry wires only.
- Every macro has a halo of 1 um.
- Each pair of banks faces a pin channel of 16 um, which is held to 50%
  placement density so that hold buffers and pin escapes find room.
- The south margin is a soft keep-out, kept for the port clock multiplexers
  and the ``tx_clk`` tree.
- The crossbar's centre registers are held in a region of 14.7 x 21.0 um in
  the middle of the centre gap.

The channel width, pin channel and centre region are those that ``make
top-floorplan`` printed for the layout of commit ``eb2908b``.

What the views do not model
---------------------------

- The SRAMs are the kit's fakeram views, with typical timing only. The
  constraints derate them by 10% at every corner, and every figure that
  involves an SRAM is an estimate. You must time the chip with real
  memories' views before sign-off.
- The GDS holds no SRAM layout. LVS takes each SRAM as its LEF pins.
- The kit has no LVS deck, so LVS traces the GDS's wires to the cells' pins
  and extracts no device. DRC ran on 267 of the top's 1,334 windows and on
  36 of the lane's 100 in the release run (record Release 1.0).
- The three SPEF files come from the kit's single set of extraction rules.
- Capture in test mode is not constrained (see Scan and the shift mode).

What the block assumes
----------------------

- ``frame_sync`` is synchronous to ``core_clk`` and high for one cycle at the
  first tick of a 10 ms frame.
- The MACs remove the FCS before the receive port, and pad and add the FCS
  to the 38-byte C-plane frames that the block sends.
- A MAC takes a transfer whenever ``tready`` is high and keeps ``tvalid``
  stable until it is taken, as AXI4-Stream requires. The block lowers
  ``rx{k}_axis_tready`` only in reset and when the receive FIFO is full.
- ``scan_mode`` and ``scan_en`` are static in functional use.
