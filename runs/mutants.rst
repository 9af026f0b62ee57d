Mutant survivors
================

The release run's mutants check (default seed, RTL of commit ``bf1b35a``,
testbench of commit ``c24695c``) left seven survivors at the lane and six at
the top. This record gives, for each of them, what it changes at the ports
and registers, and the test that now catches it or the reason that none
can. The RTL is unchanged. The testbench gained three checks, the registers
unit test a longer count, and the project a proof.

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

None of the top's survivors changes a port of the block or a register that
the host can read. The reasons below are arguments from the RTL; the
mutants check's own proofs of these mutants did not finish in its time, and
no other proof was run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port or register shows it
   * - 9 (all)
     - lane 7's answer flag resets to 1
     - It gives one ``cfg_ack`` after lane 7's core reset ends. Counting
       ``core_clk`` edges from the release of ``core_rst_n``, the lane
       leaves reset after edge 5 and raises the flag after edge 6, and the
       lane port and the lane half pass it to the bridge at edge 9. The
       bridge leaves reset after edge 6 with the top's reset copies and
       needs its three settle cycles before it issues an access, so at edge
       9 it is at most in its settle state, and it takes answers only while
       it waits for one.
   * - 14 (all)
     - verdict unit 3 loads its word-half select in every cycle
     - The select is read only for the answer of a host descriptor read.
       The bridge holds the access address from the request to that
       answer, so the select loaded in every cycle has the value that the
       request loaded. After a configuration reset in the middle of such a
       read, the unit serves the read within a few cycles (one cycle in two
       is free at the descriptor SRAM), long before the host interface can
       present a new address.
   * - 19 (all)
     - the top's ``rx_rst_n2`` synchronizer held asserted
     - Its output only holds lane 2's clock gate and, through it, the bank
       region's gate open. The clocks of those regions then run while they
       are idle: power only.
   * - 24 (all)
     - the capture region's linger count steps past 0 and wraps
     - The capture region's gate stays open 31 cycles of 32 while the
       region is idle, when the design closes it: power only.
   * - 95 (control)
     - lane 4's state is not reset
     - The state reaches the design's value during the reset, whose minimum
       is 64 cycles, except in the first cycle after lane 4 leaves reset,
       where it is ``ACTIVE`` instead of ``INACTIVE`` when ``CONTROL.ACTIVE``
       is set. In that cycle the receive FIFO's read side is still in
       reset, the schedule reader has sent nothing and no host access has
       reached the lane, so only ``lane_idle`` differs, in one cycle in
       which the reset holds the lane's gate open.
   * - 96 (control)
     - the lanes' wake hold is 65 cycles instead of 64
     - A lane's gate stays open one cycle longer after its MAC's last
       word: power only.

Mutants 19, 24 and 96 are of the kind that the check replaces when its
proof finishes: an enable that saves power and whose extra loads nothing
uses. The argument for them is that a region whose gate the design closes
is idle, and an extra clock edge leaves its outputs unchanged. It is borne
out by every bench run passing with the mutant in, not by a proof.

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
- The arguments for the top's six survivors are not proofs.
- The entry life proof covers entry 4, which the mutant touches; the
  other entries were not run.
- The mutants check was run at the default seed only, and the whole
  gate-level check was not run.
