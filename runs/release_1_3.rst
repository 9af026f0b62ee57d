Release 1.3
===========

Release 1.3 is commit ``f16d05e``: release 1.2's RTL (release 1.1's with
``LANE_COUNTER_CLEAR``) with four repairs, laid out once from synthesis at
both levels, and the figures of its recording run in ``runs/signoff.csv``. Release
1.2's ECO and its patches stay in ``flow/eco`` and ``eco/`` and run at commit
``e7aa473`` (``runs/eco_1_2.rst``); make and CI no longer build them.

The repairs
-----------

Each repair has a test that fails on release 1.2 (commit ``9107963``, whose
sources are release 1.1's with the ECO's patches applied) and passes on the
repaired RTL. The block testbench's lines are from its runs on both.

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Repair
     - Test
   * - One lane holding four sections stopped the shared schedule reader
       for every lane: after a burst of twelve sections on one lane, or
       while one lane's MAC held ``tready`` low, the other lanes' messages
       started up to 812 ticks after their issue ticks
     - the reader sent one section at a time and waited in ``SEND`` until
       that section's lane took it
     - the reader keeps one walk of the list for each lane, each moving on
       at every section's send tick; a section goes to its lane only while
       the lane has room, so a full lane holds up only its own walk
     - ``schedule`` run: lane 0 with five sections a symbol, 700 ticks
       apart under a lead of 500, a burst of twelve on lane 4 and lane 4's
       MAC stopped, every other lane's message within 40 ticks; unit test
       ``tb_schedule_reader``, a lane without room
   * - After a ``frame_sync`` that moved the origin, a section sent again
       for the new origin waited behind an older held one and was skipped
     - the lane judged only the head of its queue, which holds sections in
       the order they came
     - the reader sends each active lane a marker after a move, on which
       the lane drops the sections that it holds and counts them in
       ``SKIPPED``; a lane takes a marker whatever its ready says
     - ``time`` run, frame sync with held sections on two lanes; unit
       test ``tb_issue``, marker phase
   * - A forward load of ``TICK`` by 2^23 or more left live entries
       matching and unretired, and a header within the sweep's round after
       any jump still hit its stale entry
     - the entries held 24-bit symbol ticks and closed by a sweep that
       expected the tick count to step by one; the window check used 24-bit
       offsets
     - 32-bit symbol ticks, close limit and sweep; a jump of the count
       clears every entry's near flag; the window check judges a hit past
       the entry's end ``UNMATCHED``
     - ``time`` run, a ``TICK`` load past live entries with one lane
       draining; unit tests ``jump_ahead``, ``jump_far``, ``jump_back``,
       ``jump_edge`` and ``tb_lane``'s jump phases
   * - The C-plane sequence ID counted a lane's messages, not each eAxC's
     - one ``sequence_number`` for the lane
     - eight places of an eAxC and its next ID; a ninth eAxC takes the
       place of the one followed longest
     - ``corners`` run, three and then nine eAxCs on a lane, and every
       message of every run compared byte for byte; unit test
       ``tb_cplane``

The block testbench's lines on release 1.2, one from each new check::

    tx5 ... section 751 ... starts at tick 55188, ... issue tick 54382
    tx3 ... section 601 ... starts at tick 39511, more than 40 ticks after its issue tick 39467
    SKIPPED of lane 2 after the frame sync is 0, expected 1
    STATUS of lane 2 after a forward load of TICK reads 00000201, expected 00000001
    lane 3 stays in state 2, expected 0
    seen ... 35 e0 08 80 ... against expected ... 35 e0 00 80 ...

The first run of the new testbench on the repaired RTL failed in
``corners``: a lane that held four sections at a move took its marker only
once it had room, so it issued its oldest section at the old tick and
dropped three (``ISSUED lane 0 is 11, expected 10``, ``SKIPPED lane 0 is 3,
expected 4``). The lane and its port now take a marker whatever the lane's
ready says, since a marker takes no place in the queue; all 12 runs then
passed in 18.4 s.

To keep the 12 runs under their 40 s, the ``schedule`` run's second half
now runs one pass of the new half after the swap, where it ran two; the
swap and both halves are still checked.

Layout
------

The floorplan, the scripts and the constraints are release 1.1's, with
these changes, each made after a development run on the repaired RTL
failed a check:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - top global route: two gcell edges one track over (M2 at lane 2's
       ``rx_clk`` pin, M5 at lane 0's)
     - each receive clock's 7 um root net ran with double spacing through
       the rows of hold cells in the south margin
     - the wide rule is taken off clock nets under 20 um that end on a
       lane's pin (15 nets); taking it off every short clock net, 765 of
       them, routed too but put the regions 10 to 30 ps later
   * - top final: ``u_lane0/scan_en`` 4 ps over its slew limit
     - the pin carries the lane's own ``scan_en`` root, behind a leaf
       buffer sized for flops
     - the leaves that drive a lane's pin are ``BUFx8``
   * - lane ``crossings``: chain 0 ended a segment on the receive FIFO's
       read-pointer synchronizer
     - the synchronizer patterns of the scan stitching stood as bare Tcl
       list elements, which lost their backslashes and matched no name
     - the patterns stand in braces and take the database's escaped
       brackets too, at both levels
   * - lane ``structure``: ``sched_data[63]`` listed as unread
     - the lane reads it now, as the marker bit
     - the listing goes
   * - ``make check-clocks`` at the top: capture region to 526 ps and top
       region to 520 ps at SS
     - the regions' aims on the global route, 30 and 10 ps past the
       register target, came out later on the routed wires of the larger
       top
     - aims of 20 and 0 ps: 454 to 501 and 459 to 507 ps in the recording
       run
   * - ``make check-clocks``: lane gates at up to 155 ps at FF against
       132 ps within 20 ps
     - the single-width trunk through the busier strip; a larger root
       buffer changed nothing, and larger pair buffers made the gates
       10 ps later
     - the trunk to the lane gates at double width and spacing: 225 to
       232 ps at SS and 145 to 150 ps at FF in the recording run
   * - top ``coverage``: an exclusion that matched nothing
     - the reader's exclusions named the single walk's state codes
     - they go, and the lane port's exclusion gives the reason that holds

Recording run
-------------

``make signoff SIGNOFF_JOBS=13`` at commit ``9594a5a`` ran on the
development build of that commit, whose every stage had been built from
its scripts and RTL, from 14:16 to 15:45 UTC with exit status 0. It wrote
the figures of both levels into ``runs/signoff.csv``::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS due_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every project check passed, with every bad-input case failing as it
must::

    check: PASS clocks (top): core_clk 507.1 ps insertion, 63.6 ps skew; cfg_clk 403.3 ps insertion, 11.0 ps skew; rx_clk 220.9 ps insertion, 12.2 ps skew; tx_clk 296.0 ps insertion, 7.7 ps skew, worst over the corners; 0 misses
    check: PASS ir (top): due_top VDD 0.75486%; due_top VSS 1.1279%; VDD sum 1.139%; VSS sum 1.513%, every drop within its share and the total
    hold cells: lane 1089 of 30728 placed instances (3.5%), of which 1080 named by the repair and 9 other delay cells
    hold cells: top 3105 of 37389 placed instances (8.3%), of which 3074 named by the repair and 31 other delay cells
    scan: PASS top: 6 chains shifting 19064 19064 19064 19064 4702 4703 cycles, 85661 of 85661 flops on chains, 0 sequential cells off them
    flat timing: PASS top: setup and hold met at SS FF in func shift
    fourstate: PASS: 3 runs, no control output of due_top unknown after reset

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=13 RELEASE=1`` at commit ``f16d05e``,
in a checkout whose build folder started empty, ran from 15:46 to 17:16 UTC
(1 h 30 min) and ended with exit status 0. It built both levels from
synthesis to GDS and their views, judged them by the release bars, which
leave nothing open and compare every figure with the record (``record``:
19 of 19 items at each level), and ran every project check with its
bad-input case::

    SIGNOFF PASS due_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS due_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It built the recording run's layout: the final DEF and netlist of each level
have the same checksums (``d55d2bf0edd4`` and ``cb2f569f8ca9`` for the lane,
``d1f644eea366`` and ``34d293765b6f`` for the top, the first 12 digits of
each SHA-256), and the generated files that it rewrites (scan tables and
the top's power sources) came out equal to the committed ones.

Before and after
----------------

Release 1.1's figures are those of its release run at ``b50199f``;
release 1.3's those of its recording run. Timing is sign-off's, the worst
over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - lane cells after synthesis, registers
     - 26,240
     - 27,584, 9,532
   * - lane outline
     - 48.60 x 191.16 um
     - 49.68 x 197.64 um (9,819 um2)
   * - die
     - 454.464 x 282.960 um (128,595 um2)
     - 464.400 x 289.440 um (134,420 um2)
   * - placed instances, lane and top
     - 29,392 and 34,102
     - 30,728 and 37,389
   * - setup and hold, lane
     - +13.6 and +6.7 ps
     - +10.8 and +7.0 ps
   * - setup and hold, top
     - +16.2 and +9.6 ps
     - +8.6 and +10.0 ps
   * - flat timing, setup and hold
     - +15.3 and +6.6 ps
     - +8.5 and +3.6 ps
   * - hold cells, lane and top
     - 981 (3.3%) and 3,093 (9.1%)
     - 1,089 (3.5%) and 3,105 (8.3%)
   * - power on the workload at TT
     - 122.8 mW
     - 126.1 mW
   * - IR drop sums, VDD and VSS
     - 1.19% and 1.52%
     - 1.14% and 1.51%
   * - mutants caught, lane and top (all, control)
     - 27 and 19, 26 and 18
     - 26 and 19, 26 and 18

The top's worst setup is on the schedule reader's lead sum
(``lead_advance``), whose walks read the advance of the section's own lane
through an eight-way choice.

Not checked
-----------

- The recording run used the development build of its commit; the
  release run, from an empty build folder, rebuilt the same layout.
- The block testbench does not reach the window check's arm for a hit on
  an entry whose end has passed before the sweep closes it; the match unit
  tests do.
