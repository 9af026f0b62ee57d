Release 1.2 ECO
===============

The ECO, its patches and its scripts run at commit ``e7aa473``. From
release 1.3 its RTL change is in the sources, and the repaired design is
laid out from them (``runs/release_1_3.rst``), so make and CI no longer
build it.

Release 1.2 adds ``LANE_COUNTER_CLEAR`` at ``0x0034`` and moves ``ID`` to
``0x44554502`` (document Interface, section Register map). The change is
made as a functional ECO on release 1.1's routed top, as the section
Derivation of the targets below derives it. Release 1.1's RTL, testbench and
build scripts are unchanged, so make rebuilds its database first; the ECO's
RTL and testbench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy of the sources under
``build/eco/src``; its stages are the scripts in ``flow/eco``, and its
sign-off configuration is ``signoff/due_top_eco.toml``. The lane is not
changed.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=13`` ran at commit ``35135c6`` in a
checkout whose build folder started empty, from 02:19 UTC. It built the
lane and release 1.1's top from synthesis, the ECO on that top and the
views, judged the lane and then the ECO's top, recorded their figures in
``runs/signoff.csv`` (17 rows for ``due_top_eco``; the lane's rows came out
unchanged), and then ran the project's own checks::

    SIGNOFF PASS due_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS due_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` had nothing to judge because that checkout had no locked files
beside it; the release run must be made where they are. The ECO's final
DEF from the empty build has the same checksum as the development build's
(``3a478fbf...``), so every figure below holds for it. The run ended at
04:39 UTC (2 h 20 min) with exit status 0: every project check passed on
the lane and on the ECO's layout (the layout checks of both levels, the IR
sum, hold cells 981 and 3,094, scan shift of 9,071 and 80,900 flops,
four-state, flat timing at both levels, top +11.4 ps setup and +6.6 ps
hold), and every bad-input case failed as it must, the patched copy's
included. The release run, with the release bars and this record, is still
to be made, so release 1.2 is not yet signed off.

No file that builds release 1.1's database has changed since release 1.1
(``git diff b50199f`` shows no change under ``rtl``, ``tb``,
``constraints``, ``tools``, ``flow/top``, ``flow/lane``, in ``flow``'s
level scripts or in ``design.json``). The Makefile gained the ECO's
include, the unit tests on the patched copy, and the switch of its sign-off
and hand-off targets to the ECO's top; two checks gained a setting that
names the ECO's configuration.

The runs below were made at commits ``cc7e980`` to ``7a474a9`` in the build
folder of release 1.1's release run, on eight layout threads.
``eco/start.sha256`` holds the checksums of the routed top's DEF and
netlist as that release run wrote them (``3344f382...`` and
``e50a36b6...``), and the cone step stops unless its start has them. Make
then rebuilt release 1.1's top from synthesis, since the fresh checkout's
files are newer than the build, and the rebuilt DEF and netlist had the
same checksums, so the ECO starts from release 1.1's layout. No whole ``make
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

Sign-off
--------

A whole sign-off run of the ECO's configuration, made on the development
build (``signoff run`` with 10 jobs at commit ``90c37ce``, 23:58 to 01:16
UTC, the DEF, GDS, netlist and copy then in ``build/eco2``, which is now
``build/eco``), passed every check but one::

    SIGNOFF FAIL due_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``record`` fails because ``runs/signoff.csv`` has no row for
``due_top_eco`` yet; the recording run writes them. Among the checks that
passed: ``frozen`` and ``goals`` (the table above), ``equiv`` (the ECO's
netlist against the synthesized patched RTL), ``rtl``, ``bench`` on the
patched RTL and ``gatesim`` on the ECO's netlist, ``coverage``,
``mutants``, ``crossings``, ``slack`` in both modes at SS, TT and FF,
``drc`` on 267 of the die's 1,334 windows, ``lvs``, ``power``, ``ir`` and
``levels``. ``mutants`` left the draw's six survivors of release 1.1 (9,
14, 19, 24, 95 and 96), which ``runs/mutants.rst`` answers.

The testbench patch then gained the check that catches mutant 96, and the
function checks were run again on the same layout (``signoff run ... --only
bench,gatesim,coverage,mutants`` with 13 jobs at commit ``7a474a9``):
``bench``, ``gatesim``, ``coverage`` and ``mutants`` pass, with 26 of 30
mutants of the draw over all modules caught and 19 of 20 of the control
draw (release 1.1: 26 and 18). The survivors are 9, 14, 19, 24 and 95, of
which ``make prove-mutants`` proves 9, 24 and 95 equivalent; 14 and 19 stay
listed in ``runs/mutants.rst``. A rerun of ``make prove-lane-state-reset``
passed in 102 s and ``make prove-capture-linger-case`` failed on its wrong
variant, as it must.

Hand-off views
--------------

``make views`` built the 25 views from the lane and the ECO's top, and
``make check-views`` passed in every step on them at commit ``5d79c29``:
the manifest, the sources (the 12 files that the ECO's sign-off and the top
read are the views), both GDS files, the timing and parasitics of both
levels at SS, TT and FF, and the host port groups on the top's abstract
(worst setup +174.1 ps at SS, on ``s_axil_arready``).

Before and after
----------------

Release 1.1's figures are those of its release run. The ECO's are those of
the sign-off run above and of the project's checks on the same layout at
commit ``7a474a9``; ``runs/scripts/eco_compare.py`` prints the timing,
power and drop rows from the two runs' reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - setup WNS, func, SS / TT / FF
     - +16.2 / +137.7 / +195.6 ps
     - +12.3 / +137.9 / +195.8 ps
   * - hold WNS, func, SS / TT / FF
     - +11.7 / +14.2 / +9.6 ps
     - +24.8 / +15.7 / +9.6 ps
   * - hold cells, top (``make count-hold-cells``)
     - 3,093 of 34,102 (9.1%)
     - 3,094 of 34,207 (9.0%)
   * - placed instances, both levels
     - 269,238
     - 269,343
   * - power, workload at TT (estimate: SRAM power)
     - 122.8 mW
     - 122.8 mW
   * - IR drop, top, VDD and VSS; sum with the lane
     - 0.870% and 1.114%; 1.19% and 1.52%
     - 0.870% and 1.114%; 1.194% and 1.522%
   * - flat timing, SS setup and FF hold
     - +15.3 ps and +6.6 ps
     - +11.4 ps and +6.6 ps
   * - ``core_clk`` insertion and skew, top
     - 498.7 ps and 58.4 ps
     - 514.7 ps and 74.4 ps
   * - register clock-pin slew, top
     - 43.2 ps
     - 49.5 ps, at the new flops
   * - gated ``core_clk`` flops
     - 99.3% (70,098 of 70,594)
     - 99.3% (70,106 of 70,602)

The worst setup path of both is the same, from ``u_schedule_reader``'s
``active_half`` to ``u_bridge.lane_pending[5]``. It lost 3.9 ps because the
copied cones load the bridge's address and write registers, whose nets the
ECO may buffer but did not need to. The worst SS hold path of release 1.1,
from ``u_bridge.access_address[2]``, gained from the same load. The new
clock gate hangs from a root leaf and adds its delay to the eight new
flops: the root region's sinks now reach 514.7 ps, within its budget of 450
to 500 ps and the table's 20 ps, and the block-wide skew 74.4 ps against its
100 ps. That the new flops are the latest sinks was not traced; their clock
pins have the worst register clock-pin slew.

Project checks
--------------

On the ECO's layout every layout check passes (``make eco-check-layout-top``
at commit ``7a474a9``): the clock budget table and region skew, clock slew,
utilization (61.3%), channels (7.992 um), gating (99.3%), SLVT (3.0%) and
the IR sum. Scan shift passes through all six top chains with the added
flops: 80,900 of 80,900 flops, top chains 4 and 5 of 4,162 and 4,170
cycles (``checks/scan_flops_top_eco.rst``). The four-state check passes all
three runs on the patched copy, and flat timing with the lanes passes at SS
and FF in both modes. The lane's checks and the bad-input cases are release
1.1's and were not run again here.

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

- The ECO's make chain ran again from synthesis on every call, because the
  patched RTL's checksum list was written into the wrong folder and never
  existed. The rerun gave the same stage and frozen figures, and the list
  is now written.

What is not done
----------------

- The release run, ``make signoff RELEASE=1`` from an empty build folder
  with the recording run's rows committed, has not been made, so release
  1.2 is not signed off with the release bars.
- The lane's own checks and the release 1.1 bad-input cases were not run
  again on this build; the record and release runs run them all.
- CI with the ECO's steps passed on a clean clone of commit ``b2d31c7`` in
  1,102 s (``runs/ci.rst``); the CI service has not run it yet.

Derivation of the targets
-------------------------

This section stood in the specification at commit ``e7aa473``, where the
ECO was the way to release 1.2, and is kept here as it stood.

Release 1.2 adds ``LANE_COUNTER_CLEAR``, which clears the verdict counters
and last-verdict records of the lanes whose bits are set (document
Interface, section Register map), and moves ``ID`` to ``0x44554502``. It is
made as a functional ECO on release 1.1's routed top. The RTL and testbench
of the freeze stay as they are, the change is a patch that make applies to a
copy of them, and the lane is not changed.

The patch adds an eight-bit pulse register to the register file. A write to
``0x0034`` loads it with the write data, and it returns to 0 in the next
cycle. Its enable is the write or a pulse still set, so synthesis puts it
behind a local clock gate of its own on the root branch, beside the register
file's other registers. Each verdict unit's clear register then takes
``COUNTER_CLEAR`` or its lane's bit of the pulse, through the same two
register stages as before, so a lane clear lands in the same cycle after the
write as a clear of every lane. The read data's bits 0 and 1 (the new
``ID``) and the error flag (``0x0034`` is now mapped) are the other changed
registers.

The cells and flops that the change needs follow from the patch, counted on
the synthesized netlists of the patched and of the frozen RTL with the
cone step of the ECO (``flow/eco/cones.py``). The step compares the next
state and the clock gate enable of every one of the 8,324 registers of the
frozen top, with random values on every register output and input port,
and copies the cones of the registers that differ.

.. list-table::
   :header-rows: 1

   * - Item
     - From the patch
     - Cells
   * - flops added
     - the pulse register, one bit a lane, each on a scan chain
     - 8
   * - clock gates added
     - the pulse register's local gate
     - 1
   * - registers with a new next state
     - eight verdict clear registers, read data bits 0 and 1, error flag
     - 11 (no cell)
   * - gates copied
     - the cones of the 19 registers and of the gate's enable, as synthesis
       built them: 58 for each read data bit, 26 for the error flag, 2 for
       each clear register, 13 for each pulse bit and 15 for the enable, 127
       once shared gates
       are counted once
     - 127
   * - buffers and hold cells
     - the eight pulse nets run from the register file in the centre to the
       verdict units over the lanes, up to about 200 um; at most three
       buffers each, and one hold cell for each new flop
     - at most 32
   * - gates removed
     - the gates of the 11 registers' old cones that nothing else reads
     - 37
   * - clock buffers removed
     - the 13 leaf buffers of release 1.1 that drive nothing
     - 13

The ECO's targets follow: at most 168 cells added (136 and 32), exactly 50
removed, none of the start's cells moved, and at most 772 nets routed again.
The nets are two for each added cell and one for each removed cell (386),
and as many again for neighbouring nets that the router wires anew to clear
spacing, which the count cannot foresee. The targets stand as goals in the
ECO's sign-off configuration.
