Top hold cells
==============

The routed top of release 1.0 holds 11,818 hold cells among its 42,894
placed instances (27.6%, against the aim of 5%). This record finds where they
come from and changes the top's layout scripts to need fewer. A sign-off run
of the changed top failed on hold by 0.8 ps at four SRAM pins, so the change
was set back and the release's layout stands.

Where the cells come from
-------------------------

The release's databases were read at each stage (copies of the top's
``cts.odb``, ``global_route.odb`` and final database of the release run).
``runs/scripts/top_hold_census.tcl`` walks every tree of hold cells from the
net that feeds it to the pins it ends on, takes the hold cells out, routes
again and times every end under 25 ps in both modes at SS and FF, with the
worst path through each pin that a tree ended on.
``runs/scripts/top_hold_classes.py`` sorts the ends and cells by class::

    THREADS=2 CENSUS_DB=build/diag/cts.odb CENSUS_OUT=build/census/release_cts \
      $PNR runs/scripts/top_hold_census.tcl
    python3 runs/scripts/top_hold_classes.py build/census/release_cts

where ``$PNR`` is the layout tool's command of ``tools/tools.mk`` at two
threads, and ``PLATFORM_DIR``, ``TOP_SDC``, ``LANE_LIB`` and ``LANE_LEF`` are
set as ``flow/top/top.mk`` sets them.

The tree stage put in 9,881 hold cells (232 within its setup repair, 3,179
on port paths, 6,420 on the rest), the global route stage 727 more and the
ECO stage 1,210. The global route and ECO stages each found fewer than ten
ends under their margin.

Without its hold cells the tree-stage database has these ends under 10 ps
at FF, with the hold cells that each class took:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 0 ps
     - Ends from 0 to 10 ps
     - Hold cells
     - Cells on ends that held by 15 ps or more
   * - receive, transmit and host ports
     - 659
     - 3
     - 3,231
     - 652
   * - lane pins (descriptor writes into the bank SRAMs, verdicts, capture
       words)
     - 456
     - 168
     - 3,015
     - 627
   * - functional, across regions (top to capture, top to bank, cfg to top)
     - 484
     - 120
     - 1,625
     - 141
   * - scan link within a region
     - 105
     - 443
     - 1,031
     - 72
   * - SRAM pins
     - 213
     - 108
     - 809
     - 147
   * - functional within a region
     - 1
     - 7
     - 169
     - 111

The answers to the open questions of the record Hold cells:

- Modes. Apart from the ports, the ``shift`` mode has exactly the ends of
  ``func`` at FF, because ``scan_clk`` takes the same tree from the root
  multiplexer down. No register path needs a cell for ``shift`` alone.
- Corners. FF binds. Of the cells on register, lane and SRAM paths, 142
  lead to an end whose worst scene is at SS, most of them paths from the
  ``cfg_clk`` registers, clocked about 85 ps before the top's own at SS, into
  the top region. Of the port cells, 1,286 lead to an end whose worst scene
  is ``func`` at SS, 1,060 at FF and 885 in ``shift``.
- Scan links across regions. None holds by less than 25 ps: the lockup
  latch opens half a cycle late. The 548 short links all lie within a
  region, between leaves of one regional gate whose arrivals at FF differ by
  up to 48 ps on the global route's estimate.
- Shared nets. 423 of the 9,881 cells lead to more than one pin; a pin had
  1.1 to 3.2 hold cells on its way on average, by class.
- Margins and repeated repair. The repair's default also pads ends that
  already meet the margin. 1,750 cells stand on ends that held by 15 ps or
  more before repair. 616 stand on the lanes' transmit data outputs
  (``tx_axis_tdata`` and ``tx_axis_tkeep``), whose paths held by 250 ps or
  more. Each later stage pads again: the global
  route stage put 719 cells on 6 ends under the margin, the ECO stage 1,210
  on 8.
- Estimates. The tree stage and the global route stage repair on the global
  route's estimate, which reads the clock trees later and wider than the
  extracted routed wires. From the global route to the final database the
  mean arrival at FF falls by 23 ps in the capture region, 15 ps in the bank
  region and 10 ps in the top region, and the capture region's spread at FF
  falls from 48.7 to 23.4 ps. Paths from the top's registers into the
  capture and bank regions therefore need more cells on the estimate than on
  the routed wires.

The tree stage's repair was tried again on that database without its hold
cells, written by the census with ``CENSUS_WRITE``, at the flow's margins of
15 and 10 ps::

    THREADS=2 TRIAL_DB=build/census/release_cts_without_hold.odb TRIAL_OPTIONS=default \
      $PNR runs/scripts/top_hold_trial.tcl

with ``TRIAL_OPTIONS=flow`` for the option of ``tools/hold.tcl``, and
``TRIAL_BEFORE`` naming the scripts run ahead of the repair
(``flow/top/scan_order.tcl``; ``runs/scripts/top_hold_unpad.tcl`` with
``TRIAL_UNPAD`` naming the bank region's last delay buffer and its SRAM
branch's, about 13 ps at SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Port paths
     - Other paths
     - All
     - Worst hold at FF
     - FF ends from 10 to 15 ps
   * - the repair's default
     - 2,655
     - 6,923
     - 9,578
     - 10.0 ps
     - 559
   * - padding only the ends that miss the margin
     - 1,496
     - 2,530
     - 4,026
     - 10.0 ps
     - 1,034
   * - and the chains ordered by arrival
     - 1,495
     - 2,073
     - 3,568
     -
     -
   * - and one delay buffer off the bank region
     - 1,489
     - 1,676
     - 3,165
     -
     -

Changes
-------

The changes below are those of commit ``7f894c2`` and its parents.
``tools/hold.tcl`` and ``flow/top/scan_order.tcl``, and the probe's
``TRIAL_OPTIONS=flow``, exist only at those commits, since the flow was set
back after the sign-off run below.

- Every hold repair of the top (tree stage, global route, ECO stage) pads
  only the ends that miss their margin, by the option of ``tools/hold.tcl``.
  The margins stay at 15 ps for ports and 10 ps for the rest. The lane keeps
  the default.
- ``flow/top/scan_order.tcl`` stitches each clock segment of chains 4 and 5
  again once the tree is balanced, before any repair: leaves of the tree in
  bands of 10 ps of FF arrival from the latest to the earliest, each leaf and
  flop the nearest to the one before, and the segment ending on its earliest
  flop that is no synchronizer stage, with its lockup latch clocked and
  placed beside that flop. Each chain keeps its flops, segments and lockup
  latches.
- The bank region is padded to 499 ps at SS on the global route's estimate
  instead of 514 ps, and its SRAM branch follows with its 15 ps lead. The
  capture region keeps 514 ps, because the crossbar's select paths from the
  top's registers into it had 10.5 ps of setup slack at release.

Results
-------

Each layout was built from the release run's ``repair.odb`` (commit
``c24695c``, built with eight threads) through the tree and global route
stages with four threads, from a checkout of each commit::

    make TOP_THREADS=4 TOP_BUILD=build/base -o build/base/repair.odb build/base/global_route.odb

and likewise into ``build/exp_COMMIT``. The baseline at ``fde0a71`` wrote a
global route DEF equal to the release run's, so the release's routed figures
stand for the baseline's later stages. The two last experiments were routed
on to the final database (``make ... build/exp_COMMIT/final/due_top.odb``).
Hold cells are the instances that the layout tool names ``hold*``; placed
instances leave out fill, decap, taps and macros. Setup is the worst at SS,
hold the worst at FF, both over both modes; TNS was 0 in every run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Baseline ``fde0a71``
     - Repair option ``ca85d25``
     - and chains by arrival ``110fb48``
     - and bank aim ``7f894c2``
   * - tree stage, hold cells of placed instances
     - 9,881 of 40,814 (24.2%)
     - 4,385 of 35,320 (12.4%)
     - 3,853 of 34,837 (11.1%)
     - 3,299 of 34,274 (9.6%)
   * - global route, hold cells of placed instances
     - 10,608 of 41,681 (25.5%)
     - 4,631 of 35,712 (13.0%)
     - 4,000 of 35,116 (11.4%)
     - 3,601 of 34,710 (10.4%)
   * - global route, setup / hold
     - +12.2 / +9.8 ps
     - +12.0 / +10.0 ps
     - +15.3 / +10.0 ps
     - +15.6 / +6.2 ps
   * - global route, overflow and utilization
     - 0, 45.2%
     - 0, 44.2%
     - 0, 44.2%
     - 0, 44.0%
   * - ECO stage, hold cells added
     - 1,210 (release)
     -
     - 40
     - 47
   * - final, hold cells of placed instances
     - 11,818 of 42,894 (27.6%, release)
     -
     - 4,040 of 35,156 (11.5%)
     - 3,648 of 34,757 (10.5%)
   * - final, setup / hold (flow, extracted)
     - +10.5 / +11.8 ps (release)
     -
     - +17.0 / +10.0 ps
     - +11.6 / +10.1 ps

Each global route needed its second, full pass, as the baseline's did,
after the incremental pass left one or two edges over. Routing left no
violation. The chains' links came to 26,282 um against 28,827 um as
stitched by place, with 50 links over 50 um against 73, the longest 227 um.

On the final database of ``7f894c2`` (with ``DATABASE`` and ``PARASITICS``
set to it), ``make check-clocks LEVEL=top``, ``check-clock-slew``,
``check-utilization``, ``check-channels``, ``check-gating`` and
``check-slvt`` pass. The bank region moved from 459.7 to 509.5 ps at SS and
269.8 to 302.7 ps at FF in the release to 442.1 to 491.7 ps and 260.4 to
293.3 ps, inside its window of 450 to 500 ps and 270 to 300 ps with the 20
ps allowed::

    check: PASS clocks (top): core_clk 506.7 ps insertion, 70.9 ps skew; cfg_clk 399.6 ps insertion, 19.6 ps skew; rx_clk 207.4 ps insertion, 3.6 ps skew; tx_clk 314.6 ps insertion, 9.5 ps skew, worst over the corners; 0 misses
    check: PASS clock_slew (top): registers' clock pins at most 43.1 ps (limit 60 ps), every tree pin at most 171.9 ps; 0 scenes with a pin over its limit

The scan shift check on its netlist (``SCAN_NETLISTS`` set to it and the
routed lane, ``bash checks/scan_shift.sh top``) shifts every chain through
its full length, chains 4 and 5 ending on ``u_lane_port7.response_data[6]``
and ``u_capture.centre_data[97]``::

    scan: PASS top: 6 chains shifting 18136 18144 18144 18144 4162 4162 cycles, 80892 of 80892 flops on chains, 0 sequential cells off them

Flat timing (``make check-flat-timing-top`` with ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF`` set to it) passes, but its hold in ``shift`` at SS fell
from +5.8 ps in the release to +0.4 ps, at ``u_time_base.sync_moves[28]``
from the port ``frame_sync``::

    flat: PASS top SS func: setup WNS 11.6 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
    flat: PASS top SS shift: setup WNS 1673.9 ps TNS 0.0 ps, hold WNS 0.4 ps TNS 0.0 ps
    flat: PASS top FF func: setup WNS 149.7 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
    flat: PASS top FF shift: setup WNS 1762.7 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps

The flow reads that path at +44.9 ps: its shift constraints count the port
delay from the mean ``scan_clk`` arrival at the top's registers (460.3 ps),
while the flat check's mean takes in the lanes' flops too (415.8 ps). The
repair's default had padded those paths although they met their margin, so
they read +27 ps or more flat in the release.

Sign-off run
------------

The layout of ``7f894c2`` was judged by the sign-off command at the top,
merged with the main line as commit ``69118aa``, in a checkout whose build
folder was a copy of the release bars' run's. The lane's stages were checked
by their inputs' checksums: the global route stage ran again because
``flow/hold.tcl`` changed, and gave the same database, so the lane's views
and its sign-off report of the release stood. The top's stages up to
``repair.odb`` were taken from that run (``make -o``), and the tree stage and
all after it ran on eight threads::

    make signoff SIGNOFF_LEVELS=top THREADS=8 SIGNOFF_JOBS=12 -o build/top/synth/due_top.v \
      -o build/top/floorplan.odb -o build/top/scan.odb -o build/top/pdn.odb \
      -o build/top/place.odb -o build/top/repair.odb

The eight-thread build gave the four-thread one's figures: 47 cells added
in the ECO stage and 3,648 hold cells of 34,757 placed instances. The sign-off
command took 52 minutes at the top, and failed on hold alone::

    FAIL  slack        34 of 36 items passed, 503 s
            fail hold/func/FF: -0.00084 ns (at least 0), u_capture.centre_data[449]$_DFF_P_/QN to u_capture.u_capture_sram7.u_macro/wd_in[1]; 4 of 20279 endpoints miss, by 0.002322 ns in all
            fail hold/shift/FF: -0.00084 ns (at least 0), u_capture.centre_data[449]$_DFF_P_/QN to u_capture.u_capture_sram7.u_macro/wd_in[1]; 4 of 20279 endpoints miss, by 0.002322 ns in all
    SIGNOFF FAIL due_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``69118aa``
   * - setup slack, worst
     - +22.5 ps
     - +21.2 ps
   * - hold slack, worst (FF, both modes)
     - +11.8 ps
     - -0.8 ps, four capture SRAM write-data pins
   * - placed instances, cell area of the top
     - 42,894, 6,427.7 um2
     - 34,757, 5,890.4 um2
   * - utilization with the macros
     - 72.6%
     - 72.2%
   * - power, workload at TT (estimate)
     - 123.0 mW
     - 122.9 mW
   * - static IR drop, VSS (estimate)
     - 1.11%
     - 1.11%
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The same ``make signoff`` then ran the project's own checks on this
layout, and each passed with its bad-input case failing as it must: clocks
(``core_clk`` 506.7 ps insertion, 70.9 ps skew, 0 misses), clock slew,
utilization, channels, gating, SLVT (3.0%), IR (sums 1.204% and 1.523%),
scan shift (80,892 of 80,892 flops), four-state, and flat timing with the
figures given above (+0.4 ps of hold in ``shift`` at SS, +8.0 ps at FF).
Flat timing reads the SRAM pins with the flow's delay calculation, so it
does not see the sign-off miss below.

The four ends are write-data pins of ``u_capture_sram4``, ``sram6`` and
``sram7``, whose clock comes through the capture region's SRAM branch. The
same path, timed by the flow's own session on the final database and its
extracted wires at FF (``report_checks -path_delay min`` to
``u_capture.u_capture_sram7.u_macro/wd_in[1]``), holds by +13.4 ps. The
14.2 ps between the two readings lies on the SRAM clock: the flow has it at
the pin at 310.5 ps, sign-off at 323.4 ps. Most of it is one stage, the
branch buffer ``clock_sram_capture_u_capture_u_capture_sram4_u_macro_u_capture_u_capture_sram7_u_macro``
(BUFx16f), which drives a long wire along the SRAMs: 80.1 ps in the flow's
delay calculation and 91.4 ps in sign-off's. The release's default padding
had left these pins 15 ps or more over their margin, which covered the gap.
Two fixes follow from it, and neither was run: split that branch so that no
stage drives a long resistive wire, and repair the SRAM pins at a margin
that covers what sign-off reads on their branches (about 15 ps more than the
flow there), as the ports already get.

The layout change was therefore not kept: commit ``69118aa`` and its parents
stay in the history, and the flow was set back to the release's scripts in
the commits after it. ``runs/signoff.csv`` keeps the release's figures.

What remains and what was not run
---------------------------------

The top still holds 10.5% of its placed instances as hold cells, over the
aim of 5%. On the global route database of ``110fb48`` the census sorted its
4,000 cells as 1,772 on port paths (the receive data bits above all), 1,015
on lane pins (mostly the lanes' descriptor writes into the bank SRAMs, whose
views ask 50 ps of hold), 639 on functional paths across regions, 404 on
SRAM pins, 120 on scan links and 50 on other paths. The receive ports need
a change of their hold budget or of the lane's receive tree. A trial that
took the tree builder's buffer off each receive port and resized the one
behind each test multiplexer saved only 164 port cells, and is not in the
flow.

- The sign-off run above failed on hold at four SRAM pins, so the change
  is not the released layout, and the flow is the release's again.
- The layouts of ``ca85d25`` were not routed.
- The setup repair at the tree stage still pads hold with the repair's
  default (201 to 229 cells), because the option is given to the hold
  repairs only.
- Flat hold in ``shift`` at SS is +0.4 ps, on the ``frame_sync`` paths
  above, with no margin left.
- Hold at the global route of ``7f894c2`` read +6.2 ps after the full second
  pass of the router, under the 10 ps margin; the ECO stage brought it back
  to +10.1 ps on the extracted wires.
- The crossbar's select paths keep the least setup slack, +11.6 ps, and the
  bank region's earliest register stands 12 ps inside the lower tolerance at
  SS and 10 ps at FF.
