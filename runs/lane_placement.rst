Lane floorplan and placement, first pass
========================================

This run took ``due_lane`` from synthesis through the floorplan, the scan
swap, global placement with scan stitching, the scan enable tree, design
repair and detailed placement, and timed the placed lane at SS. It used the
lane RTL of the working tree at commit d1babd2 (``MATCH_ENTRIES`` = 32) and
was made with ``make lane-timing lane-abstract lane-image lane-check
lane-check-case lane-equivalence``. The layout stages take about 30 s
together on eight threads.

.. image:: lane_placed.png
   :width: 30%

The picture (``make lane-image``, from ``flow/image.tcl``) shows the placed
cells with the nets hidden, north up.

Floorplan
---------

The scan netlist's cell area was 7,437.0 um2 (11,369 flops counted at the
area of their scan twins), so the core was sized at 7,437.0 x 1.15 / 0.62 =
13,794 um2, drawn 58.86 x 234.36 um in the plan's shape (height 3.93 times
the width) with 0.54 um around it. That is 64% over the plan's 8,200 um2,
because the lane is 64% over its planned size (see the synthesis record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 59.94 x 235.44 um
   * - Pins
     - 375 north on M5 (one every 0.157 um), 155 south on M5, scan_in on
       M4 west, scan_out on M4 east
   * - Taps
     - 870 taps and 1,736 end caps, 20 um apart
   * - Grid
     - M1 and M2 rails, M5 straps north to south and M6 straps east to west
       every 5.4 um; the M6 straps are the lane's supply pins
   * - Utilization after repair
     - 56.2% of the core (7,751 um2 of cells), against 62% at the end
   * - SLVT
     - 1,077 of 50,436 cells (2.1%)

Scan
----

All 11,369 flops became ``SDFHx`` cells after the floorplan. After the first
global placement the flops were cut into four bands of equal count, chain 0
the southmost, and each chain was ordered by clock domain in columns 4 um
wide, west to east. A chain starts and ends on its band's largest domain
(``core_clk``); the smaller domains sit between the two halves. Eleven
lockup latches were placed: one at each change of clock and one at the end
of each chain, beside its ``scan_out`` pin. No segment ends on a
synchronizer stage. The chains hold 2,842, 2,842, 2,842 and 2,843 flops.
``scan_en`` had been buffered by the timing-driven placement without regard
to place; the repair stage took those buffers out and built a tree of 512
``BUFx4`` cells, each for at most 32 scan enable pins of one cluster, under
16 more.

The floorplan check (``tests/layout/check_floorplan.tcl``) passed every
target on the placed lane: settings, utilization, outline, SLVT share, the
edge and layer of all 538 pins, nothing above M6, macros, keep-outs, four
chains from ``scan_in[k]`` to ``scan_out[k]`` holding every scan flop, and
lockup latches at every change of clock. On a copy with ``verdict_valid``
moved to the west edge it failed as it must::

    check: FAIL 538 pins on their edges and layers {verdict_valid on west M4, wanted north M5}

The netlist after global placement and stitching is ``EQUIVALENT`` to the
RTL by the equivalence checker (15 s), with ``scan_en`` held at 0 and the scan outputs taken
off both designs.

Placed timing at SS
-------------------

Clocks are ideal, wires are estimated from the placement, and the
constraints' 5% derates and uncertainties apply.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
   * - ``core_clk``
     - -56.5
   * - ``rx_clk``
     - +809.5
   * - ``tx_clk``
     - +692.3
   * - crossings (``set_max_delay``)
     - +140.1

TNS is -642.8 ps over 41 endpoints; the worst hold slack with ideal clocks is
-9.0 ps. The failing endpoints are 25 bits of ``u_match.u_entries.near``, 13
of ``u_match.u_entries.close_limit``, 2 of ``u_issue.held_issue_tick`` and
one of ``u_match.u_entries.valid``. What limits each group:

- ``close_limit`` (-56.5 ps): the path starts at the ``time_now`` input pin,
  which arrives 460 ps into the cycle by the lane's port budget, and adds
  ``time_now`` to the window offsets through two full adders and a carry
  network before the first register. The lane's inputs towards the top are
  meant to be registered first; with ``time_now`` taken from a register,
  this sum has the whole cycle.
- ``near`` (-11.4 ps): 23 levels from ``u_match.u_entries.valid`` through a
  priority select whose last term fans out to all 32 entries (57 loads,
  43.6 fF, one ``BUFx12f``), so the last gate of each entry waits 120 ps for
  its wire. Logic depth and the fanout of the broadcast select limit it.
- ``held_issue_tick`` (-10.6 ps): a 32-bit sum and compare of the issue
  time from ``u_registers.advance``, 28 levels deep. Logic depth limits it.
- ``scan_out`` ports: the end lockup latch opens on the falling edge, so it
  has 132 ps to the pin. Placed beside the last flop of its chain it missed
  by 24.3 ps; placed beside the pin it meets with 28.2 ps.

A trial of ``repair_timing -setup`` on the placed lane (not in the flow)
closed every path, to a worst slack of 0, in 7 s by 5,761 threshold swaps,
1,571 larger cells, 30 more buffers and 263 rebuilt cones. The flow keeps
the placed figures above until the clock tree stage repairs timing.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - End lockup latch beside the ``scan_out`` pin, not beside the last
       flop
     - ``scan_out[0]`` -24.3 ps, WNS -63.0 ps, TNS -686.5 ps
     - ``scan_out[0]`` +28.2 ps, WNS -56.5 ps, TNS -642.8 ps

Abstracts
---------

``make lane-abstract`` wrote ``build/lane/abstract/due_lane.lef`` and a
Liberty view at SS, FF and TT, each in its own session from the functional
constraints without ``set_driving_cell``. The views come from the placed
lane with ideal clocks, so they hold no clock insertion yet.

Not done
--------

The clock tree, timing and hold repair, routing, the lane's own power run
and IR drop were not run. The lane's ``designs/due_lane.json`` does not
exist yet, so early sign-off of the lane was run only with a stand-in
description in the build folder, on the lane after global placement: lock,
placement (taps), sdc, constrained and exceptions passed in both modes
(``SIGNOFF PARTIAL``). ``make early-lane`` and the lane's
``--only lock,design,bench`` fail until that description exists.
