Mutant survivors
================

The release run's mutants check (default seed, RTL of commit ``bf1b35a``,
testbench of commit ``c24695c``) left seven survivors at the lane and six at
the top. This record gives, for each of them, what it changes at the ports
and registers, and the test that now catches it or the reason that none
can. The RTL is unchanged. The testbench gained four checks, the registers
unit test a longer count, and the project four proofs.

A fault in the entries' sweep
-----------------------------

A one-line fault in the match entries passed every test of CI at commit
``1ca624e``::

    rtl/lane/due_lane_entries.sv, the sweep's valid flag
      design: sweep_valid <= ~(alloc_take && alloc_index == sweep_pick);
      fault:  sweep_valid <= ~(alloc_take || alloc_index == sweep_pick);

The design drops the sweep's check of an entry only in the cycle in which
that entry is allocated, since the check would judge the new entry by the
old one's symbol tick. The fault drops it in two other cases:

- in every cycle with an allocation, for the entry that the sweep reads;
- in every cycle in which the sweep reads the lowest free entry. With the
  table full no entry is free and that index reads 0, so entry 0 is not
  checked at all while the table stays full.

An entry that the sweep does not find within 2^7 ticks of its end is not
marked near and closes only at a later check. With the table full, entry 0
closes only after another entry retires and frees a place. Matching is
unchanged, since each entry compares its end with the header's arrival in
the key compare. What changes at the ports is the tick of the entry's
retirement: its ``MISSING`` verdict in the counters and the ``LAST``
registers, and its receive record.

The block testbench's ``verdicts`` run fills lane 1's table, but every
section of that burst is answered, and no run read the time of a
retirement with the table full. The match unit test ``table_full`` checks
verdicts and records, not the cycle of a retirement.

Tests added, each run on the design and on a copy with the fault (for the
block testbench, a build with the faulty ``due_lane_entries.sv`` in place
of the design's, all twelve runs):

.. list-table::
   :header-rows: 1

   * - Test
     - Design
     - Fault
   * - ``verdicts`` run, new phase on lane 5: the lane's table of 16
       entries is full 461 ticks before its first section's end, when a
       17th section finds it full, and stays full until 1,040 ticks after
       that end; no
       section is answered. 148 ticks after the end the lane's ``LAST``
       registers must show that section's ``MISSING`` verdict, its entry
       and a commit within ``RETIRE_DELAY_MAX`` (48 ticks) of its end, and
       ``VERDICTS`` must count one ``MISSING``.
     - passes; the verdict commits 7 ticks after the end; the other eleven
       runs pass
     - fails: ``LAST_VERDICT`` not valid and no ``MISSING`` counted; the
       other eleven runs pass
   * - Unit test ``retire_full`` (``tests/unit/lane_match``): the table
       fills 428, 396 and 364 ticks before its first entry's end at 16, 32
       and 48 entries, the other entries end at least 500 ticks after it,
       and no header comes; the first entry's ``MISSING``
       verdict and record must come within 12 cycles of its end.
     - passes at 16, 32 and 48 entries and in the four-state simulator;
       the record comes 6 ticks after the end
     - fails at 16, 32 and 48 entries
   * - Unit test ``retire_rhythm``: an allocation every
       ``MATCH_ENTRIES`` + 1 cycles, one turn of the sweep with its check of
       the new entry, so that every allocation meets the sweep at the same
       entry; 3 x ``MATCH_ENTRIES`` sections, each living
       ``MATCH_ENTRIES`` - 3 turns, so that every index is used in turn.
       Each must retire within 12 cycles of its end.
     - passes at 16, 32 and 48 entries and in the four-state simulator
     - fails at 16, 32 and 48 entries (at 16 and 48, section 2, in entry 2)

``tests/unit/lane_match/mutants.sh`` now also puts in the fault
(``sweep_skip_any_alloc``) and each of its halves: the check dropped for
the lowest free entry alone (``sweep_skip_lowest_free``, killed by
``retire_full``) and in every allocation cycle alone
(``sweep_skip_alloc``, killed by ``retire_rhythm``). 0 of 22 survive.

Weaknesses, found by running the halves through the block testbench and
by reading the new phase:

- The block testbench catches the full-table half only. A build with
  ``sweep_skip_alloc`` passes all twelve runs: at the block the sections
  are allocated at their issue ticks, and no run holds allocations at the
  sweep's own pace. The unit test ``retire_rhythm`` catches it.
- The phase allows a commit up to 48 ticks after the end, the testbench's
  retirement limit, so a retirement late by less still passes; lane
  survivor 20 below, which closes entries by the sweep alone, is such a
  case.

Release 1.4
-----------

The recording runs of release 1.4 drew again over the mended matcher, the
lane at commit ``fe0c3f9`` and the top at commit ``b3f185f``::

    due_lane: 26 of 30 caught (all), 19 of 20 (control); survivors 6, 16, 18, 20 and 106
    due_top:  26 of 30 caught (all), 18 of 20 (control); survivors 10, 14, 19, 24, 95 and 111

The survivors are the mutations of release 1.3 under the same numbers, and
``make prove-mutants`` proves top mutants 10, 24 and 95 equivalent again
(244, 89 and 54 s). ``make prove-mutants-case`` was not run again.

Release 1.3
-----------

The recording run of release 1.3 (commit ``9594a5a``, repaired RTL and
testbench) drew again over the changed RTL::

    due_lane: 26 of 30 caught (all), 19 of 20 (control); survivors 6, 16, 18, 20 and 106
    due_top:  26 of 30 caught (all), 18 of 20 (control); survivors 10, 14, 19, 24, 95 and 111

Most survivors are the same mutations as in the draws below under other
numbers. Top mutant 10 changes the reset value of the lane registers'
``answer_valid`` (mutant 9 below), 24 holds the capture gate's linger
count, and 95 holds a lane's core reset out of its state register; ``make
prove-mutants`` proves all three equivalent again on the repaired RTL
(267, 88 and 62 s), once the two-copy jobs connect the lane port's marker
input and compare its ``lane_room`` output, which the port gained. Lane
survivors 6, 16, 18 and 106 and top survivors 14 and 19 are those below.

Two are new and not yet answered by a test:

- Lane 20 holds bit 29 of the entries' sweep distance at 1 in the near
  check, so no entry is marked near its end and every entry is closed by
  the sweep alone, up to about 36 cycles after its end. A header after the
  end is still ``UNMATCHED``, since each entry compares its symbol tick with
  the header's arrival in the key compare (release 1.4; in release 1.3 the
  window check judged it by its own 32-bit difference), so what changes is
  the cycle of the entry's
  retirement, its ``MISSING`` verdict and its record. No run of the block
  testbench times a retirement that closely. The match unit tests do: a
  like change, the near check's closing taken out (``no_near_check`` of
  ``tests/unit/lane_match/mutants.sh``), fails their ``window_edges``,
  ``hit_retire`` and ``random`` tests, but sign-off's draw runs the block
  testbench alone.
- Top 111 holds a bit of the parser's slot plan at 0 in its choice of the
  first slot; it has not been analysed.

Counts
------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Release run, commit ``c24695c``
     - After the new tests, commit ``d75cc6d``
   * - lane, all modules (at least 26 of 30)
     - 26 of 30
     - 27 of 30
   * - lane, control logic (at least 14 of 20)
     - 17 of 20
     - 19 of 20
   * - top, all modules (at least 26 of 30)
     - 26 of 30
     - 26 of 30
   * - top, control logic (at least 14 of 20)
     - 18 of 20
     - 18 of 20

The later runs were made at commit ``d75cc6d`` with the mutants check
alone, on two cores while other work shared the machine::

    signoff run signoff/due_lane.toml --only mutants --out build/signoff/mut_lane_j2 -j 2
    signoff run signoff/due_top.toml --only mutants --out build/signoff/mut_top_j2 -j 2

::

    due_lane  PASS  mutants      2 of 2 items passed, 1558 s
              all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
              control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    due_top   PASS  mutants      2 of 2 items passed, 2913 s
              all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
              control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The draws are those of the release run, mutant for mutant. The lane's
survivors are now 6, 16 and 18 of the draw over all modules and 106 of the
control draw; the top's are unchanged.

Each new test was also run on the mutated design that the release run wrote
(its ``mutated.v``, with the mutant chosen by ``+signoff_mutant``) before
the check was run again: mutant 102 fails the ``corners`` run with 7
``MALFORMED`` verdicts counted on lane 1 against 9, mutant 112 fails the
``capture`` run on bank 0's first word, and mutant 10 fails the ``resets``
run with every receive port's ``tready`` falling in scan mode. The design
passes all three runs.

Lane survivors
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it changes at the ports and registers
     - Outcome
   * - 102 (control)
     - parser, the eCPRI check's truncation term held at 0
     - An empty U-plane message (payload size 8) that ends inside its
       application header is taken as a good empty message, with no
       verdict, where the interface specification makes it truncated and
       ``MALFORMED``. A cut frame that announces sections is still found
       by the section checks.
     - caught by the ``corners`` run: two empty messages cut one byte
       short of the application header, with and without a VLAN tag, each
       give one ``MALFORMED`` verdict
   * - 112 (control)
     - parser, the PRB-first flag to the decompressor held at 1
     - Every PRB counts as the start of a section, so a capture bank armed
       in the middle of a section starts at the next PRB, not at the next
       section.
     - caught by the ``capture`` run: bank 0 is armed again a third of the
       way into a 30-PRB section and must start with the lane's next
       section
   * - 10 (all)
     - receive FIFO, the write side's copy of ``core_rst_n`` loses its
       ``scan_mode`` gating
     - In scan mode ``core_rst_n`` resets the FIFO's write side and
       ``rx_axis_tready`` falls, where ``scan_mode`` must hold every reset
       inactive.
     - caught by the ``resets`` run: in scan mode, with ``core_rst_n``,
       ``cfg_rst_n`` and ``tx_rst_n`` asserted, every ``tready`` stays high
       and a host read of ``ID`` completes
   * - 18 (all)
     - match entries, entry 4's valid bit set where the entry retires
     - None. An entry retires only while it is live, and a live entry is
       always valid, so the bit is already set there.
     - equivalent, proved: ``make prove-entry-life`` (PDR on the entries
       and the descriptor port from reset, every other input free and the
       entries free to close and be in flight at any time) proves that
       entry 4 is never live and not valid, in 89 s; its case ``make
       prove-entry-life-case``, a port that pops its queue on a stray done
       pulse, fails at step 3
   * - 6 (all)
     - lane registers, the top byte of ``RX_RESET_FRAMES`` never counts
     - The counter reads wrong from its 2^24th event on.
     - not caught by the block testbench: each event is a frame cut by
       ``rx_rst_n``, held at least 16 ``rx_clk`` cycles, and the lane's
       counters are read-only and cleared by ``core_rst_n`` alone, so the
       count cannot be preloaded; 2^24 events take over a second of
       simulated time, more than a day at the testbench's speed of about
       10 us a second. The registers unit test (``make test``) now counts
       2^24 events on every counter in seed 1 and fails on a copy of the
       registers with this fault (counter 5 reads ``000100d1`` for
       ``010100d1``).
   * - 16 (all)
     - receive path, the FIFO's empty flag left out of the receive idle
       flag
     - The lane's ``lane_idle`` output stays high one cycle longer when the
       first word of a frame becomes readable in an empty FIFO of an
       inactive lane, and in the first cycle of a receive flush. At the
       block, the lane's clock gate is held open anyway by the wake on the
       MAC's ``tvalid`` or by the reset, and only a read of ``STATUS``
       sampled in that one cycle would show idle where the design shows
       busy.
     - not caught: the interface specification defines when a lane is
       idle, not the cycle in which ``STATUS`` shows it, so no test can
       demand that cycle; not equivalent at the lane's ports
   * - 106 (control)
     - parser, the request to free PRB slots on a dead frame dropped
     - A PRB slot taken by a frame that then dies without a ``MALFORMED``
       verdict (a message type other than 0 in an untagged frame, whose
       check falls in the read that takes the first PRB's slot, or a
       udCompHdr other than ``0x91``) stays filling until the frame's last
       word, where the design frees it at once. The parser plans no more items on a dead frame, so no read
       waits for that slot, and the last word frees it as in the design.
       What remains is the parser's idle flag rising one cycle later after
       such a frame, which reaches ``lane_idle`` only when a draining lane
       becomes inactive at that frame's end.
     - not caught, for the reason of mutant 16

Top survivors
-------------

Of the top's six survivors, three are now proved equivalent at the block's
ports and at the registers that the host can read, one is caught by a new
check in the ``stop`` run, and two stay listed. Each mutant's change was
read from the ``mutated.v`` that the release run wrote, where
``+signoff_mutant`` chooses it. Mutant 96 is not what this record first
said: its constant is the enable of lane 0's countdown write in the cycles
in which the MAC's synchronized ``tvalid`` is high, and that write comes
after the load of 64 in the netlist, so it wins.

Each proof (``make prove-lane-answer``, ``make prove-capture-linger`` and
``make prove-lane-state-reset``) reads the units that the mutant reaches
twice, once as designed and once with the mutant's line changed as the
check changes it, joins them to one copy of the rest of the top, whose
other inputs are free, and asserts that every signal that leaves those
units for the rest of the block is the same in both. The solver starts both
copies from zeros, as the mutants check does, runs ``core_clk`` at every
step, and holds ``core_rst_n`` and ``cfg_rst_n`` low for at least their
minimum of 64 cycles; a lane's reset synchronizer may take ``core_rst_n``
one cycle later than the top's. The two-copy jobs run a signal
correspondence pass before PDR. Each job has a case target that runs it on
a deliberately wrong variant, on which it must fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it changes at the ports and registers
     - Outcome
   * - 9 (all)
     - lane 7's answer flag resets to 1
     - None. It gives one ``cfg_ack`` after lane 7's core reset ends.
       Counting ``core_clk`` edges from the release of ``core_rst_n``, the
       lane leaves reset after edge 5 and raises the flag after edge 6, and
       the lane port and the lane half pass it to the bridge at edge 9. The
       bridge leaves reset after edge 6 with the top's reset copies and
       needs its three settle cycles before it issues an access, so it takes
       no answer before edge 12.
     - equivalent, proved: ``make prove-lane-answer`` (lane 7's registers,
       its strip, the east half and the bridge in two copies, with the
       top's clock root and reset control, host requests and every other
       answer free) passes in 548 s (955 s in a run on a busier
       machine); its case ``make prove-lane-answer-case``, in which
       lane 7 leaves its reset three cycles after the top, fails at step
       175 after 396 s: the bridge ends a held request on the stray answer
   * - 14 (all)
     - verdict unit 3 loads its word-half select in every cycle
     - None found. The select is read only for the answer of a host
       descriptor read, and the bridge holds the access address from the
       request to that answer, so the select loaded in every cycle has the
       value that the request loaded. It could differ only if a
       configuration reset in the middle of such a read left the read
       pending until the bridge, out of that reset at least 96 cycles
       later, waited for another answer. The read waits only in cycles in
       which lane 3 reads a verdict's descriptor or writes one, and the
       lane's descriptor port takes at most one write in two cycles.
     - not caught and not proved: a test would need lane 3 to keep its
       descriptor SRAM busy in every cycle through a configuration reset,
       which the argument says it cannot; a proof would need the whole
       lane at the interface's clock rates with the verdict unit and the
       bridge, and was not attempted
   * - 19 (all)
     - the top's ``rx_rst_n2`` synchronizer held asserted
     - None found. Its output only holds lane 2's clock gate open, as bit 2
       of ``LANE_CLOCK_ENABLE`` does, and with it the bank region's gate.
       The clocks of those regions then run while they are idle: power
       only.
     - not caught and not proved: nothing at the ports shows a gate, and
       the bench may not reach inside the design (the sign-off bench check
       counts such places); a proof would need lane 2 and the whole bank
       region (the schedule reader, the eight verdict units, both halves
       and the strips' bank registers) in two copies, and was not attempted
   * - 24 (all)
     - the capture region's linger count steps past 0 and wraps
     - None. The capture region's gate stays open 31 cycles of 32 while the
       region is idle, when the design closes it. A core reset that finds
       the design's gate closed clears the mutant's done flags a cycle
       earlier, while the bridge is in reset.
     - equivalent, proved: ``make prove-capture-linger`` (the clock root
       and the capture region in two copies, with one bridge, register
       file and reset control, the banks' read words free and shared, and
       assertions that both copies give their banks the same accesses at
       the same edges; the done flags are compared whenever the bridge
       issues a register access) passes in 164 s. The job holds every
       capture word at 0 but for bit 0, which stands for all 64 bits, since
       a word reaches only the banks' write-data assertions. A run with
       whole words, otherwise the same, proved those and every other
       assertion but that of the done flags within 24 minutes, and stopped
       at its limit of 3,000 s. Its case ``make prove-capture-linger-case``,
       whose mutant closes the gate as soon as its last request ends,
       fails at step 23 after 77 s on a capture read's answer
   * - 95 (control)
     - lane 4's state is not reset
     - None. The state reaches the design's value during the reset, whose
       minimum is 64 cycles, except in the first cycle after lane 4 leaves
       reset, where it is ``ACTIVE`` instead of ``INACTIVE`` when
       ``CONTROL.ACTIVE`` is set. In that cycle the receive FIFO's read side
       is still in reset, the schedule reader has sent nothing and no host
       access has reached the lane, so only ``lane_idle`` differs, in one
       cycle in which the reset holds the lane's gate open.
     - equivalent, proved: ``make prove-lane-state-reset`` (lane 4 whole,
       with the mutant's state machine beside the lane's own and fed as
       it, the units' idle flags and the receive FIFO's words free, and the
       top's strip, bridge, clock root and reset control, ``rx_rst_n4`` and
       ``tx_rst_n`` free) shows that the issue unit, the parser and the
       registers, the only readers of the state, and the strip never see a
       difference, in 79 s; its case
       ``make prove-lane-state-reset-case``, in which the reset hold no
       longer holds lane 4's gate open, fails at step 173 after 366 s on
       the gate request
   * - 96 (control)
     - lane 0's wake hold counts down while its MAC offers words, instead
       of loading 64
     - After a one-word frame to a stopped lane 0, the hold is 128 less
       the cycles in which ``tvalid`` was seen, and it keeps counting down
       through a second frame. A second one-word frame about 124 cycles
       behind the first leaves the count near 0, the gate closes before
       the lane has seen the word, and the frame waits in the receive FIFO
       until the next access or frame opens the gate.
     - caught by the ``stop`` run: pairs of one-word frames to stopped
       lane 0, the second 120 to 128 cycles behind the first in half
       cycles, after each of which ``STATUS`` must show the lane idle and
       ``INACTIVE_FRAMES`` count both; on the mutant, ``STATUS`` reads busy
       at gaps of 124 to 125.5 cycles

The new check was run on the release run's ``mutated.v`` with the
testbench patch (mutant 96 fails the ``stop`` run with 4 errors, and the
run passes with no mutant chosen) and on the RTL with the release 1.2
patch: ``stop`` passes in Verilator (3.1 s, 697 checks, 39 us simulated
against 33 us before) from the default start, from random starts (seeds 1
and 2) and from all ones, and in the four-state simulator. The mutants
check was then run on the ECO's configuration, whose draw over the patched
RTL gives the same six mutants (``signoff run signoff/due_top_eco.toml
--only bench,gatesim,coverage,mutants`` with 13 jobs at commit
``7a474a9``): mutant 96 is caught there, the control draw reaches 19 of 20
(95%) and the draw over all modules stays at 26 of 30, and ``gatesim``
passes the bench, ``stop`` included, on the ECO's netlist
(``runs/eco_1_2.rst``).

The proofs cover the units named in each job, with everything else as free
inputs. They start from zeros, not from any state, take every
synchronizer but the lane's core reset as ideal, and assume the reset
minimums of the interface specification.

Bench time and coverage
-----------------------

The bench and coverage checks were run again at commit ``f0cc3a9``, whose
testbench is that of ``d75cc6d`` with one comment changed, also on two
cores::

    signoff run signoff/due_lane.toml --only bench,coverage --out build/signoff/bench_lane -j 2
    signoff run signoff/due_top.toml --only bench,coverage --out build/signoff/bench_top -j 2

::

    due_lane  PASS  bench        17 of 17 items passed, 885 s
              PASS  coverage     5 of 5 items passed, 889 s
                    lines 100 % (at least 90), 1241 of 1241 covered
                    branches 99.811 % (at least 90), 528 of 529 covered
    due_top   PASS  bench        25 of 25 items passed, 829 s
              PASS  coverage     10 of 10 items passed, 843 s
                    lines 100 % (at least 90), 2037 of 2037 covered
                    branches 99.884 % (at least 90), 858 of 859 covered

All twelve runs end in ``BENCH PASS`` at both levels, with the release
run's figures (200 Gb/s, 8 cycles of verdict latency, 2.008 cycles a PRB,
2.15 a header), and coverage is that of the release run. The check times
above include the builds on two loaded cores. The runs themselves, summed
from their logs:

.. list-table::
   :header-rows: 1

   * - Twelve runs of the bench check
     - Release run
     - After
   * - simulated time
     - 323 us
     - 328 us (``capture`` 27 to 32 us)
   * - run time at the top
     - 31.9 s
     - 28.7 s
   * - run time at the lane
     - 28.1 s
     - 32.2 s

The run times move with the machine's load more than with the tests; the
simulated time grows by 1.5%. The registers unit test's seed 1 now takes
16.4 s in Verilator (0.14 s before) and 5.4 s in the four-state simulator,
which adds about 20 s to ``make test``.

The three changed runs were also run on the release's routed top netlist,
with the release run's gate-level bench command pointed at this testbench:
``resets``, ``capture`` and ``corners`` pass from a random start (seed 1)
and from all ones. The other gate-level runs were not repeated.

What was not done
-----------------

- Mutants 16 and 106 stay without a test, and mutant 6 is caught by the
  unit test only, for the reasons above.
- Mutants 14 and 19 stay listed at the top with arguments, not proofs.
- The proofs of mutants 9, 24 and 95 start from zeros, cover the units
  that each job names and take the other inputs as free; mutant 24's job
  checks bit 0 of the capture words.
- The mutants check with the ``stop`` run's new check was run on the
  ECO's configuration only, not on release 1.1's.
- The entry life proof covers entry 4, which the mutant touches; the
  other entries were not run.
- The mutants check was run at the default seed only, and the whole
  gate-level check was not run.
