Release 1.2 ECO
===============

Release 1.2 adds ``LANE_COUNTER_CLEAR`` at ``0x0034`` and moves ``ID`` to
``0x44554502`` (document Interface, section Register map). The change is
made as a functional ECO on release 1.1's routed top, as the specification's
section Release 1.2 change derives it. Release 1.1's RTL, testbench and
build scripts are unchanged, so make rebuilds its database first; the ECO's
RTL and testbench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy of the sources under
``build/eco/src``; its stages are the scripts in ``flow/eco``, and its
sign-off configuration is ``signoff/due_top_eco.toml``. The lane is not
changed.

The runs below were made at commits ``cc7e980`` to ``3c79a4c`` in the build
folder of release 1.1's release run, on eight layout threads. Make rebuilt
release 1.1's top from synthesis on the fresh checkout's file dates, and
the start check (``eco/start.sha256``) found its DEF and netlist equal to
release 1.1's (``3344f382...`` and ``e50a36b6...``). No whole ``make
signoff`` run has been made on the ECO yet, from an empty build folder or
otherwise, so release 1.2 is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Result
   * - ``eco-synth``
     - synthesis of the patched RTL, with release 1.1's script
     - 23,053 cells, 8,332 registers (release 1.1: 23,088 and 8,324)
   * - cones (``flow/eco/cones.py``)
     - every register of the start compared with the patched netlist by
       name, next state and clock gate enable, on 512 random values at
       every register output and input port
     - 11 registers changed, 8 added, none removed; 127 gates to copy, 66
       leaves; 37 gates of the old cones read by nothing else
   * - edit (``flow/eco/edit.tcl``, SS alone)
     - the new registers as scan flops, the cones copied under ``eco_``
       names and joined to their leaves by register name, the old cones
       swept, the clock buffers without a load removed, the new cells
       placed with the start's cells locked, the new nets buffered,
       routed and filled
     - 147 cells added, 50 removed (37 swept, 13 clock buffers); the new
       clock gate clocked from the root leaf of
       ``u_registers.response_valid``, 7.8 um away, and the 8 new flops
       stitched ahead of that flop on the same branch, with no lockup
       latch; 250 nets routed again, no router violations
   * - repair at SS, then at FF, each alone (``flow/eco/repair.tcl``)
     - setup and hold repair on the extracted wires, with only the ECO's
       cells and their nets free
     - SS: 7 buffers and 1 resize for slew, no setup or hold miss, 13 nets
       routed; FF: 1 hold cell, 2 nets routed
   * - final (``flow/eco/final.tcl``, SS and FF in sessions of their own)
     - the final views, the routed timing and the pin limits
     - SS setup +11.4 ps, hold +24.8 ps; FF hold +10.0 ps; no pin over its
       limits
   * - GDS, abstracts, picture
     - as release 1.1's, on the ECO's database (``runs/eco_routed.png``)
     - written

Every timing and repair session of the ECO loads one corner, since a
session with SS and FF reads the fast arcs of seven RVT cells from other
tables (``runs/flow_signoff_hold.rst``).

Cones and cells
---------------

The changed registers are the eight verdict units' ``clear`` (an OR in
front), the register file's read data bits 0 and 1 (the new ``ID``) and its
error flag (``0x0034`` is mapped). The added ones are
``u_registers.lane_counter_clear[7:0]``, behind the new local clock gate
``eco_clockgate$_51``. The copied cones have 58 gates for each read data
bit, 26 for the error flag, 2 for each clear register, 13 for each pulse
bit and 15 for the gate's enable, 127 once shared gates are counted once.
The sweep removed exactly the 37 gates that the cone step predicted, among
them three repair buffers of the old read path.

The frozen check of sign-off compares the ECO's DEF with release 1.1's
(``signoff run signoff/due_top_eco.toml --only frozen,goals``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - ``cells_added``
     - 155
     - at most 168
   * - ``cells_removed``
     - 50
     - at most 50
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 551
     - at most 772
   * - ports, pins, pin order, outline
     - 0 changes each
     - kept
   * - placement
     - 50 changes, each listed under ``except``
     - kept
   * - clock tree
     - 9 changes (the 8 flops and their gate), each listed under ``except``
     - kept

The 155 added cells are the 136 of the cones, the new flops and their gate,
18 buffers on the new nets and 1 hold cell. The router wired 551 nets
anew, against 265 that the stages routed again, because detailed routing
also moves neighbouring wires.

Before and after
----------------

Release 1.1's figures are those of its release run. The ECO's come from the
development runs named in each row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
     - ECO's run
   * - setup WNS, SS
     - +16.2 ps
     - +12.3 ps
     - sign-off, ``slack``
   * - hold WNS, SS and FF
     - +11.7 ps and +9.6 ps
     - see below
     - sign-off, ``slack``
   * - hold cells, top (``make count-hold-cells``)
     - 3,093 of 34,102 (9.1%)
     - 3,094 of 34,207 (9.0%)
     - ``make eco-count-hold-cells``
   * - placed instances, both levels
     - 269,238
     - 269,343
     - the same count
   * - flat timing, SS setup and FF hold
     - +15.3 ps and +6.6 ps
     - +11.4 ps and +6.6 ps
     - ``make eco-check-flat-timing-top``
   * - ``core_clk`` insertion and skew, top
     - 509.5 ps and 73.0 ps
     - 514.7 ps and 74.4 ps
     - ``make eco-check-layout-top``
   * - gated ``core_clk`` flops
     - 99.3% (70,098 of 70,594)
     - 99.3% (70,106 of 70,602)
     - ``make eco-check-layout-top``

The worst setup path of both is the same, from ``u_schedule_reader``'s
``active_half`` to ``u_bridge.lane_pending[5]``. It lost 3.9 ps because the
copied cones load the bridge's address and write registers, whose nets the
ECO may buffer but did not need to.

Project checks
--------------

On the ECO's layout every layout check passes: clock budget table and
region skew, clock slew (49.5 ps at most against 60 ps), utilization
(61.3%), channels (7.992 um), gating (99.3%) and SLVT (3.0%). Scan shift
passes through all six top chains with the added flops: 80,900 of 80,900
flops, top chains 4 and 5 of 4,162 and 4,170 cycles
(``checks/scan_flops_top_eco.rst``). The four-state check passes all three
runs on the patched copy. Flat timing with the lanes passes at SS and FF in
both modes. The IR sum waits for the ECO's sign-off drop report.

What failed on the way
----------------------

- The first sign-off run of the ECO (commit ``cc7e980``) failed
  ``parasitics``, ``power`` and ``ir``: the new registers were named with
  bare brackets, while the database keeps a bit's brackets escaped, so the
  timer could not join their nets' parasitics to them. The edit now escapes
  them, and ``parasitics`` passes.
- The testbench's new run could not be a thirteenth: the sign-off bench
  takes twelve runs at most, and an extra bench does not count at a
  release. The lane clear test now runs ahead of the host test in the
  ``host`` run, whose watchdog counts from the host test's start. Run
  after the host test instead, the lane clear test's boundary search missed
  on lanes 1 and 2, because the host test leaves the bench's cycle map in
  another phase.
- The four-state check's own bench probed ``0x0034`` as unmapped and failed
  on the patched copy; the testbench patch moves that probe to ``0x0038``.

What is not done
----------------

- No whole ``make signoff`` from an empty build folder has been run on the
  ECO, neither the recording run nor the release run.
