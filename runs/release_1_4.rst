Release 1.4
===========

Release 1.4 is commit ``6daee6a``: release 1.3's RTL with one repair in the
lane's matcher, laid out anew at both levels, and the figures of its
recording runs in ``runs/signoff.csv``.

The repair
----------

After a load of ``TICK`` the Interface has every entry whose end the new
count has passed stop matching at once. Release 1.3 kept that rule for a
header that hit one entry only. The entries close by a sweep, which after a
jump of the tick count reaches an ended entry up to 2 x ``MATCH_ENTRIES``
cycles later, and until then the ended entry still counted in the hit
vector. A header whose key also matched a live entry was therefore judged
``AMBIGUOUS`` and credited nothing, so the live entry retired as
``MISSING``. Two ended entries of one key gave ``AMBIGUOUS`` where
``UNMATCHED`` is right.

The matcher now registers the header's arrival less the window end and one
in its first stage, and each entry compares its symbol tick with that limit
beside the key compare, as a signed 32-bit difference. An entry whose end
the header's arrival has passed takes no part in the match, whether the
sweep has closed it or not. The window check's arm for a hit past the
entry's end, which mended only the single hit, goes with its compare and
register. The sweep still closes entries for retirement, which after a load
comes within a few tens of cycles, as the Interface says.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3 (``f16d05e``)
     - Release 1.4
   * - Unit test ``jump_same_key``: two ended entries of one key and an
       ended and a live entry of another, headers in the cycle of a jump of
       20,078 ticks and the cycle after, and a section issued after the
       jump with a header 19 cycles later
     - fails: both headers ``AMBIGUOUS``, the live entry ``MISSING`` with
       2 PRBs
     - passes at 16, 32 and 48 entries and in the four-state simulator
   * - Block testbench, run ``time``: lane 4 holds S2 while S1 is issued,
       ``TICK`` is loaded 5 ticks past S2's issue tick and 1,130 past S1's
       end, and a header of the key arrives 9 ticks after the load
     - fails: ``EARLY verdicts of lane 4 after the load is 0, expected 1``,
       ``AMBIGUOUS ... is 1, expected 0``, ``MISSING ... is 2, expected
       1``
     - passes, with the other 11 runs

The block testbench's phase catches the fault only where the load meets
the sweep before S1: with the write at its cycle, offers 3 to 9 cycles after
it fail on release 1.3 and offers 10 to 17 pass there. The phase's model
takes S2 as matchable from its allocation, which the Interface does not
bound; a slower descriptor write would make the phase fail with
``UNMATCHED``, never pass falsely.

With the match no longer waiting for the sweep, the unit mutant that drops
the check of a newly allocated entry survived, since it only delays that
entry's retirement. The unit test ``late_alloc`` now holds each late entry's
record to 12 cycles after its end, and kills it (``mutants.sh``: 0 of 19
survive).

Layout
------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - lane floorplan: a core of 49.14 x 198.18 um, a lane of 10,007 um2
       against its goal of 9,880 um2
     - the end check added 106 um2 to the scan netlist (5,577.5 um2), and
       the rule of scan area x 1.08 / 62% redraws the core
     - the lane keeps release 1.3's core of 48.60 x 196.56 um, estimated at
       63.1%; the floorplan fails if a frozen core's estimate leaves 62%
       within 2 points (routed: 62.4%)
   * - top, development build: hold at lanes 0 and 1's ``rx_axis_tvalid``
       -69 ps after every repair
     - the top's stages depended on the lane's SS view only, and read a
       stale FF view beside the new SS one
     - every top stage depends on the lane's views at all three corners;
       with fresh views hold met at 10.0 ps
   * - top ``make check-clocks`` in the recording run at ``fe0c3f9``: the
       top region at 384.8 to 470.6 ps at SS (budget 450 to 500 within
       20 ps), skew 85.8 ps in the region and 110.9 ps block-wide
     - a shallow leaf near the tap (a lockup latch and
       ``lane_gate_enable0``) and the registers behind three local gates,
       which the tree builder balances only to each gate's clock pin
     - the tree stage pads each leaf more than 25 ps ahead of the region's
       mean and aims the region 20 ps later, since its routed mean came
       26 ps earlier than the global route's; the ECO stage pads any leaf
       still over 25 ps ahead on the extracted wires (one leaf behind a
       reset-control gate, 41 ps ahead, three buffers)
   * - the gating check's bad-input case stopped with ``ODB-0370``
     - the tree stage padded ``u_lane0``'s clock pin and marked the lane
       not to be touched
     - the case releases each lane before it moves the lane's clock pin

Recording runs
--------------

The lane's record comes from ``make signoff THREADS=8 SIGNOFF_JOBS=10`` at
commit ``fe0c3f9``, on the development build of that commit, which started
at 19:12 UTC::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's sign-off in that run passed too, but the project's ``make
check-clocks`` failed at the top (table above), and the run was stopped in
the top's flat timing, once the cause was known.

The top's record comes from ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_LEVELS=top`` at commit ``b3f185f``, on the development build of
that commit, from 21:17 to 22:11 UTC. Every project check passed at both
levels, and every bad-input case failed as it must::

    check: PASS clocks (top): core_clk 495.7 ps insertion, 53.6 ps skew; cfg_clk 394.9 ps insertion, 19.7 ps skew; rx_clk 216.5 ps insertion, 7.7 ps skew; tx_clk 296.1 ps insertion, 8.2 ps skew, worst over the corners; 0 misses
    check: PASS utilization (top): 8 partitions at 62.4%, target 62% within 2 points
    check: PASS ir (top): due_top VDD 0.75486%; due_top VSS 1.1297%; VDD sum 1.093%; VSS sum 1.482%, every drop within its share and the total
    hold cells: lane 1061 of 31916 placed instances (3.3%), of which 1052 named by the repair and 9 other delay cells
    hold cells: top 3416 of 37570 placed instances (9.1%), of which 3381 named by the repair and 35 other delay cells
    scan: PASS top: 6 chains shifting 19064 19064 19064 19064 4702 4703 cycles, 85661 of 85661 flops on chains, 0 sequential cells off them
    flat timing: PASS top: setup and hold met at SS FF in func shift
    fourstate: PASS: 3 runs, no control output of due_top unknown after reset

The top's sign-off in that run stopped in its ``routing`` check, whose rule
deck was killed by the kernel for lack of memory (``openroad exited with
-9``; ``Out of memory: Killed process ... (openroad.bin)``), because a CI run
of the same commit ran beside it. The top's sign-off, ``signoff run -j 12
signoff/due_top.toml --record``, then ran again alone on the same build
from 22:12 UTC::

    SIGNOFF PASS due_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ended at 22:45 UTC and wrote the top's figures into ``runs/signoff.csv``.

The lane's layout is the same at both commits, since the commits between
them change the top's tree and ECO scripts, a bad-input case and the
testbench only; the release run below rebuilds both levels at one commit.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=13 RELEASE=1`` at commit ``6daee6a``,
in a checkout whose build folder started empty, ran from 22:46 to 00:28 UTC
(1 h 42 min) and ended with exit status 0. It built both levels from synthesis
to GDS and their views, judged them by the release bars, which leave
nothing open and compare every figure with the record, and ran every
project check with its bad-input case::

    SIGNOFF PASS due_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS due_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It built the development builds' layout: the final DEF and netlist of each
level have the same checksums (``c4f2e3535561`` and ``b9da865f4889`` for the
lane, ``2fb66e3abe2d`` and ``32a994ed7951`` for the top, the first 12 digits
of each SHA-256), and the generated files that it rewrites (scan tables and
the top's power sources) came out equal to the committed ones. The routed
pictures ``runs/top_routed.png`` and
``runs/lane_routed.png`` are drawn from that layout.

Before and after
----------------

Release 1.3's figures are those of its recording run at ``9594a5a``,
release 1.4's those of the recording runs above. Timing is sign-off's, the
worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - lane cells after synthesis, registers
     - 27,584, 9,532
     - 28,607, 9,532
   * - lane outline, utilization
     - 49.68 x 197.64 um, 61.1%
     - the same, 62.4%
   * - placed instances, lane and top
     - 30,728 and 37,389
     - 31,916 and 37,570
   * - setup and hold, lane
     - +10.8 and +7.0 ps
     - +16.4 and +8.0 ps
   * - setup and hold, top
     - +8.6 and +10.0 ps
     - +23.9 and +9.7 ps
   * - flat timing, setup and hold
     - +8.5 and +3.6 ps
     - +15.7 and +8.0 ps
   * - ``core_clk`` insertion and skew
     - 507.1 and 63.6 ps
     - 495.7 and 53.6 ps
   * - hold cells, lane and top
     - 1,089 (3.5%) and 3,105 (8.3%)
     - 1,061 (3.3%) and 3,416 (9.1%)
   * - SLVT, lane and block
     - 2.5% and 3.3%
     - 3.3% and 4.1%
   * - power on the workload at TT
     - 126.1 mW
     - 127.4 mW
   * - IR drop sums, VDD and VSS
     - 1.14% and 1.51%
     - 1.09% and 1.48%
   * - coverage, lines and branches, lane and top
     - 99.8 and 99.6%, 99.9 and 99.7%
     - 100 and 99.8%, 100 and 99.8%
   * - mutants caught, lane and top (all, control)
     - 26 and 19, 26 and 18
     - 26 and 19, 26 and 18

The top's worst setup path is still the schedule reader's lead sum
(``lead_advance`` to a clock gate's enable), at +23.9 ps with the new tree
and placement. This record does not analyse why it gained 15 ps.

Not checked
-----------

- The recording runs used development builds of their commits, and the
  lane's and the top's come from two commits; the release run rebuilt the
  same layout of both at one commit from an empty build folder.
- ``make prove-mutants-case`` was not run again; ``make prove-mutants``
  passed at ``b3f185f`` (``runs/mutants.rst``).
- The block testbench's ``TICK`` load phase catches the fault only where
  the load meets the sweep before S1, as said above; the unit test
  ``jump_same_key`` catches it wherever the sweep stands.
- CI at ``b3f185f`` passed in 1,333 s beside the top's recording run and
  was not timed on a quiet machine (``runs/ci.rst``).
