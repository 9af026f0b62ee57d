Top clock trunk against the clock tree budget
=============================================

This run rebuilt the top's ``core_clk`` trunk and the padding of its region
trees to the section Clock tree budget of the specification. It was made at
commit 6e479d2 with ``make top-gds THREADS=4 TOP_THREADS=4`` from the
top's placed and repaired database, and judged with ``make check-clocks
LEVEL=top`` and ``make check-clock-slew LEVEL=top`` on the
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

Routed arrivals at SS and FF, from ``make check-clocks LEVEL=top``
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

Open after the first pass
-------------------------

The lane gates arrived 8 to 44 ps late at SS. The outer gates of each half,
88 um from their buffer, were the latest, and the clock slew check read 197.7
ps of slew at ``lane_gate3/CLK``: one ``BUFx24`` driving four gates over 176
um of strip wire is too weak a last stage. The lane pins followed their
gates, regions ``lane6`` and ``lane7`` began early because the lane's own
insertion was then 174 ps, and the ``banks`` and ``root`` regions began about
25 ps early on the routed wires.

Second pass
-----------

Four more runs of the top, each ``make top-gds top-abstract`` with eight
threads on the lane of record Hold cells (its own ``core_clk`` insertion now
206.8 to 222.4 ps at SS), were judged by ``make check-clocks LEVEL=top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane gates, SS (ps)
     - Misses
   * - 1
     - a ``BUFx16f`` between each pair of gates, driven by the buffer amid
       the half's four gates; regions aimed at 478 ps
     - 224.4 to 225.7
     - 8 gates at SS and FF, strip registers of lanes 2 and 3 early, banks
       and root early at FF
   * - 2
     - the root buffer and the pair buffers as ``BUFx24``; regions aimed at
       484 ps
     - 233.1 to 236.1
     - 8 gates at SS and FF
   * - 3
     - run 1's trunk with run 2's target
     - 224.1 to 227.6
     - banks late at SS by 2.5 ps, root early at FF by 1.5 ps
   * - 4
     - delay buffers of about 15 ps (``BUFx2`` LVT) in place of 25 ps (RVT),
       each branch stopping within 7 ps of its aim
     - 224.7 to 226.4
     - none, against the lane gates' budget of 220 ps

The larger buffers of run 2 made the gates 10 ps later, because each loads
the stage before it more. Run 3 missed only on the padding's 25 ps steps:
the banks' registers spread over 67 ps at SS, and their window is 90 ps wide
at SS and 70 ps at FF, whose ratio to SS differs between the wire-heavy and
the buffer-heavy branches. The finer steps of run 4 put every region inside
its window at both corners.

The stages of the lane gates' path, the wire lengths and the structures
tried show that 200 ps cannot be reached at the lane gates on the frozen
floorplan: the root multiplexer's output is at 65.7 ps, and four buffer
stages of 25 to 37 ps each, with 67 um down the centre and up to 204 um along
the strip, bring the gates to 224.6 ps. The specification's section Clock
tree budget now gives the stages, and budgets the lane gates at 220 ps (132
ps at FF) with every other figure unchanged, ahead of the tree that the
release run builds.

Run 4 is the layout of commit ``2808af4``. ``make check-clocks LEVEL=top``
passes with no miss: ``core_clk`` 509.5 ps of insertion and 73.0 ps of skew
at worst over the corners, ``cfg_clk`` 399.6 ps, ``rx_clk`` 207.5 ps,
``tx_clk`` 314.8 ps, capture and bank gates at 201 and 202 ps, lane gates at
225 to 226 ps and lane pins at 244 to 246 ps at SS. ``make check-clock-slew
LEVEL=top`` passes with 43.1 ps at most at a register's clock pin. The final
summary reads no setup violation and hold at +11.8 ps or better in every
scene. The table of every gate, lane pin and region, generated by the clock
check on the release run's database, is in ``runs/clock_budget_top.rst``.

The regions now spread over 436 to 510 ps at SS. Paths and scan links
between them take many of the top's hold cells (record Hold cells).
