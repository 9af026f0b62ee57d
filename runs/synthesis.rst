First synthesis of the lane and the top
=======================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make lane-synth`` and ``make top-synth``, at the functional constraints'
813.8 ps, from the RTL of commit 662ae83 together with the match unit's
sources as they stood before their first commit. The lane was built whole at
its default ``MATCH_ENTRIES`` of 32, and again at 16 and 24 to show how it
scales. The top was built with the eight lanes as black boxes, so its figures
hold its own cells and the 20 SRAMs only.

Every register of the RTL is kept under its name, every flop is one with a
scan twin, and the top's own registers take clock gates (405 inferred, 11 in
the RTL). Cells are counted as synthesis writes them, with ties and port
buffers; taps, scan flops and repair come later.

.. list-table::
   :header-rows: 1

   * - Level
     - ``MATCH_ENTRIES``
     - Cells
     - Flops
     - Area (um2)
     - SLVT
     - Estimated slack (ps)
   * - ``due_lane``
     - 16
     - 34,742
     - 8,824
     - 5,046.0
     - 2.7%
     - -100
   * - ``due_lane``
     - 24
     - 39,465
     - 10,049
     - 5,750.1
     - 2.2%
     - -102
   * - ``due_lane``
     - 32
     - 44,598
     - 11,274
     - 6,493.8
     - 2.7%
     - -84
   * - ``due_top``
     -
     - 24,213 and 20 SRAMs
     - 8,267
     - 4,084.9 and 11,007.5 of SRAM
     - 3.6%
     - -2

Sizing the lane
---------------

The lane grows by about 616 cells and 153 flops for each match entry. At the
smallest allowed size, 16 entries, it still has 34,742 cells, a third over
the 26,000 of the plan, so 16 is the size nearest the plan. Most of the rest
lies outside the match table: at 16 entries the flops are 3,114 in the
matcher, 2,698 in the receive path (1,218 in the receive FIFO, 1,211 in the
parser), 1,341 in the transmit FIFO, 891 in the issue queue and 671 in the
registers. With scan flops and the 1.15 allowance for the tree and repair,
the lane core at 62% comes to about 7,158 um2 x 1.15 / 0.62 = 13,300 um2 at
32 entries (57.8 x 230.0 um, as the floorplan drew it), against the plan's
8,200 um2.

The top's own logic is also larger than planned: 24,213 cells against about
15,000.

Timing at synthesis
-------------------

Synthesis estimates the lane 84 to 102 ps short of 813.8 ps at every size.
The latest paths run from ``time_now`` into the window limits of the match
entries (``u_match.u_entries.close_limit``), through two sums, and from the
hit vector of a match group into the offset register ``u_match.s3_offset``
through a chain of full adders. These are paths of the RTL, not of the
constraints: each sum needs a pipeline register or a narrower compare. The
top meets its clocks within 2 ps, at a verdict counter.

Not checked here
----------------

Equivalence of these netlists with the RTL was proved only for the lane at
32 entries (``EQUIVALENT``, with ``scan_en`` held at 0 and the scan outputs
taken off). The top's netlist was not proved.

Size set to 16 entries
----------------------

``MATCH_ENTRIES`` is now 16, the allowed size nearest the plan. The lane was
synthesized again at 16 entries with the match, issue and receive units as
committed at 4c9ae75 (``tools/synth.tcl`` at the functional constraints):

.. list-table::
   :header-rows: 1

   * - ``MATCH_ENTRIES``
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 32, before (first synthesis)
     - 44,598
     - 11,274
     - 6,493.8
     - -84
   * - 16, after
     - 35,410
     - 9,004
     - 5,148.3
     - -36
   * - 16, with local clock gates
     - 26,143
     - 9,004
     - 4,486.6
     - -53

Without local clock gates the lane stays 36% over the plan's 26,000
instances at the smallest allowed size. Synthesis now gates the lane's
holding registers as it does the top's (577 gates), which takes the hold
multiplexers out of the match table and the FIFOs and brings the lane to
26,143 cells, the planned size. The estimated slack of -53 ps is on the issue
queue's 32-bit issue-tick sum (``u_issue.held_issue_tick``), a path of the
RTL. Without the gates, the excess lies outside the match table, in the receive
FIFO and parser, the transmit FIFO, the issue queue and the registers, which
the function needs at their specified sizes. The function was neither padded
nor cut to reach the plan.
