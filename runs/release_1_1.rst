Release 1.1
===========

Release 1.1 is commit ``b50199f``: the layout of commit ``0b8d103``, on the
RTL and floorplan of release 1.0, with the hold repair of
``runs/hold_repair.rst`` and the routed timing of
``runs/flow_signoff_hold.rst``, and the figures of its recording run in
``runs/signoff.csv``. The commits from ``0b8d103`` to ``b50199f`` change
documents, the routed picture and that record only.

Two whole runs were made, each in a checkout whose build folder started
empty, on eight layout threads (``THREADS=8 SIGNOFF_JOBS=13``):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time (UTC)
     - Result
   * - recording run, ``make signoff``
     - ``0b8d103``
     - 14:52 to 17:11, 2 h 19 min
     - exit status 0; figures written to ``runs/signoff.csv``
   * - release run, ``make signoff RELEASE=1``
     - ``b50199f``
     - 17:47 to 20:13, 2 h 26 min
     - exit status 0; every figure within the record's bounds

Each built both levels from synthesis to GDS and their views, judged the
lane, then the top, and then ran the project's own checks and their
bad-input cases. The recording run::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS due_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run, with the release bars, which leave nothing open and
compare every figure with the record (``record``: 19 of 19 items at each
level)::

    SIGNOFF PASS due_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS due_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run rebuilt the very layout of the recording run. Of the 25
hand-off views, the DEF, netlist, LEF, Liberty and SDC files of both levels
have the same checksums; the SPEF files differ in their ``*DATE`` line
alone; and the two GDS files are equal record for record but for the dates
of the library and of each cell (``runs/scripts/gds_same_but_dates.py``:
242 and 312 date records). Its sign-off figures, the project checks' lines
below and the hold-cell counts are the recording run's, to the digit; only
the seconds that some checks print for themselves differ.

Before and after
----------------

Release 1.0's figures are those of its run with the release bars at
``fde0a71``; its hold cells are counted by ``make count-hold-cells`` on
that run's final netlists. Release 1.1's are those of its recording run,
which its release run gave again. Timing is sign-off's, the worst over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - lane: hold cells of placed instances
     - 1,661 of 30,015 (5.5%)
     - 981 of 29,392 (3.3%)
   * - lane: cell area of placed instances
     - 5,512.6 um2
     - 5,476.0 um2
   * - lane: setup at SS and FF
     - +13.7 and +73.5 ps
     - +13.6 and +74.0 ps
   * - lane: hold at SS and FF
     - +27.6 and +7.7 ps
     - +26.8 and +6.7 ps
   * - lane: power at TT on the workload (estimate)
     - 7.56 mW
     - 7.54 mW
   * - lane: static IR drop
     - 0.41%
     - 0.41%
   * - top: hold cells of placed instances
     - 12,454 of 42,894 (29.0%)
     - 3,093 of 34,102 (9.1%)
   * - top: cell area of its own placed instances
     - 6,427.7 um2
     - 5,828.6 um2
   * - top: setup at SS and FF
     - +22.5 and +194.5 ps
     - +16.2 and +185.2 ps
   * - top: hold at SS and FF
     - +27.8 and +11.8 ps
     - +11.7 and +9.6 ps
   * - power at TT on the workload, block (estimate)
     - 123.0 mW
     - 122.8 mW
   * - static IR drop at the top, VDD and VSS, and the sums
     - 0.87% and 1.11%; 1.20% and 1.52%
     - 0.87% and 1.11%; 1.19% and 1.52%
   * - placed instances, top and eight lanes, against the plan's 223,000
     - 283,014 (27% over)
     - 269,238 (21% over)

Project checks
--------------

In both runs every project check passed, and each bad-input case failed as
it must:

::

    check: PASS clocks (top): core_clk 498.7 ps insertion, 58.4 ps skew; cfg_clk 394.8 ps insertion, 7.6 ps skew; rx_clk 206.2 ps insertion, 3.8 ps skew; tx_clk 314.5 ps insertion, 9.7 ps skew, worst over the corners; 0 misses
    check: PASS clock_slew (top): registers' clock pins at most 43.2 ps (limit 60 ps), every tree pin at most 167.8 ps; 0 scenes with a pin over its limit
    check: PASS utilization (top): 8 partitions at 61.3%, target 62% within 2 points
    check: PASS channels (top): 7 channels, the widest 7.992 um, at most 10 um
    check: measured gating (lane): 6072 of 7793 core_clk flops (77.9%) behind the lane's own gates, for the top's share
    check: PASS gating (top): gated share 99.3% (70098 of 70594 core_clk flops), at least 90%
    check: PASS slvt (top): SLVT share 3.0% (8150 of 269258 logic instances), at most 25%
    check: PASS ir (top): due_top VDD 0.86986%; due_top VSS 1.114%; VDD sum 1.194%; VSS sum 1.522%, every drop within its share and the total
    hold cells: lane 981 of 29392 placed instances (3.3%), of which 981 named by the repair and 0 other delay cells
    hold cells: top 3093 of 34102 placed instances (9.1%), of which 3021 named by the repair and 72 other delay cells
    scan: PASS top: 6 chains shifting 18136 18144 18144 18144 4162 4162 cycles, 80892 of 80892 flops on chains, 0 sequential cells off them
    fourstate: PASS: 3 runs, no control output of due_top unknown after reset
    flat: PASS top FF func: setup WNS 150.4 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    flat timing: PASS top: setup and hold met at SS FF in func shift

The lane's own layout checks, scan shift and flat timing passed too
(utilization 61.3%, SLVT 2.5%, clock-pin slew 44.6 ps). The top region's
registers came to 440.3 to 476.0 ps at SS, inside the clock budget's window.
The lane's gating line is a measurement for the top's share, not a check.

The top's worst setup path, +16.2 ps, runs from
``u_schedule_reader.active_half`` to ``u_bridge.lane_pending[5]``. Mutants
were caught as in 1.0: lane 27 of 30 and 19 of 20, top 26 of 30 and 18 of
20. Coverage: lines 100% at both levels, branches 99.8% at the lane and
99.9% at the top.

Hand-off views
--------------

``make check-views`` read the views that the release run built, on three
threads in 5 minutes 10 seconds (``runs/views.rst``)::

    check-views: PASS, every view in build/views was read

Its first reading failed in the six parasitics steps: OpenROAD's
extraction, which release 1.1 hands off, writes no net for an input port
that nothing reads (three ``sched_data`` bits of the lane, eight host
address and strobe bits of the top), and the step, which looked up each
unannotated name's net, stopped on a port. The step now takes a port's net
by its name and still fails where such a net has loads; its bad-input case
drops one read port's net from the lane's SS SPEF and fails on it.

CI
--

CI on commit ``b50199f`` passed every step in 1,071 s (``runs/ci.rst``).

Not checked, and found after the runs
-------------------------------------

- Every figure that touches an SRAM rests on the fakeram views, which have
  typical timing only, and is an estimate.
- Thirteen of the top's clock leaf buffers (``BUFx4f``) drive nothing,
  from the tree stage on (``build/top/cts.v``); release 1.0's top has none.
  The tree builder gave each of them one scan lockup latch as its only
  load. The re-ordering of the top's chains by arrival
  (``flow/top/scan_order.tcl``), new in 1.1, runs after the tree, moves
  each of those 13 latches to the clock of its segment's new last flop, and
  removes no clock buffer that this leaves without a load. This was traced
  after the runs with ``runs/scripts/lockup_trace.tcl`` in a scratch copy
  of the tree stage, run from the release run's ``repair.odb`` on eight
  threads, which gave the same ``scan:`` lines as the release run. Before
  the re-ordering each of the 13 latches sat alone on a leaf net
  (``scan_lockup_4_9`` on ``clknet_leaf_0__11474_``, for one); after it,
  on leaf nets of 3 to 25 pins. The 13 buffers are counted among the
  placed instances and switch with the clock.
- ``runs/top_routed.png`` was drawn from the recording run's final DEF.
