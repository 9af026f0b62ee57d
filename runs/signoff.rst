Sign-off runs
=============

This record holds the whole sign-off runs of both levels, made by ``make
signoff`` with the installed sign-off command (version 1.6d) on eight
threads. Each run judges the routed level in the ``func`` and ``shift``
modes at SS, TT and FF, its bench in Verilator, its gate-level simulations,
coverage and mutants. The lines quoted below are from each run's output;
the whole reports stay in ``build/signoff``.

These runs judged the layout before the lane's hold repair and the top's
trunk were mended (records Hold cells and Top clock trunk against the clock
tree budget). The run of the released layout is in record Release 1.0.

Lane
----

The lane's run was made at commit ``4d8e5e4`` on the routed lane of the RTL
of commit ``bf1b35a``. It took 2 hours 6 minutes, most of it in the bench,
gate-level and mutant builds, which shared the machine with other work.

::

    SIGNOFF FAIL due_lane (not signed off): 24 passed; failed: coverage, record; open: mutants
    PASS  gatesim      20 of 20 items passed, 7259 s
    OPEN  mutants      1 of 2 items passed, 7497 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    FAIL  coverage     3 of 4 items passed, 6114 s
            fail pending/*: nothing fails under the pending row due_*:coverage: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for due_lane: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, ``func``
     - +31.3 ps
   * - Hold slack, worst over the corners and modes
     - +9.7 ps (FF, ``shift``); +15.8 ps in ``func`` at FF
   * - Clock latency, skew figure, slew
     - 188 ps, 101 ps, 26.4 ps; the check judges the port registers' skew
       and every pin's slew, and passes (the project's own check reads
       21.8 ps of ``core_clk`` skew inside the lane)
   * - Cells after synthesis, placed, registers
     - 26,240, 34,128, 9,071
   * - Outline, utilization
     - 50.22 x 196.56 um, 61.6%
   * - Power, workload at TT
     - 7.75 mW (clock 3.34 mW, leakage 0.02 mW)
   * - Static drop, each rail
     - 0.32% (limit 0.5%)
   * - Router violations, DRC, LVS
     - 0, 0 judged markers on 36 of 120 windows, 0 opens and 0 shorts
   * - Coverage, lines and branches
     - 98.8% and 97.7% (at least 90%)
   * - Mutants, all modules and control logic
     - 23 of 30 (76.7%, at least 85%) and 17 of 20 (85%, at least 70%)
   * - Bench figures
     - 200 Gb/s, 8 cycles of verdict latency, 2.008 cycles a PRB, 2.15
       cycles a header

Two of the three failures are in the records, not the design. Coverage
passed both bars, and the check failed only because the pending list still
held a row for it, which has since been removed. The record check failed
because the run was made without ``--record``, so ``runs/signoff.csv`` had
no row for the lane. ``make signoff`` now passes ``--record``.

The gate-level simulations pass from every start on both netlists. An
earlier run of this check, on the testbench before its state was
initialised, failed every run in its first nanoseconds with handshakes
sampled high in reset. That was the testbench's own state from a random
start, and the testbench fix of that commit cured it.

The lane's own draw of mutants left these survivors in the draw over all
modules. The section Testbench after the runs says which of them the later
tests catch:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
   * - 5
     - descriptor port, bit 60 of the descriptor word stuck at 0
   * - 6
     - lane registers, a counter's reset condition stuck at 1
   * - 10
     - receive FIFO, the core reset synchronizer's ``scan_mode`` gating
       stuck at 0
   * - 16
     - receive path, ``fifo_empty`` stuck at 1 in the idle flag
   * - 18
     - match entries, entry 4's valid bit stuck at 1 on retirement
   * - 25
     - match entries, a bit of the update index compare inverted
   * - 30
     - parser, ``read_abort`` inverted in the word position's step

The top's draw, which also covers the lane's modules, caught 22 of 30 and 13
of 20 at commit ``2e0f0db`` and again in the top's run below. Its survivors
then were in the receive FIFO's read
select, the match entries' update and owner selects, the lane registers'
answer valid reset, a verdict unit's request, the lane wake's hold count,
an ``rx_rst_n`` synchronizer, the time base's frame position reset, the
clock root's capture linger, the parser's PRB count, the lane state's core
reset and the schedule reader's load state.

Top
---

The top's run was made at commit ``a6723c7`` by ``make signoff
SIGNOFF_LEVELS=top``, after the lane's, on the routed top with the lane's
abstracts and the lane's netlist and layout where a check needs them. It
took 2 hours 8 minutes and recorded its figures in ``runs/signoff.csv``.

::

    SIGNOFF FAIL due_top (not signed off): 27 passed; failed: levels; open: mutants
    OPEN  mutants      0 of 2 items passed, 7696 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
            fail due_lane: build/signoff/due_lane/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, ``func``
     - +23.4 ps
   * - Hold slack, worst over the corners and modes
     - +13.3 ps (FF)
   * - Clock latency, skew figure, slew
     - 450 ps, 99.3 ps, 29.6 ps
   * - Power, workload at TT, with the lanes' own
     - 124.6 mW, 112.4 mW of it in the lanes and SRAMs
   * - Static drop at the bump feed points
     - 0.74% VDD, 1.13% VSS (limit 1.5%)
   * - Router violations, DRC, LVS
     - 0, 0 judged markers on 273 of 1,363 windows, 0 opens and 0 shorts
   * - Coverage, lines and branches
     - 98.5% and 97.5%
   * - Mutants, all modules and control logic
     - 22 of 30 and 13 of 20

The levels check fails because it reads the lane's report, which failed for
the reasons above. Every other check passed. The SRAMs have no layout, so
LVS takes them as their LEF pins, and the lanes are traced to their pins.

Own checks
----------

``make signoff`` ran the project's own checks after the top's run. All of
them pass but the clock check, which fails at both levels on the budget
table alone (``clock_budget`` in ``signoff/pending``)::

    flat: PASS top SS func: setup WNS 10.7 ps TNS 0.0 ps, hold WNS 36.5 ps TNS 0.0 ps
    flat: PASS top FF func: setup WNS 166.7 ps TNS 0.0 ps, hold WNS 13.7 ps TNS 0.0 ps
    scan: PASS top: 6 chains shifting 18136 18144 18144 18144 4162 4162 cycles, 80892 of 80892 flops on chains
    fourstate: PASS: 3 runs, no control output of due_top unknown after reset
    check: PASS ir (top): due_top VDD 0.74314%; due_top VSS 1.1287%; VDD sum 1.065%; VSS sum 1.453%
    check: FAIL clocks (top): core_clk 471.7 ps insertion, 66.3 ps skew; ... 39 misses

Each check's bad-input case failed as it must, except the gating case,
whose script stopped on the routed top before the check ran, because the
clock tree marks the lanes' clock nets as not to be touched. The script was
mended after the run, and the check then failed on the case at 79.8%.

Testbench after the runs
------------------------

The testbench was extended after both runs, with two runs more (``corners``
and ``records``) and sharper checks in four others, at commit ``84667cf``.
On the testbench of that work the mutants check caught 26 of 30 and 18 of
20 at the top and 26 of 30 and 17 of 20 at the lane, and coverage reached
100% of lines at both levels and 99.9% and 99.8% of branches. Those figures
come from runs of the mutants and coverage checks alone on the branches of
that work, before they were merged. On the merged testbench the bench
check passes at both levels, all twelve runs ending in BENCH PASS in 30.2 s
together at the top; its mutants and coverage have not been run whole since
the merge.

The survivors left at the top are a reply flag's reset value in lane 7 that
shows only while the host is held off, a verdict unit's address register
loaded every cycle (equivalent, since the address holds through an access),
an ``rx_rst_n`` synchronizer and the capture gate's linger counter, which
keep a clock gate open and cost power only, a lane state's reset, which the
state reaches anyway during the reset, and a wake hold one cycle longer.
At the lane they are the top byte of a counter that needs 2^24 events, a ``scan_mode``
gating that differs only in shift mode, the receive idle flag, which the
wake hold makes redundant, and an entry's valid bit held at 1 where it is
already 1, whose proof did not finish.
