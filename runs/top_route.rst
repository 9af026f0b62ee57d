Top clock tree, routing and ECO
===============================

This run took the top from its synthesized netlist to GDS with the routed
lane's abstracts, through every stage of ``flow/top/top.mk`` on four
threads: floorplan, scan swap and chains, power grid, placement and repair,
clock trunk and trees, global route with repair, fill and detailed route,
the ECO stage, final views and the GDS merge. The whole sequence takes about
six minutes. The top's RTL is that of commit ``bf1b35a`` (the host port's
handshake register), and the lane is the routed lane of the same RTL. The
figures below are the flow's own, on the kit's extraction rules with the
SPEF read at each corner. The sign-off figures of the same layout are in
``signoff.rst``.

.. image:: top_routed.png
   :width: 100%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top netlist after synthesis
     - 23,088 instances (23,060 cells, 8 lanes and 20 SRAMs), 8,324 registers,
       15,008 um2 with the SRAMs (make top-synth)
   * - Die
     - 468.288 x 289.440 um, 72% of the core with the macros
   * - Placed instances, top and eight lanes
     - 311,127 (38,103 in the top with its 28 macros counted apart, 34,128
       in each lane), besides 381,364 fill, decap and tap cells
   * - Global route, M2 to M7
     - 0 edges over their tracks
   * - Detailed route
     - 0 violations
   * - Setup at SS, functional mode
     - +10.7 ps
   * - Hold at FF, both modes
     - +13.7 ps
   * - ``core_clk`` at the registers, SS
     - 405 to 472 ps, skew 66 ps (block-wide limit 100 ps)
   * - Lane ``core_clk`` pins, SS
     - 272 to 276 ps, slew 24 to 29 ps

The regional enable paths meet against their own gates' arrivals with 329
to 350 ps at the lane gates, 285 ps at the capture gate, 270 ps at the bank
gate and 316 ps at the ``cfg_clk`` gate, close to the 350 ps of the
specification's enable path budget.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Raw resets bounded from the clock's edge rather than its mean arrival
       (no register launches them)
     - ``u_lane7/core_rst_n`` -237.8 ps at global route
     - met
   * - Scan ports held to a nominal 100 ps in the functional mode, where the
       tester reads no ``scan_out``
     - ``scan_out[2]`` -61.3 ps
     - met
   * - A full global route where the repair's incremental pass left overflow
     - 6 edges over beside the lane 3 descriptor SRAM
     - 0
   * - Lane gates as ``ICGx8DC`` instead of ``ICGx4``, swapped before their
       enable flops are placed
     - 65.4 ps of slew at ``u_lane3/core_clk`` (limit 60 ps)
     - 24.3 ps
   * - ECO stage: setup and hold repair on the extracted routed wires, only
       the changed cells legalized and their 1,568 nets routed again
     - -6.6 ps setup at SS on ``u_bridge.lane[1]``, a ``cfg_clk`` to
       ``core_clk`` path behind four hold cells
     - +10.7 ps setup, +13.7 ps hold, 0 router violations

The placed total is 40% over the plan's 223,000 instances. Synthesis gives
the lane its planned 26,240 cells, and the layout adds 5,675 hold cells, 194
clock buffers and 1,504 repair buffers to each lane. Of the hold cells' chains,
4,512 end at a scan flop's scan input, so hold on the scan
links takes most of them. The count has not been brought down.

The global route estimate read the bridge path 29 ps better than the
extracted wires did, which is why the last miss was found only after
routing. The ECO stage's hold repair, with its 10 ps margin, added 783 delay
cells, most of them on scan links.

What is not met
---------------

The routed tree is balanced about 40 ps earlier than the specification's
budget table at the registers and later at the taps. ``make check-clocks``
reports, at SS: lane gates at 249 to 250 ps against 200 ps, the capture and
bank gates at 162 ps, the lanes' ``core_clk`` pins at 272 to 276 ps against
250 ps, and register windows that start at 405 to 429 ps against 450 ps,
each more than the 20 ps allowed. Insertion (472 ps) and skew (66 ps) are
within the limits of 595 ps and 100 ps. The budget table has not been
changed to suit the tree.
