Release 1.3
===========

Release 1.3 is release 1.2's RTL (release 1.1's with ``LANE_COUNTER_CLEAR``)
with four repairs, laid out once from synthesis at both levels. Release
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
