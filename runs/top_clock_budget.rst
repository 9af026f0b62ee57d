Top clock trunk against the clock tree budget
=============================================

This run rebuilt the top's ``core_clk`` trunk and the padding of its region
trees to the section Clock tree budget of the specification. It was made at
commit 6e479d2 with ``make top-gds THREADS=4 TOP_THREADS=4`` from the
top's placed and repaired database, and judged with ``make check-clocks
LAYOUT_LEVEL=top`` and ``make check-clock-slew LAYOUT_LEVEL=top`` on the
final database and its extracted wires. The lane's views were those of the
routed lane, whose own ``core_clk`` insertion is 174.2 to 196.0 ps at SS and
105.3 to 121.8 ps at FF.

Cause
-----

The earlier trunk ran from the root multiplexer (65.8 ps at SS) through a
root buffer, 67 um of wire, a centre buffer that also drove the capture,
bank and top taps (97.3 to 131.8 ps), 118 um of wire, two levels of
``BUFx16f`` along the strip (148 to 185 ps and 190 to 219 ps) and a
``BUFx6f`` tap in front of each lane gate (224 to 249 ps). The lane gates
took the clock at 246.5 to 250.2 ps against 200 ps, and the lane pins at 272
to 276 ps against 250 ps. The capture and bank gates, on short taps off the
centre buffer, took it at 162 ps. The region trees were padded to the lanes'
mean rather than to the budget's window, and the SRAMs were clocked 30 ps
ahead of their registers, so the bank and capture regions began at 405 to
408 ps.

Changes
-------

In ``flow/top/trunk.tcl`` the lane taps are gone. The root buffer now drives
three buffers at the centre of the strip: the ``BUFx16f`` for the capture,
bank and top taps, and one ``BUFx24`` for each half of the strip. Each half's
buffer drives 118 um of wire to a ``BUFx24`` amid its four lane gates, which
drives them directly. An estimate on the placement's wires (M5 resistance)
put the lane gates at 210 to 218 ps at SS with this chain, against 245 ps
for the binary tree with ``BUFx24`` stages and taps.

In ``flow/top/cts.tcl`` the branches are padded to the budget:

* the capture and bank gates get delay buffers in front until they reach
  200 ps (two each),
* the top tap, the strip registers behind each lane gate and the capture and
  bank registers are padded to 465 ps, the capture and bank registers 30 ps
  later on the global route's estimate, which reads their wide trees that
  much later than the extracted routed wires,
* the SRAM lead is 15 ps instead of 30 ps,
* each lane's clock pin gets delay buffers behind its gate until it reaches
  250 ps (none were needed, every pin read 249 to 270 ps on the global
  route).

Results
-------

Routed arrivals at SS and FF, from ``make check-clocks LAYOUT_LEVEL=top``
at commit 6e479d2. The earlier figures are the routed SS arrivals of the
previous trunk; its FF arrivals were not measured in this run.

.. list-table::
   :header-rows: 1

   * - Point
     - Budget SS / FF (ps)
     - Before, SS
     - After, SS
     - After, FF
   * - ``capture_gate`` CLK
     - 200 / 120
     - 162 (miss)
     - 196.4
     - 113.4
   * - ``bank_gate`` CLK
     - 200 / 120
     - 162 (miss)
     - 197.8
     - 114.0
   * - ``lane_gate0`` to ``lane_gate7`` CLK
     - 200 / 120
     - 246.5 to 250.2 (miss)
     - 239.3, 229.1, 222.8, 244.4, 242.5, 228.0, 207.9, 216.6
     - 170.5, 159.9, 153.5, 175.7, 174.1, 159.0, 138.7, 147.6
   * - ``u_lane0`` to ``u_lane7`` ``core_clk``
     - 250 / 150
     - 272 to 276 (miss)
     - 276.1, 267.2, 257.7, 281.7, 279.6, 263.7, 241.4, 250.9
     - 190.1, 180.2, 172.3, 195.4, 193.7, 178.3, 157.2, 166.3
   * - region ``lane0``
     - 450 to 500 / 270 to 300
     - from 429.0
     - 450.3 to 473.6
     - 287.4 to 311.9
   * - region ``lane1``
     - 450 to 500 / 270 to 300
     - from 424.1
     - 441.4 to 465.2
     - 281.0 to 302.0
   * - region ``lane2``
     - 450 to 500 / 270 to 300
     - not recorded
     - 431.9 to 471.4
     - 277.6 to 294.1
   * - region ``lane3``
     - 450 to 500 / 270 to 300
     - not recorded
     - 455.9 to 477.7
     - 296.4 to 317.2
   * - region ``lane4``
     - 450 to 500 / 270 to 300
     - not recorded
     - 453.8 to 475.6
     - 287.7 to 315.5
   * - region ``lane5``
     - 450 to 500 / 270 to 300
     - not recorded
     - 437.9 to 479.0
     - 283.6 to 300.1
   * - region ``lane6``
     - 450 to 500 / 270 to 300
     - not recorded
     - 415.6 to 455.7 (miss)
     - 262.5 to 279.0
   * - region ``lane7``
     - 450 to 500 / 270 to 300
     - 407.3 to 469.2 (miss)
     - 419.2 to 446.9 (miss)
     - 263.1 to 288.1
   * - region ``capture``
     - 450 to 500 / 270 to 300
     - 407.9 to 440.1 (miss)
     - 440.6 to 473.4
     - 251.1 to 275.5
   * - region ``banks``
     - 450 to 500 / 270 to 300
     - 405.4 to 468.4 (miss)
     - 422.8 to 487.1 (miss)
     - 244.5 to 281.4 (miss)
   * - region ``root``
     - 450 to 500 / 270 to 300
     - 433 to 470
     - 423.6 to 471.2 (miss)
     - 238.7 to 264.2 (miss)

Block-wide ``core_clk`` skew is 71.5 ps at SS and 78.6 ps at FF (limit
100 ps), every region's skew is at most 64.3 ps (limit 80 ps), and
``cfg_clk`` reaches 401.2 ps at SS (limit 420 ps). The check ends with
``check: FAIL clocks (top)``.

The final summary (``build/top/reports/final_summary.rpt``) reads no setup
violation (worst negative slack 0.0 ps) and a hold miss of 1.5 ps in the
``shift`` mode at FF, at ``u_lane0/scan_in[1]``. The ECO stage inserted 866
hold buffers and left no routing violation. The regional enable paths meet
setup against their own gates' arrival at SS with 263.9 to 327.3 ps of slack
(``build/top/reports/final_groups.rpt``).

What is open
------------

The lane gates arrive 8 to 44 ps late at SS on the routed wires, though the
placement estimate put them at 210 to 218 ps. The outer gates of each half
(``lane_gate0``, ``lane_gate3``, ``lane_gate4``), 88 um from their buffer,
are the latest, and the clock slew check reads 197.7 ps of slew at
``lane_gate3/CLK`` at SS. One ``BUFx24`` driving four gates over 176 um of
routed strip wire is too weak a last stage; a buffer beside each pair of
gates, driven from the half's buffer, is the next step to try. The FF arrivals of the trunk scale by about 0.7 of SS, not
by the 0.6 of the lanes' own trees, so a gate at 200 ps at SS would still
read about 140 ps at FF. Whether 200 ps can be reached on the frozen
floorplan is not settled by this run: the chain from the multiplexer (66 ps)
through the root buffer, 67 um, the centre buffer and 118 um of wire alone
comes to about 155 ps on the estimate, leaving about 45 ps for the last
buffer and its wires to four gates. The routed per-stage delays were not
extracted in this run.

The lane pins follow their gates (one ``ICGx8DC`` stage, about 26 ps), so
``u_lane0``, ``u_lane3`` and ``u_lane4`` miss at SS and six pins miss at FF.
Regions ``lane6`` and ``lane7`` begin early because their lane's flops sit at
the pin plus the lane's own 174 ps; they will move into the window with the
lane's planned 25 ps rise in insertion. The ``banks`` region begins at the
SRAM clock pins and the ``root`` region at the top tap's early registers,
both about 25 ps early on the routed wires. No padding was done in the ECO
stage, and the capture and bank correction of 30 ps was taken from the
earlier run, not measured again. ``make check-clock-slew LAYOUT_LEVEL=top`` passes: register clock pins
reach at most 47.7 ps (limit 60 ps) and no tree pin is over its Liberty
limit. Sign-off was not run.
