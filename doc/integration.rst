Integration
===========

Incahuasi-DUE is delivered as one hard block, ``due_top``, which contains its
eight lane partitions and its 20 SRAMs. You place it as a macro of
468.288 x 289.440 um, with the chip's power bumps directly above it. Its ports,
resets and registers are specified in the document Interface, and its
clocking, floorplan and budgets in the document Specification. This page
gives what you need to place, connect, time and test the block in the chip.

What you get
------------

The Makefile builds every view from a clean checkout (``make views``, into
``build/views``), each from the routed database of its level.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS
     - ``due_lane``, and ``due_top`` with the lanes merged in
     -
   * - LEF abstract
     - ``due_lane`` (used by the top), ``due_top`` (for the chip)
     -
   * - Liberty, from the final layout
     - ``due_lane``, ``due_top``
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   * - Verilog netlist, final, with scan
     - ``due_lane``, ``due_top``
     -
   * - SPEF
     - ``due_lane``, ``due_top``
     - one file a corner, from the kit's single set of extraction rules
   * - SDC
     - ``due_lane``, ``due_top``
     - ``func`` and ``shift``
   * - clock tree budget table, and the routed arrivals against it
     - ``due_top``
     - ``func``, SS and FF

The budget table stands in the section Clock tree budget of the document
Specification, and ``make check-clocks`` compares the routed arrivals with
it. On the routed top they miss it by more than the 20 ps allowed at the
gates, the lanes' clock pins and the early end of the register windows,
while insertion and skew stay within their limits (``runs/top_route.rst``).
The SRAM views are the kit's fakeram abstracts, so every
timing figure that involves an SRAM is an estimate, and the chip must use
real memories' views before sign-off.

Clocks at the boundary
----------------------

You drive four kinds of clock into the block and take one out.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - What the block expects
   * - ``core_clk``
     - north, centre
     - 1228.8 MHz from the instrument timing PLL, with its jitter inside the
       setup uncertainty of the document Specification
   * - ``rx_clk0`` to ``rx_clk7``
     - south, under each lane
     - each MAC's receive clock, asynchronous to every other clock
   * - ``tx_clk``
     - south, centre
     - the MACs' shared transmit clock, asynchronous
   * - ``scan_clk``
     - north
     - the shift clock, used only when ``scan_mode`` is 1
   * - ``cfg_clk_out`` (output)
     - north
     - ``cfg_clk``, made from ``core_clk`` by a clock gate that is open every
       other cycle, so it is high for 406.9 ps of its 1627.6 ps period

Clock your AXI4-Lite side from ``cfg_clk_out``. The AXI4-Lite budgets are
taken against ``cfg_clk`` as it leaves the block on that pin, so the block's
own insertion to the pin is inside them. ``cfg_clk_out`` stops low while
``core_rst_n`` is asserted and starts again after its release, so the host
fabric must tolerate a stopped clock during a core reset.

The block builds its own clock trees. Its insertion and skew limits are in
the Targets of the document Specification and its routed figures in the
Liberty views.

Resets at the boundary
----------------------

The five kinds of reset (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n0`` to
``rx_rst_n7`` and ``tx_rst_n``) are asynchronous, active low, and synchronized
inside the block. You may assert and release them in any order and at any
time, alone or together. Each must be held at least for the minimum length
given in the section Resets of the document Interface. No port accepts a
transfer while the logic behind it is in reset.

Pins
----

The section Pins of the document Specification gives the order of the pins on
each edge. In short:

- The north edge carries ``core_clk`` at the centre, the test pins and
  ``frame_sync`` beside it, and the AXI4-Lite pins with ``cfg_rst_n`` and
  ``cfg_clk_out`` on either side.
- The south edge carries each port's MAC pins directly under its lane, port
  0 at the west, with ``tx_clk`` and ``tx_rst_n`` at the centre.
- The west and east edges carry the scan inputs and outputs.

Signal pins are on M5 at the north and south edges and on M4 at the west and
east edges. Place the MACs south of the block, in port order, so that their
wires run straight up to the pins. The host fabric and the instrument timing
connect from the north.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, each rail repeating
every 8.64 um across the whole block. The block assumes one 50 um bump array
for each rail, the VSS array shifted by half a pitch in both directions, with
16 um pads landing on those straps. Such a pad lies over straps of both
rails wherever you place the arrays.

The IR budget of 2% per rail runs from the bumps to the cells and is spent
wholly inside the block, 0.5% in the lanes and 1.5% in the top. The drop in
the package and above the bumps is outside it. The figures rest on 2.5 mW for
each SRAM and on the activity of the sustained workload run.

Because M8 and M9 hold the block's power and every lower layer its signals,
route no chip signal over the block.

Scan
----

The block has six scan chains, stitched by location after placement. Chains
0 to 3 enter at the west edge, run through all eight lanes from west to east
and leave at the east edge. Chains 4 and 5 run through the top's own flops
and enter and leave the same way in the strip. On the routed block, chains 0 to 3
are 18,136 to 18,144 flops long and chains 4 and 5 are 4,162 each, 80,892
flops in all.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_mode``
     - 1 in test. Selects ``scan_clk`` on every clock and holds every reset
       inactive.
   * - ``scan_en``
     - 1 to shift. Also opens every clock gate, ``cfg_clk``'s included.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - chain inputs and outputs, on ``scan_clk``
   * - ``scan_clk``
     - shift clock, 100 MHz

Only shift is a constrained mode. A capture cycle (``scan_mode`` 1,
``scan_en`` 0) is not timed by the block's constraints, so capture at
``scan_clk`` speed must be timed or avoided by the chip's test plan. In
functional use you tie ``scan_mode`` and ``scan_en`` to 0.

What the block assumes
----------------------

- ``frame_sync`` is synchronous to ``core_clk`` and high for one cycle at the
  first tick of a 10 ms frame.
- The MACs remove the FCS before the receive port, and pad and add the FCS
  to the 38-byte C-plane frames that the block sends.
- A MAC takes a transfer whenever ``tready`` is high and keeps ``tvalid``
  stable until it is taken, as AXI4-Stream requires. The block lowers
  ``rx{k}_axis_tready`` only in reset and when the receive FIFO is full.
- The port budgets of the Targets in the document Specification hold at the
  block's pins. Each port is constrained with a ``BUFx4_ASAP7_75t_R``
  driver and a 5 fF load, and the AXI4-Lite outputs with 10 fF.
- At the MAC inputs the data may change at the clock edge. The block meets
  hold there on its own.
- ``scan_mode`` and ``scan_en`` are static in functional use.
