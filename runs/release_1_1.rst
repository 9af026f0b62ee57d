Release 1.1
===========

Release 1.1 is the layout of commit ``0b8d103``, on the RTL and floorplan of
release 1.0, with the hold repair of ``runs/hold_repair.rst`` and the routed
timing of ``runs/flow_signoff_hold.rst``. Its recording run, ``make signoff
THREADS=8 SIGNOFF_JOBS=13`` at ``0b8d103`` in a checkout whose build folder
started empty, ran from 14:52 to 17:11 UTC (2 hours 19 minutes) with exit
status 0. It built both levels from synthesis to GDS and their views,
judged the lane, then the top, recorded their figures in
``runs/signoff.csv``, and then ran the project's own checks and their
bad-input cases::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS due_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run with the release bars (``make signoff RELEASE=1``) has not been made
yet, so release 1.1 is not yet released.

Before and after
----------------

Release 1.0's figures are those of its run with the release bars at
``fde0a71``; its hold cells are counted by ``make count-hold-cells`` on
that run's final netlists. Release 1.1's are those of the recording run
above. Timing is sign-off's, the worst over both modes.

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

Every project check passed, and each bad-input case failed as it must:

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

Not checked
-----------

- The run with the release bars, which compares a second whole run with
  this record.
- The hand-off views were rebuilt by this run, and ``make check-views``
  was not run on them (``runs/views.rst`` keeps release 1.0's reading).
- CI was not timed on this commit.
- ``runs/top_routed.png`` was drawn from this run's final DEF afterwards.
- Every figure that touches an SRAM rests on the fakeram views, which have
  typical timing only, and is an estimate.
