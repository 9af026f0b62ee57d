Matcher rate at one header a cycle
==================================

The specification asks the section matcher to take one header every core
cycle. The testbench's ``capacity`` run cannot show that, because the receive
port brings a header at most once every 2.125 cycles. This run measures the
matcher alone, in its unit testbench, with a header on its parser-side port in
every cycle.

The run is the ``sustained`` test of ``tests/unit/lane_match``, which
``run.sh`` (and so ``make test``) runs at 16, 32 and 48 entries in Verilator
with seeds 1 to 3, and at 32 entries in the four-state simulator with seed 1.
The figures below come from::

    bash tests/unit/lane_match/run.sh

at commit ``9a71d61``, on the frozen RTL of commit ``bf1b35a``. One run can be
repeated from the built model, for example
``build/unit/lane_match/verilator_32/tb +TEST=sustained +SEED=1``.

How it is measured
------------------

The header port has no ready, so the matcher cannot refuse a header. What it
can do wrong at full rate is lose a verdict, give it late or give it wrong.
The bench therefore counts the header verdicts on the verdict port and the
cycles from the first to the last of them, and prints their ratio as
``FIGURE cycles_per_header_matcher``. The test fails above 1.0, and it fails
when the number of header verdicts differs from the number of headers sent.

Each verdict is checked in its own cycle, four cycles after its header event,
against the bench's model of the matcher: class, entry, arrival tick, frameId,
filterIndex and dataDirection. The model also checks every descriptor write,
every receive record and every ``MISSING`` verdict, as in the other tests of
the bench.

The 12,000 cycles run in four phases with no gap in the headers:

#. Mixed traffic, with sections issued about one in four cycles and windows
   of 10 to 50 ticks and a grace of 30.
#. A filling table: a section is offered in every cycle with a symbol tick
   150 to 249 ticks ahead, so the table fills at every size and issues wait.
#. Mixed traffic again, while the table empties.
#. The last 600 cycles, whose sections are never sent a header.

In the mix, about half of the headers hit an open section, some with a PRB
range outside the issued one or an unsupported udCompHdr. The others carry a
key of a retired section, a key that was never issued, or a malformed flag.
Headers are aimed at a section in the first cycle in which it is matchable
and at the last tick of its late grace, where the hit meets the entry's
closing. About one section in 30 shares its key with an open section, which
gives ``AMBIGUOUS`` verdicts. A PRB event comes with the next header, so every
section before the last phase gets at least one PRB.

The test fails unless every entry index was hit by a crediting header, every
header class was given, and the table was full while an issue waited. It also
fails unless each of these met a lookup in the same cycle: an allocation, a
descriptor write done, the start of a retirement, a record write done, a hit
that holds back the retirement of a closed entry, and a hit in an entry's
first matchable cycle.

Results
-------

Every run passed with ``FIGURE cycles_per_header_matcher 1.000``: 12,000
header verdicts in 12,000 consecutive cycles, all as the model predicted.

.. list-table::
   :header-rows: 1

   * - Simulator
     - ``MATCH_ENTRIES``
     - Seeds
     - Cycles per header
   * - Verilator
     - 16
     - 1, 2, 3
     - 1.000
   * - Verilator
     - 32
     - 1, 2, 3
     - 1.000
   * - Verilator
     - 48
     - 1, 2, 3
     - 1.000
   * - four-state
     - 32
     - 1
     - 1.000

The events of seed 1, as each log prints them (cycles in which the event
happened, all of them with a header event):

.. list-table::
   :header-rows: 1

   * - Event
     - 16 entries
     - 32 entries
     - 48 entries
   * - Sections offered
     - 1,447
     - 2,390
     - 2,512
   * - Allocations
     - 1,446
     - 2,389
     - 2,511
   * - Retirements started
     - 1,431
     - 2,358
     - 2,464
   * - Hits on a closed entry, holding its retirement
     - 727
     - 1,141
     - 1,194
   * - Hits in an entry's first matchable cycle
     - 649
     - 947
     - 1,012
   * - Cycles with every entry valid
     - 7,376
     - 3,137
     - 2,139
   * - Cycles with an issue waiting for a free entry
     - 6,629
     - 3,447
     - 2,814
   * - Cycles with a ``MISSING`` verdict waiting
     - 506
     - 502
     - 493

Seed 1 at 32 entries gave 1,502 ``ON_TIME``, 2,279 ``EARLY``, 2,763 ``LATE``,
3,923 ``UNMATCHED``, 980 ``MISMATCH``, 360 ``MALFORMED`` and 193
``AMBIGUOUS`` header verdicts, and 31 ``MISSING`` verdicts after the stream.

Retirement behind a missing verdict
-----------------------------------

The document Interface commits a ``MISSING`` verdict in a cycle that no header
verdict uses, and the lane retires one entry at a time. With a header in every
cycle, the first entry that retires without a PRB therefore waits until the
headers stop, and every other closed entry waits behind it. The last phase
shows this: its sections close, the table fills and issues wait until the end
of the stream, and the 31 ``MISSING`` verdicts come out in the drain after it.
A first version of the test left one section of the second phase without a
PRB (seed 2 at 32 entries), and the table stayed full for the remaining 6,800
cycles. The matcher's rate is not affected, and the receive port brings a
header at most once every 2.125 cycles on average, so free verdict cycles
come often. A source that sent a header in every cycle would starve
retirement, though.

Check of the test
-----------------

The test was run once on a faulty copy of the matcher, made in
``build/scratch`` and never committed, in which stage 1 takes a header only
when it took none in the cycle before
(``s1_valid <= hdr_valid & ~s1_valid;``). It failed with 8,309 errors, the
first at cycle 11 (``verdict 0 class 3 ... expected class 6``), and printed
``FIGURE cycles_per_header_matcher 2.000``. A copy of the test with its bound
moved to 0.99 failed on the healthy RTL with ``the matcher takes 1.000 cycles
a header``. The same fault is now the mutant ``one_header_in_two`` of
``tests/unit/lane_match/mutants.sh``.

A scratch copy of ``mutants.sh`` that ran ``sustained`` on every mutant as
well showed all 15 killed. ``sustained`` alone killed 12 of the 14 earlier
mutants. It misses ``no_fresh_check``, because no section is issued with its
window already closing, and ``retire_during_section``, because no section has
more than one PRB event. ``late_alloc``, ``long_section`` and ``random`` kill
those two.

What was not checked
--------------------

* The rate was measured at the matcher's port only. The parser cannot bring a
  header every cycle, so no run of the whole lane or of the top reaches it.
* The run is of the RTL. No gate-level simulation of the test was made.
* The four-state simulator ran one seed at 32 entries.
* Each section gets at most one PRB event, because the next header follows
  in the next cycle. Sections of many PRBs are covered by the
  ``long_section`` and ``random`` tests at lower header rates.
