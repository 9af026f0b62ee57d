Hold repair at its cause
========================

Release 1.0 held 1,661 hold cells among the lane's 30,015 placed instances
(5.5%) and 12,454 among the top's 42,894 (29.0%), counted by
``make count-hold-cells`` on its final netlists: the cells that hold repair
put in (named ``hold`` and a number) and the port buffers that it resized
into the kit's delay cells. The hold study (``runs/top_hold_study.rst``)
found the causes. This record changes the repair at both levels and
measures what is left.

Changes
-------

- Every hold repair of both levels pads only the ends that miss its margin
  (the option of ``tools/hold.tcl``). The margins stand in the
  specification's section Hold margins.
- The routed timing of both levels reads the wires as sign-off extracts
  them (record Flow against sign-off hold), so that the top's ECO stage
  repairs what sign-off will read.
- The top's global route stage repairs setup only. The routes' estimate read
  the regions' trees 11 to 26 ps later at FF than the routed wires (capture
  region 312.5 against 286.5 ps, bank 295.8 against 283.2 ps, top 280.9
  against 270.0 ps, mean arrivals), so its hold repair padded ends that held
  once routed.
- The top's chains are stitched again by the tree's arrivals once the tree
  is balanced, and the bank region is aimed 15 ps earlier than the capture
  region, as in the study.
- Each leg of a top SRAM clock branch longer than 60 um gets evenly spaced
  repeaters (12 in all), so that no stage drives a long resistive wire.

Trials
------

Each top trial was built from the release run's ``repair.odb`` through the
final stage, with the lane of the new flow, by ``make`` with ``TOP_BUILD``
set to a folder of its own (``-o`` for the stages before the tree). Hold
cells are counted by ``make count-hold-cells`` on the final netlist, hold
is the flow's worst at FF on the routed wires as sign-off extracts them.

.. list-table::
   :header-rows: 1

   * - Top trial
     - Threads
     - Hold cells of placed instances
     - ECO stage hold cells
     - Hold (ps)
   * - missed-only repair at every stage, extraction as sign-off's
     - 8
     - 4,212 of 35,262 (11.9%)
     - 109
     - +10.0
   * - and global route margins of 5 ps
     - 4
     - 3,564 of 34,615 (10.3%)
     - 123
     - +10.1
   * - and no hold repair at the global route
     - 4
     - 3,480 of 34,530 (10.1%)
     - 122
     - +10.0
   * - ports at 10 ps at the tree, global route margins of 5 ps
     - 4
     - global route left one edge over
     -
     -
   * - ports at 10 ps at the tree, no hold repair at the global route
     - 4
     - global route left one edge over
     -
     -
   * - SRAM leg repeaters, global route margins as the tree's
     - 3
     - 3,484 of 34,498 (10.1%)
     - 100
     - +10.0
   * - SRAM leg repeaters and no hold repair at the global route
     - 8
     - 3,364 of 34,380 (9.8%)
     - 134
     - +10.1

Both trials with the ports at 10 ps at the tree failed at the global route
with one M4 edge over its adjusted capacity beside the capture SRAMs'
pins, where hold cells crowd, so the ports keep 15 ps there. The last
trial is the flow.

Its layout was judged by ``signoff run signoff/due_top.toml --only
slack,electrical`` and the lane's by the same on ``due_lane``: both passed,
the top at +14.8 ps setup and +9.7 ps hold, the lane at +13.6 and +6.7 ps.
``make check-layout LEVEL=top`` passed every check but IR, which reads a
sign-off run's drop report, and ``make check-flat-timing-top`` passed at
+6.6 ps hold. The flow read hold at +10.1 ps, against sign-off's +9.7 ps.

First recording run
-------------------

A whole ``make signoff THREADS=8 SIGNOFF_JOBS=13`` at commit ``b953cc8``
(the flow of the last trial) from an empty build folder, 12:03 to 14:15 UTC,
built both levels from synthesis and gave ``SIGNOFF PASS`` at both::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS due_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top came to 3,075 hold cells of 34,003 placed instances (9.0%), the lane
to 981 of 29,392 (3.3%), with setup +5.6 ps and hold +9.6 ps at the top and
+13.6 and +6.7 ps at the lane. Two project checks failed. The clock check
found the top region's earliest register 5 ps early::

    check:   MISS  region root                SS    971 sinks  425.0 to  461.1 ps, budget 450 to 500 ps within 20 ps

and the hold-cell count read the top's synthesis netlist, because the top's
flow names that ``TOP_NETLIST`` too. Its figures were not kept in
``runs/signoff.csv``.

The top region had been padded to 477.3 ps at SS on the global route's
estimate (target 484 ps) and came to 441.8 ps routed, 35 ps earlier; in the
trial above it had come 18 ps earlier. Its tap is padded in steps of about
18 ps, so the region is now aimed 10 ps later, which gives it one buffer
more (495.2 ps on the estimate). Builds from the recording run's repair
stage at eight threads with the region aimed 20 ps later (six buffers), 10
ps later (five buffers), 10 ps later with M4's whole capacity given back in
boxes at the descriptor SRAMs' pin edges, and 10 ps later with 8% of M4 kept
back instead of 10% on every pass each left one M4 edge one to three tracks
over the kept-back capacity after the second full global route, over the
descriptor SRAM of lane 5 near its pin edge, with free tracks left. The
global route stage now routes every net once more with M4's reserve given
up when an edge is still over. From the same repair stage that pass ended
with no overflow, the router left no violation, and the top came to 3,093
hold cells of 34,102 (9.1%), hold +10.0 ps in the flow, the top region
440.3 to 476.0 ps at SS and ``make check-clocks`` passing.

The lane
--------

The lane's global route stage is its only hold repair. With the
missed-only option it put in 424 cells on port paths and 535 on the rest,
981 of 29,392 placed instances (3.3%, was 1,604 named cells of 30,015). Its
routed hold is +6.7 ps at FF in sign-off, and its utilization 61.3%
(``make check-utilization``).

What remains at the top
-----------------------

``runs/scripts/top_hold_census.tcl`` and ``top_hold_classes.py`` (as in the
study) sorted the last trial's 3,286 named hold cells by the class of the
worst end that each leads to, on its final database with the hold cells
taken out and the routes' estimate:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Cause
   * - ports
     - 1,826
     - 1,680 behind the receive inputs' buffers, on 593 lane pins
       (``rx_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``), about three a
       bit. The MAC's inputs have a minimum delay of 0 after ``rx_clk`` at
       the block's pin, and the lane's FIFO registers sit 66 ps down its
       ``rx_clk`` tree at FF and 111 ps at SS. Most of these cells are sized
       for SS (1,505 lead to an end whose worst scene is ``func`` at SS).
   * - lane pins
     - 695
     - 591 on the lanes' descriptor writes (``desc_data``) into the bank's
       descriptor SRAMs, whose views ask 50 ps of hold at every corner, and
       64 on ``verdict_arrival``.
   * - functional, across regions
     - 385
     - paths between the top, capture and bank regions, routed at 270.0,
       286.5 and 283.2 ps at FF. The capture region stays later than the top
       region because the crossbar's select paths from the top's registers
       into it hold the least setup slack.
   * - SRAM pins
     - 215
     - the SRAMs' 50 ps hold at every corner, against their branch 15 ps
       ahead of their registers.
   * - scan links within a region
     - 140
     - leaves of one regional gate whose arrivals differ.
   * - functional, within a region
     - 25
     -

Of these cells 132 lead to ends that held by 25 ps or more without them on
the routes' estimate, which reads later trees than the routed wires.

The receive clock tree
----------------------

The receive ports' cells stay only if no shorter ``rx_clk`` tree to the
FIFO's registers can be built, so a shorter one was built in the lane from
the release's placed lane (``runs/scripts/rx_tree_probe.tcl``,
``rx_tree_options.tcl``, ``rx_hold_view.py``, ``lane_hold_classes.tcl`` and
``rx_top_hold_trial.tcl``, at four threads). The 1,160 ``rx_clk`` registers,
1,133 of them the FIFO's storage, sit 17 to 59 um above the receive pins on
a tree of three levels.

.. list-table::
   :header-rows: 1

   * - Figure, routed lane
     - Flow's tree
     - ``rx_clk`` tree built again on SLVT buffers
   * - ``rx_clk`` insertion at the 1,024 data registers, FF, mean
     - 66.3 ps
     - 57.7 ps
   * - hold required at ``rx_axis_tdata`` in the FF view, mean
     - 17.0 ps
     - 8.6 ps
   * - hold cells in the lane
     - 1,604
     - 1,735
   * - top's receive-port hold cells, repair on the release's tree stage
     - 1,295
     - 1,289

Each level of a tree costs 15 to 18 ps at FF even on SLVT cells, so about
60 ps is the floor for 1,160 sinks. A larger root buffer gave 64.8 ps,
building ``rx_clk`` first took 10 ps off it but slowed the ``core_clk``
tree's slew to 56.0 ps, and a band of storage registers along the south
edge left 10,000 global-route edges over their tracks. The shorter tree
saved the top 6 cells and cost each lane 131: in the ``shift`` mode
``scan_clk`` drives both the ``rx_clk`` and the ``core_clk`` trees, so the
paths from the FIFO's storage into the parser's registers (about 130 ps down
the core tree) hold across a wider gap. The flow keeps its tree, and the
receive-port cells stand.

Not done
--------

- The top keeps 9.8% hold cells in this trial, with no margin to the aim
  of 10%. The census above is taken on the routes' estimate, not on the
  routed wires.
- The storage-to-parser paths of each lane hold in ``shift`` across the
  gap between the ``rx_clk`` and ``core_clk`` trees, with ``scan_en`` at 1,
  where the flops take their scan input. They carry about 345 hold cells a
  lane in release 1.0. They are not spare: a capture pulse of scan test
  (``scan_mode`` at 1, ``scan_en`` at 0) comes from ``scan_clk`` through
  the same test multiplexers onto both trees, and the flops then take these
  data inputs. The block's modes are ``func`` and ``shift`` only, and the
  shift mode's hold checks at the data pins, under the same clocks, are
  what times that capture. An exception on them in ``shift`` would leave
  the capture pulse's hold untimed, so none was made. This follows from the
  constraints and the clock multiplexers; no capture mode was timed on its
  own.
- The lane's own classes were counted on release 1.0 only
  (``lane_hold_classes.tcl``).
