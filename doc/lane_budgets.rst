Lane port budgets
=================

Every lane port towards the top is registered inside the lane, and the top
registers the other end in its strip above the lane. A hop between the two
registers therefore has one ``core_clk`` period, which the lane and the top
share. The lane is hardened alone, so its constraints give each port the part
of the hop that lies outside the lane, counted from the mean clock arrival at
the lane's registers.

Strip hop
---------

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
---------

The MAC ports pass the top's south margin without a register: a port buffer
and a wire of at most 10 um lead from the block's pin to the lane's pin. The
lane therefore takes the block's budget of 1,150 ps and adds 50 ps for the
margin, so that its MAC inputs arrive 1,200 ps after ``rx_clk`` or
``tx_clk`` and its MAC outputs are due 1,200 ps before it.

Scan ports
----------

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
