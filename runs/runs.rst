Runs
====

Each row is one run that decided something. Setup figures are at SS
(0.63 V, 100 C) with the 5% derate and the constraints' uncertainty; hold is
the worst over SS and FF. "Ideal" marks timing with ideal clocks, before the
clock tree. Overflow is that of global routing, in tracks. The DRC count is
the router's own; the sign-off runs add the kit's deck on a third of each
level's windows (``signoff.rst``). Every figure that
rests on the fakeram views is an estimate, because they have typical timing
only. The record of each run is named in the last column.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane, synthesis, 32 entries
     - 662ae83
     - -84 (estimate)
     -
     -
     -
     -
     - 44,598 cells, 6,494 um2
     - ``synthesis.rst``
   * - lane, synthesis, 16 entries
     - 4c9ae75
     - -36 (estimate)
     -
     -
     -
     -
     - 35,410 cells, 5,148 um2
     - ``synthesis.rst``
   * - lane, synthesis, 16 entries, local clock gates
     - 7cd9231
     - -1 (estimate)
     -
     -
     -
     -
     - 26,172 cells, 4,508 um2
     - ``synthesis.rst``
   * - top, synthesis, lanes as black boxes
     - 941e4e6
     - met within 3 (estimate)
     -
     -
     -
     -
     - 23,120 cells, 15,010 um2 with SRAMs
     - ``top_placement.rst``
   * - lane, placed, 32 entries
     - d1babd2
     - -56.5 (ideal)
     - -642.8
     - -9.0 (ideal)
     - not run
     - not run
     - 7,751 um2 of cells, 56.2%
     - ``lane_placement.rst``
   * - lane, placed, 16 entries
     - c632b04
     - -43.3 (ideal), +11.1 between registers
     - -100.9
     - +18.3 (ideal)
     - not run
     - not run
     - 5,400 um2 of cells, 56%
     - ``lane_route.rst``
   * - lane, routed and extracted, 16 entries
     - c632b04
     - +6.0
     - 0
     - +14.8
     - 0
     - 0
     - 5,909 um2 of cells, 62%
     - ``lane_route.rst``
   * - top, placed, stand-in lane
     - c5ff85b
     - -179.9 (ideal)
     - -1,663
     - not run
     - 2,736 (reduced capacity)
     - not run
     - 4,627 um2 of cells, 21% of rows
     - ``top_placement.rst``
   * - top, placed, routed lane's abstracts
     - 941e4e6
     - 0 (ideal)
     - 0
     - not run
     - 325 (reduced capacity)
     - not run
     - 16.2% of rows, 71.6% of the core with macros
     - ``top_placement.rst``
   * - top, global route estimate, routed lane's abstracts
     - 941e4e6
     - -84.4 (ideal)
     - -1,364.9
     - not run
     - 325 (reduced capacity)
     - not run
     -
     - ``top_placement.rst``
   * - lane, routed and extracted, sign-off run
     - bf1b35a
     - +31.3
     - 0
     - +9.7
     - 0
     - 0
     - 5,850 um2 of cells, 61.6%
     - ``signoff.rst``
   * - top, global route, routed lane's abstracts
     - bf1b35a
     - +22.5
     - 0
     - +14.4
     - 0 (1 before a full second pass)
     - not run
     - 96,395 um2 with macros, 72%
     - ``top_route.rst``
   * - top, routed before the ECO stage
     - bf1b35a
     - -6.6
     - -6.6
     - +9.5
     - 0
     - 0
     - 96,441 um2 with macros, 72%
     - ``top_route.rst``
   * - top, routed after the ECO stage, flow's extraction
     - bf1b35a
     - +10.7
     - 0
     - +13.7
     - 0
     - 0
     - 783 hold cells added
     - ``top_route.rst``
   * - top, sign-off run
     - bf1b35a
     - +23.4
     - 0
     - +13.3
     - 0
     - 0
     - 5,996 um2 of the top's own cells
     - ``signoff.rst``
   * - lane, matcher unit test of a header every cycle, 16, 32 and 48 entries
     - bf1b35a
     -
     -
     -
     -
     -
     - 1.000 cycles a header (simulation, no area)
     - ``matcher_rate.rst``
   * - CI on a clean clone, 1,500 s (3,478 s at 11077fb; 1,037 s at c61c4c4 on an idle machine)
     - c73028d
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - both levels, hand-off views of the layout of eb2908b read by ``make
       check-views``
     - bf1b35a
     - lane +47.9 at its ports; top -620.8 on the host ports of its
       abstract (estimate)
     - not run
     - lane +30.1; top +89.4 (estimate)
     -
     - not run
     - 24 files, 630,998,457 bytes
     - ``views.rst``
   * - both levels, hand-off views of release 1.0 with the top abstract's
       constraints, read by ``make check-views`` at fe043c0
     - bf1b35a
     - lane +47.9 at its ports; top +193.0 on its abstract, the host
       ports +193.0 to +496.6 (estimate)
     - not run
     - lane +30.1; top +89.4 (estimate)
     -
     - not run
     - 25 files, 631,001,170 bytes
     - ``views.rst``
   * - lane, routed, hold repaired once at 10 ps between registers and
       20 ps on the ports, outline 48.60 x 191.16 um
     - bf1b35a
     - +13.5 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - 1,604 hold cells, 30,015 placed, 61.7%
     - ``hold_cells.rst``
   * - top, routed, trunk and padding to the clock tree budget, run 4 of
       the second pass
     - bf1b35a
     - +10.5 (flow)
     - 0
     - +11.8 (flow)
     - 0
     - 0
     - die 454.464 x 282.960 um, 11,818 hold cells
     - ``top_clock_budget.rst``
   * - lane, release 1.0 sign-off run, SIGNOFF PASS
     - bf1b35a
     - +13.7
     - 0
     - +7.7
     - 0
     - 0
     - 5,512.6 um2, 61.7%
     - ``release.rst``
   * - top, release 1.0 sign-off run, SIGNOFF PASS
     - bf1b35a
     - +22.5
     - 0
     - +11.8
     - 0
     - 0
     - 6,427.7 um2 of the top's own cells, die 128,595 um2
     - ``release.rst``
   * - lane, release 1.0 run with the release bars at ``fde0a71``,
       SIGNOFF PASS, record check 19 of 19
     - bf1b35a
     - +13.7
     - 0
     - +7.7
     - 0
     - 0
     - 5,512.6 um2, 61.7%
     - ``release.rst``
   * - top, release 1.0 run with the release bars at ``fde0a71``,
       SIGNOFF PASS, record check 19 of 19
     - bf1b35a
     - +22.5
     - 0
     - +11.8
     - 0
     - 0
     - 6,427.7 um2 of the top's own cells, die 128,595 um2
     - ``release.rst``
   * - both levels, mutants check alone after the new tests, commit
       ``d75cc6d``
     - bf1b35a
     -
     -
     -
     -
     -
     - caught: lane 27 of 30 and 19 of 20, top 26 of 30 and 18 of 20
     - ``mutants.rst``
   * - top, routed, hold repair of missed ends only, chains ordered by
       arrival, bank region aimed earlier (commit 7f894c2, four threads)
     - bf1b35a
     - +11.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 3,648 hold cells of 34,757 placed instances
     - ``top_hold_study.rst``
   * - top, the same change at ``69118aa``, eight threads, sign-off run
       at the top, SIGNOFF FAIL on hold at four SRAM pins
     - bf1b35a
     - +21.2
     - 0
     - -0.8
     - 0
     - 0
     - 3,648 hold cells of 34,757 placed instances, 5,890.4 um2
     - ``top_hold_study.rst``
   * - top, the study's layout built again at ``69118aa``, sign-off slack
       check alone, the flow's timer on both SPEFs
     - bf1b35a
     - +21.2
     - 0
     - -0.8 (flow: +10.1 on its own SPEF, -0.8 on sign-off's)
     - 0
     -
     - 3,648 hold cells of 34,757 placed instances
     - ``flow_signoff_hold.rst``
   * - top, routed from the release's repair stage, missed-only repair,
       sign-off's extraction, global route hold repair kept (commit
       ``23163b4``)
     - bf1b35a
     - 0 or better (flow)
     - 0
     - +10.0 (flow)
     - 0
     - 0
     - 4,212 hold cells of 35,262 placed instances (11.9%)
     - ``hold_repair.rst``
   * - top, as above with SRAM leg repeaters and no hold repair at the
       global route (commit ``6996b3d``), sign-off slack and electrical
       checks alone
     - bf1b35a
     - +14.8
     - 0
     - +9.7 (flow +10.1)
     - 0
     - 0
     - 3,364 hold cells of 34,380 placed instances (9.8%), 5,845.8 um2
     - ``hold_repair.rst``
   * - lane, missed-only hold repair, sign-off's extraction (commit
       ``23163b4``), sign-off slack and electrical checks alone
     - bf1b35a
     - +13.6
     - 0
     - +6.7
     - 0
     - 0
     - 981 hold cells of 29,392 placed instances (3.3%), 61.3%
     - ``hold_repair.rst``
   * - both levels, first recording run at ``b953cc8``, SIGNOFF PASS at
       both, clock check missed the top region by 5 ps
     - bf1b35a
     - lane +13.6, top +5.6
     - 0
     - lane +6.7, top +9.6
     - 0
     - 0
     - top 3,075 hold cells of 34,003 placed instances (9.0%)
     - ``hold_repair.rst``
   * - lane, release 1.1 recording run at ``0b8d103``, SIGNOFF PASS
     - bf1b35a
     - +13.6
     - 0
     - +6.7
     - 0
     - 0
     - 5,476.0 um2, 61.3%, 981 hold cells of 29,392 (3.3%)
     - ``release_1_1.rst``
   * - top, release 1.1 recording run at ``0b8d103``, SIGNOFF PASS, every
       project check passing
     - bf1b35a
     - +16.2
     - 0
     - +9.6
     - 0
     - 0
     - 5,828.6 um2 of the top's own cells, 3,093 hold cells of 34,102 (9.1%)
     - ``release_1_1.rst``
   * - both levels, release 1.1 release run at ``b50199f``, ``make signoff
       RELEASE=1`` from an empty build folder, SIGNOFF PASS at both with the
       release bars, every project check passing
     - bf1b35a
     - lane +13.6, top +16.2
     - 0
     - lane +6.7, top +9.6
     - 0
     - 0
     - the recording run's layout and figures, to the digit
     - ``release_1_1.rst``
   * - both levels, hand-off views of release 1.1, read by ``make
       check-views`` with the checks of c7ac28e
     - bf1b35a
     - lane +48.2 at its ports; top +180.1 on its abstract, the host
       ports +269.3 to +482.2 (estimate)
     - not run
     - lane +29.1; top +72.0 (estimate)
     -
     - not run
     - 25 files, 671,313,379 bytes
     - ``views.rst``
   * - top, release 1.1's layout timed in the flow's timer with SS and FF
       loaded and with FF alone, against sign-off's ends
     - bf1b35a
     -
     -
     - registers +3.49 better than sign-off with both corners, +0.96 with
       FF alone
     -
     -
     -
     - ``flow_signoff_hold.rst``
   * - top, release 1.2 ECO on release 1.1's routed top: edit, repair at
       SS and at FF, each alone, flow's timing on sign-off's extraction
     - bf1b35a with ``eco/rtl.patch``
     - +11.4
     - 0
     - +10.0
     - 0
     - 0
     - 155 cells added, 50 removed, none moved; 551 nets routed again
     - ``eco_1_2.rst``
   * - top, release 1.2 ECO, whole sign-off run of its configuration on
       the development build, then its function checks again with the
       testbench patch's check against mutant 96
     - bf1b35a with ``eco/rtl.patch``
     - +12.3
     - 0
     - +9.6
     -
     - sign-off deck passed on 267 of 1,334 windows
     - 30 checks passed, ``record`` failed for want of the ECO's rows;
       mutants 26 of 30 and 19 of 20
     - ``eco_1_2.rst``
   * - both levels, release 1.2 recording run: ``make signoff`` from an
       empty build folder, lane and the ECO's top to GDS and views, sign-off
       with ``--record``, own checks
     - bf1b35a with ``eco/rtl.patch``
     - lane +13.6, top +12.3
     - 0
     - lane +6.7, top +9.6
     -
     - sign-off deck passed at both levels
     - SIGNOFF PASS due_lane (26 passed) and due_top_eco (29 passed)
     - ``eco_1_2.rst``
   * - lane, repaired RTL (release 1.3), synthesis
     - 9ecf002
     - -47 (estimate)
     -
     -
     -
     -
     - 27,584 cells, 9,532 registers, 4,776 um2
     - ``release_1_3.rst``
   * - top, repaired RTL, global route, development runs
     - 7a02f78 to 9ecf002
     - 0 (flow)
     - 0
     -
     - 3 at first, 0 after the receive clocks' short root nets lost the
       wide rule
     -
     - 96,491 um2, 73%
     - ``release_1_3.rst``
   * - both levels, release 1.3 recording run: ``make signoff`` on the
       development build of its commit, sign-off with ``--record``, own
       checks
     - 9594a5a
     - lane +10.8, top +8.6
     - 0
     - lane +7.0, top +10.0
     - 0
     - sign-off deck passed at both levels
     - SIGNOFF PASS due_lane (27 passed) and due_top (29 passed); placed
       30,728 a lane and 37,389 in the top
     - ``release_1_3.rst``
   * - both levels, release 1.3 release run: ``make signoff RELEASE=1``
       from an empty build folder
     - f16d05e
     - lane +10.8, top +8.6
     - 0
     - lane +7.0, top +10.0
     - 0
     - sign-off deck passed at both levels
     - SIGNOFF PASS due_lane (28 passed) and due_top (30 passed), record
       19 of 19 at each level; the recording run's DEF and netlists
     - ``release_1_3.rst``
   * - lane, mended matcher (release 1.4), synthesis
     - fe0c3f9
     - -50 (estimate)
     -
     -
     -
     -
     - 28,607 cells, 9,532 registers, 4,883 um2
     - ``release_1_4.rst``
   * - both levels, release 1.4 recording run: ``make signoff`` on the
       development build of its commit
     - fe0c3f9
     - lane +16.4
     - 0
     - lane +8.0
     - 0
     - sign-off deck passed at the lane
     - SIGNOFF PASS due_lane (27 passed); the top's own ``make
       check-clocks`` failed (top region 384.8 to 470.6 ps at SS), and the
       run was stopped in the top's flat timing
     - ``release_1_4.rst``
   * - top, release 1.4 recording run: ``make signoff SIGNOFF_LEVELS=top``
       on the development build, then the top's sign-off again alone
     - b3f185f
     - top +23.9
     - 0
     - top +9.7
     - 0
     - sign-off deck passed at the top
     - SIGNOFF PASS due_top (29 passed) in its second sign-off run, every
       own check passed; placed 31,916 a lane and 37,570 in the top
     - ``release_1_4.rst``
   * - both levels, release 1.4 release run: ``make signoff RELEASE=1``
       from an empty build folder
     - 6daee6a
     - lane +16.4, top +23.9
     - 0
     - lane +8.0, top +9.7
     - 0
     - sign-off deck passed at both levels
     - SIGNOFF PASS due_lane (28 passed) and due_top (30 passed), record 19 of 19 at the lane and 19 of 19 at the top; the development builds' DEF and netlists
     - ``release_1_4.rst``

The lane's placed figure of -43.3 ps is on its four ``scan_out`` ports in
the functional mode, where the end lockup latch opens on the falling edge;
every register-to-register path of the placed lane meets with +11.1 ps, and
the clock tree stage closes the ports (+6.0 ps routed).

The matcher's rate is a simulation figure, so its row has no timing and gives
the measured cycles a header in the area column. The mutants row likewise
gives the mutants caught in that column.
