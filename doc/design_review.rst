Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show with a failing case. Every finding below held, and the design carries
its fix. The documents Specification and Interface describe the design as
fixed.

A run is named by its testbench selection (``+test=NAME``) or by the flow
stage or script that covers it. "Planned" means that the test or run does
not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header read at the window's last tick found its entry retired one
       tick later, so no section could be judged late, and a long section's
       PRBs and descriptor read landed on the next section to reuse the
       index.
     - serious
     - A late grace, retirement only when no header or PRB of the entry is in
       the pipeline, a hit that wins over a retirement, and reuse only after
       the receive record is written.
     - ``verdicts``: headers at the window end, at the end of the grace and
       one tick later, a 255-PRB section across its window close, reuse with
       the table full, each checked in the verdict counters and the receive
       records, and an unanswered section whose ``MISSING`` verdict must
       commit within 48 ticks of its end while its table is full; unit
       bench of the match path, with retirement within 12 cycles of the
       end with the table full and under allocations at the entries'
       sweep's own pace (``retire_full``, ``retire_rhythm``)
   * - R2
     - The schedule of 512 sections could not hold one frame of a single
       eAxC at 30 kHz, which has 280 symbols.
     - serious
     - The schedule describes a repeating period of whole slots, with ticks
       relative to the period start.
     - ``schedule``: several periods of a full half of 256 sections over
       eight lanes, every C-plane message and verdict checked
   * - R3
     - A swap of halves at the frame boundary came after the old half had
       already handed over sections of the next frame, so two entries with
       one key could meet in a table.
     - serious
     - The swap takes effect when the reader's walk of each lane wraps to
       the head of its list, and a status bit shows the active half once
       every walk has taken it.
     - ``schedule``: a swap at the largest advance, no section of the old
       half after it, no key allocated twice
   * - R4
     - A symbol start minus an advance gave a 24-bit issue time that was
       never reached, a window past the frame end judged an on-time arrival
       late, and an early ``frame_sync`` skipped issue times.
     - serious
     - One free-running 32-bit tick count compared by modular differences,
       issue when the time is reached or passed, and skipped sections
       dropped and counted.
     - ``time``: issue and windows across the frame wrap and the 32-bit
       wrap, early, late and missing ``frame_sync``
   * - R5
     - Stopping a lane left a host write without ``BVALID``, froze
       ``sched_ready`` so that every lane stopped issuing, cut a C-plane
       message without ``tlast`` and filled the receive FIFO uncounted.
     - serious
     - An active state separate from the clock enable, the gate held open
       while the lane is busy or an access is pending, sections sent only to
       active lanes, and whole frames dropped and counted while inactive.
     - ``stop`` and ``host``: access to a stopped lane, stop and start in
       mid-frame with traffic on the other lanes, a section for every lane
       while one is stopped
   * - R6
     - A 64-bit FIFO read gave one PRB every 3.5 cycles and a 64-bit sample
       output one every 6, against one every 2.
     - serious
     - The FIFO read takes two words a cycle, the parser 16 bytes, the
       decompressor gives 192 bits a cycle, and only a lane being captured
       sees back-pressure.
     - ``capacity``: cycles per PRB and per header
   * - R7
     - ``core_rst_n`` reset only one side of each lane FIFO, so a pointer
       jump across three Gray bits could be misread, stale words were read
       again and the transmit side saw 23 words in a 16-word FIFO, while
       ``tready`` stayed high and the divider could cut a runt ``cfg_clk``
       pulse.
     - serious
     - Each reset flushes both sides, a side stays in reset until both are
       out, handshake outputs are forced low at assertion, and ``cfg_clk`` is
       stopped by its gate.
     - ``resets`` and ``reset_min``: core reset alone in mid-traffic with the
       FIFOs partly full, the first access after it, each reset at its
       minimum length in each cycle of a FIFO transfer, with the host
       handshakes checked low in every cycle of a host or core reset; unit
       benches of both lane FIFOs under each reset
   * - R8
     - In shift the ``cfg_clk`` flops ran at half ``scan_clk`` or not at
       all, flops with an asynchronous reset fell out of the chains, and
       nothing held the resets inactive.
     - serious
     - ``cfg_clk`` comes from a gate whose test enable is ``scan_en``, state
       flops take synchronous resets, and ``scan_mode`` holds every reset
       inactive.
     - scan shift simulation through every chain of the routed netlists
       (``make check-scan-shift-lane``, ``make check-scan-shift-top``): the
       lane's four chains and the top's six chains shift every pattern bit
       back, with every flop on a chain (``runs/signoff.rst``); the cells
       outside the chains are listed in ``checks/scan_flops_lane.rst`` and
       ``checks/scan_flops_top.rst``
   * - R9
     - Enable flops clocked at the trunk taps (about 200 ps) against lane
       flops at about 480 ps gave 280 ps of block-wide skew, and the
       ``cfg_clk`` divider at the root did the same.
     - serious
     - The enable flops and the ``cfg_clk`` toggle flop are clocked in the
       leaf window and placed beside their gates.
     - skew script over every ``core_clk`` register (``make check-clocks``,
       66 ps block-wide on the routed top, limit 100 ps); each enable path's
       slack against its own gate's arrival is reported by the top's final
       stage, 270 to 350 ps on the routed top (``runs/top_route.rst``)
   * - R10
     - With the kit's flop figures and the derate, a crossbar path from lane
       0 to the easternmost bank (about 400 um) needed 727 to 847 ps of the
       813.8 ps period.
     - serious
     - The budget uses the kit's figures, and a crossbar register in the
       centre gap keeps every hop under about 250 um.
     - placed timing of the top at SS, crossbar paths reported (``runs/top_placement.rst``)
   * - R11
     - The crossbar's 462 to 528 wires and about 270 broadcast wires met
       about 570 M4 and M6 tracks in the strip beside the descriptor SRAMs.
     - serious
     - The crossbar runs on M6 over the SRAM row, and a track budget for each
       lane column is checked against the congestion map.
     - the top's global route estimate, congestion map and track count per lane column (``runs/top_placement.rst``)
   * - R12
     - One alternating 50 um bump array gave each rail one bump per
       5,000 um2, which scales the kit's measured 2.7% drop to 3 to 6% in the
       SRAM band.
     - serious
     - One 50 um array for each rail, interleaved, sources on the strap
       footprint under each bump, wide M8 and M9 straps, and the 2% split as
       0.5% for the lane and 1.5% for the top.
     - the top's static drop at placement from the bump sources, 0.58% VDD and 1.14% VSS (``runs/top_placement.rst``, an estimate); sign-off's ir check at both levels (planned)
   * - R13
     - The top's grid on M7 to M9 reached neither its own cells nor the
       SRAMs' M4 supply pins.
     - serious
     - M1 and M2 rails and M5 and M6 straps in the top's regions, and macro
       grids over the SRAMs.
     - the power grid check of the top's grid stage, both rails connected (``runs/top_placement.rst``); sign-off's grid and macros checks (planned)
   * - R14
     - A core sized for 62% at the first synthesis would finish at 73 to 84%
       after scan and the clock tree and repair.
     - serious
     - The core is sized for 62% of the final placed cells, first as the scan
       netlist's area times 1.15, then from the first routed lane.
     - utilization check of the lane at placement and after routing (``runs/lane_placement.rst``, ``runs/lane_route.rst``); the top's not yet
   * - R15
     - The SRAM row was exactly the 42 um macro height, with no room for a
       halo.
     - minor
     - A 46 um row.
     - the top's floorplan places a 46 um SRAM row with 1 um halos (``runs/top_placement.rst``); sign-off's macros check (planned)

Second review
-------------

A second review of the plan found six more cases. Each held for the plan
and is fixed in the design as the document Interface now specifies.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The match key repeated every subframe, so one header could hit two
       entries a subframe apart.
     - serious
     - The key's 12 time bits are subframe, slot and symbol, 4 bits each,
       larger IDs are malformed, and the register limits keep an entry's
       life under 10 ms.
     - ``verdicts``: IDs one over each limit are malformed and the largest
       that fit (subframe 9, slot 15, symbol 13) are judged. At a 900 us
       advance, one key's sections in subframes 3 and 4 are both valid when
       subframe 3's answer arrives. That answer is judged on time on its own
       entry, subframe 4's answers early and then on time on the other, each
       checked by entry number, counters and receive record. The tick count
       is loaded forward over the idle time between issues.
   * - S2
     - A lane with a short advance held up the shared schedule reader, so
       the other lanes issued late.
     - serious
     - The schedule is ordered by issue time, and the reader keeps one walk
       of the list for each lane. A walk sends its lane's sections a short
       lead (``SCHED_LEAD``) ahead of their issue ticks, the lane waits for
       the issue tick, and a lane that holds four sections delays only its
       own walk.
     - ``schedule``, which fails on the single walk of release 1.2 and
       passes on the walks: advances from 300 to 1,140 ticks, lane 0 with five sections a symbol,
       one more than it holds, on symbols 700 ticks apart with a
       ``SCHED_LEAD`` of 500, lane 7 with two and lane 3 with one a tick
       after lane 0's five. Then lane 4 takes twelve sections of one issue
       tick with one of lane 5 40 ticks later, and after that lane 4's MAC
       holds ``tready`` low while lane 5 takes every fourth section of a
       list 50 ticks apart. Every C-plane message of a lane that is not held
       up must start within 40 ticks of its issue tick, or of the message
       before it on its lane, and no section of such a lane is skipped or
       finds its table full.
   * - S3
     - A stopped lane missed resets because its clock gate stayed closed.
     - serious
     - The gate is held open during every reset that reaches the lane and
       for 64 cycles after it.
     - ``resets``: lane 6, stopped, idle and gated with its receive FIFO
       pointers mid-range, takes ``rx_rst_n6`` alone and later ``core_rst_n``.
       After each, a frame offered while stopped is taken whole and counted,
       the restarted lane judges the next frame alone, and ``tready`` never
       falls. ``stop`` sends frames to lanes with closed gates. The top's
       unit bench holds each lane gate open through every reset.
   * - S4
     - Stopping a lane gave false ``MISSING`` verdicts for sections already
       issued.
     - serious
     - The ``DRAINING`` state, which keeps receiving and judging until no
       entry is valid.
     - ``stop``: lane 4 stops with one section outstanding, reads
       ``DRAINING`` with one valid entry, and the answer inside the window is
       judged ``ON_TIME`` and credited in the receive record, with no
       ``MISSING``
   * - S5
     - ``core_rst_n`` in mid-message joined two C-plane messages in one
       Ethernet frame.
     - serious
     - A message starts only when it is whole in the FIFO, and the transmit
       side finishes a message that it has started.
     - ``resets``: ``core_rst_n`` alone while lane 0's MAC holds ``tready``
       low two words into a message and the core side of the transmit FIFO
       is held full inside the fourth message behind it. The MAC then gets
       the started message whole and every later frame is one issued
       message. The transmit FIFO's unit bench checks whole messages after a
       core reset alone in mid-message.
   * - S6
     - ``cfg_rst_n`` had no effect while ``core_rst_n`` stopped ``cfg_clk``.
     - serious
     - ``cfg_rst_n`` is also sampled on the free-running ``core_clk``, and
       the internal configuration reset is held until ``cfg_clk`` has run 16
       cycles.
     - At power-up both resets are released in one cycle (``reset_min``),
       ``cfg_rst_n`` 40 cycles before ``core_rst_n`` (``host``) and 40 cycles
       after it (``resets``). The host handshakes must stay low while either
       reset is asserted, no response may come unasked, and every register
       reads its reset value. ``resets`` and ``reset_min`` also assert both in
       mid-traffic, at minimum length, released together and in random
       order. These runs pass from zero, all-ones and random start states in
       both simulators. The top's unit bench applies ``cfg_rst_n`` alone and
       inside ``core_rst_n``.
