Lane clock tree and routing, first pass
=======================================

This run took ``due_lane`` from the placed database through the clock trees,
setup and hold repair at SS and FF, global and detailed routing, fill and the
final database, and wrote the lane's hand-off views: DEF, netlist, SPEF at SS,
TT and FF, GDS, LEF and Liberty at the three corners. It used the lane RTL of
commit c632b04 (``MATCH_ENTRIES`` = 16, 26,261 cells and 8,995 registers after
synthesis). The working tree held unfinished edits of the match path at the
time, so that RTL was taken out with ``git archive`` into
``build/lane_route/rtl_head`` and handed to make as ``LANE_RTL``::

    make lane-views LANE_RTL="$(echo build/lane_route/rtl_head/rtl/common/*.sv build/lane_route/rtl_head/rtl/lane/*.sv)"

Every stage from synthesis to the GDS took about three and a half minutes on
eight threads, and the sign-off subset below ten. A stage is redone only when
the content of its inputs changes (the lists of checksums in
``build/lane/inputs``). The same scripts had routed the 32-entry lane (11,346
registers) earlier in the run without a change.

.. image:: lane_routed.png
   :width: 30%

The picture (``make lane-route-image``) shows the routed lane, north up, with
its signal and clock wires and without the supply grid.

Clock trees
-----------

``flow/cts.tcl`` builds a balanced tree on each clock with LVT buffers and a
skew bound of 30 ps, with clock wires priced on M5 (19 ohm/um) in place of
the platform's 51 ohm/um. It then reads the functional constraints again with
the tree in place, so that the port budgets count from the registers' mean
arrival, and repairs setup and hold with SS and FF loaded, in both modes. The
shift mode counts because the three trees are clocked together by
``scan_clk`` there, and without its own hold repair the paths from
``tx_clk`` registers into ``core_clk`` synchronizers missed hold by 42 ps at
FF.

Synthesis now gives the lane 592 local clock gates, whose test enables the
scan swap ties to ``scan_en``. The tree builder balanced the gated branches
with the rest and copied some gates, which ended at 660. Sign-off times the
registers behind the gates in the shift mode too, where the test enables are
held at 1, and its shift-mode hold covers them.

Insertion and skew at the registers of the routed lane, each register's
latency taken midway between its early and late arrival
(``build/lane/reports/final_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion at SS (ps)
     - Skew at SS (ps)
     - Mean insertion at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``
     - 7,718
     - 189.9
     - 15.9
     - 113.7
     - 17.0
   * - ``rx_clk``
     - 1,160
     - 123.1
     - 5.3
     - 74.0
     - 6.1
   * - ``tx_clk``
     - 117
     - 119.5
     - 6.9
     - 72.0
     - 4.2

The largest slew at a register clock pin is 46.8 ps at SS, and 30.6 ps at TT
by sign-off, against its limit of 60 ps. With the lane's ``core_clk`` pin planned at about 250 ps from the top's root,
the lane's registers sit at about 440 ps at SS, 10 ps ahead of the plan's
window of 450 to 500 ps, so the top's budget table should take the routed
figure. Every insertion is far under the specification's 595 ps and every
skew under its 80 ps. Sign-off's figure ``clock_skew_ns`` reads 83 ps, which
is ``scan_clk``'s in the shift mode, where it clocks all three trees and their
mean insertions differ by up to 70 ps at SS.

Timing and routing by stage
---------------------------

Setup is given at SS and hold over SS and FF in both modes. The placed figures
are taken with ideal clocks. The next two rows use wires estimated from the
placement and from the global routes, and the last two use wires extracted
from the routed lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cell area (um2), utilization
   * - Placed (``4_placed``)
     - -43.3
     - -100.9
     - +18.3
     - 5,400, 56%
   * - Clock tree and repair (``5_cts``)
     - 0 (worst +18.1)
     - 0
     - +20.0
     - 5,866, 61%
   * - Global route and repair (``6_global_route``)
     - 0 (worst +4.3)
     - 0
     - +20.0
     - 5,909, 62%
   * - Routed, extracted (``final``)
     - 0 (worst +6.0)
     - 0
     - +14.8
     - 5,909, 62%
   * - Sign-off, extracted anew
     - 0 (worst +7.1)
     - 0
     - +9.1
     - 5,846 of cells alone, 61.5%

Global routing left no overflow. Its first routes were short by 127 tracks on
110 gcell edges, which its own rounds removed, and the busiest layers ended at
34% (M5) and 33% (M3) of their tracks::

    Total          1183773        309074           26.11%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (21.7, 155.0) (23.9, 157.3) um: 83% of what detailed routing can fill; 0.0% of the die is above 100%.
    route: overflow 0 (0 horizontal, 0 vertical)

Fill (33,785 cells, decaps first) goes in ahead of detailed routing, whose
decap cells hold M1 shapes that a wire laid first could break spacing with.
The router ended with no violation, on 176,234 um of wire and 322,820 vias::

    route: 0 violations left by the router

The die is 50.22 x 196.56 um, as the floorplan sizes it from the scan
netlist. SLVT cells are 983 of the 34,218 placed cells (2.9%), against the
specification's 25%.

What limits timing
------------------

The worst setup paths of the routed lane are its scan ports in the functional
mode. ``scan_in[0]`` arrives 550 ps into the cycle by its budget and must also
meet hold against an input that may change at the mean clock arrival, so
hold repair put four buffers (140 ps at SS) between it and the first flop of
chain 0, which leaves 6.0 ps::

    207.2  207.2   clock network delay (propagated)
    550.0  757.2 v input external delay
     38.2  796.6 v input1513/Y (BUFx2_ASAP7_75t_R)
     45.7  842.3 v hold2416/Y (BUFx4_ASAP7_75t_R)
    ...
                        6.0   slack (MET)

The end lockup latches to ``scan_out`` follow at +20.9 to +30.9 ps. The worst
register-to-register path has +46.0 ps (the receive FIFO's read select into
the parser's header bytes).

Hold repair is the largest cost of the run. A hold margin of 20 ps at both
corners and in both modes put in 5,901 hold buffers (5,390 after the tree and
511 at global route), most of them on the scan chains' flop-to-flop links, and
took the lane from 56% to 62% of its core. The margin was raised from 15 ps
after a run on the 32-entry lane, still without port buffers, left 1.8 ps of
hold at sign-off where the flow's own timing had shown 8.8 ps. Sign-off still
reads hold about 6 ps worse than the flow on the port paths (9.1 against
14.8 ps here). It times each corner in a session of its own, where the port
budgets start from that corner's own mean arrival. A smaller margin on the
chain links, which no port budget reaches, is the next thing to try.

Changes made on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - A buffer at every port (``buffer_ports``, and ``insert_buffer`` for
       ``scan_mode``), with the port's net kept from later repair
     - ``port_buffers`` failed: 38 ports met logic directly
     - passes
   * - Scan enable tree ending in one buffer and kept from repair
     - repair rebuffered ``scan_en`` and joined three scan flops to the port
       net; kept as built, the port drove 16 buffers at 470 ps of slew
     - one buffer at the port, no slew over the limit
   * - ``scan_mode`` buffer of BUFx4 in place of BUFx2
     - four gates at 353 ps of slew against 320 at SS
     - passes
   * - Hold margin
     - 15 ps, on the 32-entry lane: 1.8 ps of hold at sign-off
     - 20 ps: 5,901 hold buffers, 9.1 ps of hold at sign-off

Sign-off
--------

The layout subset was run on the final lane as::

    signoff run signoff/due_lane.toml --only slack,electrical,clocks,placement,routing --out build/signoff/due_lane.layout -j 8

It fails at once on every check, because the lane's ``designs/due_lane.json``
does not exist yet::

    ERROR slack        0 of 1 items passed, 0 s
            error run: design: there is no file designs/due_lane.json

The same subset was then run on the same lane with a stand-in description in
``build/lane_route`` (the configuration with its ``design`` pointed there,
``--out build/lane_route/signoff``), and passed::

    PASS  placement    4 of 4 items passed, 19 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 195 s
    PASS  slack        30 of 30 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 604 s
    figures: die_area_um2=9871.2 core_area_um2=9605.9 cell_area_um2=5845.9 wire_length_um=1.7623e+05 period_ns=0.8138 setup_slack_ns=0.007109 hold_slack_ns=0.009059

Checks of the flow
------------------

Each new check of the flow was seen to fail once on a bad input. The final
stage failed on the lane before port buffers (122 port connections into
logic) and on the lane with the BUFx2 on ``scan_mode`` (four pins over their
slew limit). The route stage's count failed on a route stopped after one
pass (1,483 violations). The congestion check failed on a report with
overflow and on one without its table. The GDS check failed when the LEF
files came from the technology file's own paths, which count from the DEF's
folder and lost five vias, ``VIA12`` among them, with only a warning.

Not done
--------

The decks (``drc``, ``lvs``), ``antenna``, ``grid``, ``power``, ``ir``,
``sdc``, ``constrained`` and the rest of sign-off were not run, and the
routed netlist was not compared with the RTL. The lane's
``designs/due_lane.json`` is still missing, so the sign-off command above
fails until it exists. The GDS pins are written on the kit's pin datatype
(251) and copied to the drawn one (0); datatypes 16 and 20 belong to other
kits' maps and are not used by this kit's. The three SPEF files hold the same
parasitics, since the kit's extraction rules have a single process corner.
The floorplan check (``tests/layout/check_floorplan.tcl``) is written for a
placed lane and counts fill as cells, so on the final DEF it misses only its
utilization target (100% with fill) and passes the rest.
