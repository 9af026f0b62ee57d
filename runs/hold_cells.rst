Hold cells
==========

The lane carried 5,675 hold cells, 16.6% of its 34,128 placed instances. The
routed top of ``a6723c7`` had 38,103 placed instances, 783 of them hold cells
from its ECO stage; the hold cells of its earlier stages were not counted.
This record gives the cause in the lane, the fix, and what remains at the
top.

Cause in the lane
-----------------

The flow repaired hold with one margin of 20 ps, at both corners and in both
modes, at the clock tree stage and again on the global routes. A probe of the
lane after the clock tree and before any repair (``runs/scripts/hold_probe.tcl``,
the tree stage of ``flow/cts.tcl`` followed by ``report_checks -path_delay
min`` with a 20 ps bound) sorted the endpoints that hold by less than 20 ps at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Below 0 ps
     - 0 to 10 ps
     - 10 to 20 ps
   * - scan input of a flop (``SI``), ``func`` and ``shift``
     - 17
     - 327
     - 4,140
   * - data input of a flop (``D``), ``func``
     - 151
     - 11
     - 95
   * - ports, ``shift``
     - 73
     - 0
     - 1

A scan link is a flop's ``QN`` wired to the next flop's ``SI`` through at most
an inverter. With 35 ps of clock to output and 7 ps of hold time at FF, most
links hold by 10 to 20 ps without any repair, so the skew between the two
flops of a link is not what costs the cells. The 20 ps margin does: it turned
4,140 links that already held into buffer chains.

The margin was raised from 15 to 20 ps because sign-off read port paths worse
than the flow. In the lane's sign-off run at ``4d8e5e4`` the worst hold paths
at FF were all ports (``time_now`` into ``u_match.u_window.verdict_arrival``,
+9.7 ps in ``shift``), while the worst register-to-register path held by
+15.8 ps. Sign-off times each corner against that corner's own mean register
arrival, and the flow, with both corners in one session, against one
reference register for both, so the port paths differ by up to about 10 ps
and the register paths by about 4 ps.

Fix
---

``flow/hold.tcl`` repairs hold in two passes. The first holds every
register-to-register path out by a false path and repairs the ports' paths at
the full margin (20 ps in the lane, 15 ps at the top). The second takes the
exception back and repairs every path at 10 ps, which covers the sign-off gap
of the register paths and the 4 to 6 ps that flat timing can add. The kit's
delay cells (``HB1xp67`` to ``HB4xp67``) are free during the repair, one of
them standing for three or four buffers. In the lane, hold is repaired once,
on the global routes, where the clock nets have their routes, and a port
buffer that the repair turns into a delay cell still counts as a buffer at
the port check.

.. list-table::
   :header-rows: 1

   * - Lane (``make lane-views``)
     - Before, ``4d8e5e4``
     - After, ``f7fffb5``
   * - hold cells
     - 5,675
     - 1,604
   * - placed instances, fill, decap and taps aside
     - 34,128
     - 30,015
   * - hold cells of the placed instances
     - 16.6%
     - 5.3%

The lane's sign-off hold figures are in the release run's record.

With fewer cells the lane's utilization fell to 58.3%, outside the 62% +-2
of the specification. The floorplan's growth factor, the routed lane's cell
area over its scan netlist's, was measured again at 1.08 (5,588 um2 routed
over 5,173.1 um2 of scan netlist) in place of 1.15, and the lane was sized
again to 48.60 x 191.16 um, at 61.7% (``make check-utilization``).

What remains at the top
-----------------------

The top keeps many hold cells. On the routed top of commit ``2808af4`` the
repair at the clock tree stage put in 3,179 cells on port paths and 6,420 on
paths between registers, and the top holds 11,818 hold cells of its 42,894
placed instances (27.6%). Two causes were measured.

- The receive ports. 2,352 hold cells stand between the block's input ports
  and the lanes' pins, 1,987 of them on the 512 ``rx*_axis_tdata`` bits,
  four to a bit (``runs/scripts/hold_ends.py`` and a walk of each input's
  chain in the final netlist). Before repair these 609 lane input pins held
  by -57 to -81 ps at FF (a probe of the top after its tree,
  ``runs/scripts/top_hold_probe.tcl``). The specification gives the MAC
  receive inputs a minimum delay of 0 after ``rx_clk`` at the block's pin,
  and the capture registers sit up to 121 ps down the ``rx_clk`` tree at
  FF, about 55 ps to the lane's pin and 66 ps in the lane (``make
  check-clocks``), so every bit needs most of that as delay.
  Only a change of the interface's hold budget or a shorter ``rx_clk`` tree
  to the capture registers removes them.
- Paths between registers. About 9,450 hold cells lie on paths between the
  top's registers, 3,108 of them at a flop's data input and 1,973 at a scan
  input, the rest on nets shared by several such ends. Before repair 1,279
  such ends held by less than 10 ps at FF, the capture register clocked up
  to 39.6 ps after the launching one. The top's regions are clocked at 436
  to 510 ps at SS, a spread the budget's windows allow, and its chains were
  stitched by place before the tree was built, so a link or a path between
  two regions must cover the difference. The fix that remains is to stitch
  the top's chains after the tree by clock arrival and to aim the regions at
  one arrival inside their windows. It is not done.

The placed total of both levels is now 283,014 against the plan's 223,000:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Clock
     - Repair and scan
     - Hold
     - Total
   * - lane, each of eight
     - 26,192
     - 170
     - 2,049
     - 1,604
     - 30,015
   * - top
     - 23,297
     - 1,122
     - 6,657
     - 11,818
     - 42,894
   * - block
     - 232,833
     - 2,482
     - 23,049
     - 24,650
     - 283,014

The split is by instance name in the final netlists
(``runs/scripts/count_cells.py``): cells that the layout tool names
``hold*`` are hold cells, ``clkbuf*``, ``clknet*`` and ``clock_*`` the trees,
``rebuffer*``, ``split*``, the port buffers and the scan enable, mode and
lockup cells repair and scan. Synthesis cells include the scan flops, which
replace the synthesized flops one for one.
