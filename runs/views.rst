Hand-off views
==============

``make views`` gathers the views of each level in ``build/views``, one
folder per level, and writes ``build/views/manifest.tsv``. ``make
check-views`` then reads each view once, as the engineer who receives it
would. This record holds two readings: that of release 1.1's views, first
below, and that of release 1.0's views, from which the rest of the record
comes.

Release 1.1's views
-------------------

``make signoff RELEASE=1`` at commit ``b50199f``, release 1.1, built the
views in a build folder that started empty (``runs/release_1_1.rst``).
``make check-views`` then read them there, on three threads, in 5 minutes
10 seconds, with nothing else running::

    check-views: PASS, every view in build/views was read

It was run with the checks of commit ``c7ac28e``, which changed the parasitics step as
below and touches no view. The manifest's first line names commit
``b50199f`` with one file not committed: the views were written while a
probe script under ``runs/scripts``, which no build step reads, was being
written.

.. list-table::
   :header-rows: 1

   * - Step
     - Found in release 1.1's views
   * - Manifest
     - 25 files, 671,313,379 bytes (lane 12 files, 228,711,501; top 13,
       442,601,878), every size and checksum as listed
   * - Sources
     - the 12 files that sign-off and the top's layout read are the views
   * - GDS, lane
     - 241 cells; 540 labels naming the LEF's 540 pins; 48.600 by 191.160 um
   * - GDS, top
     - 313 cells; 1,362 labels naming the LEF's 1,362 pins; 454.464 by
       282.960 um; ``due_lane`` placed 8 times and equal to the lane's GDS
       shape for shape; the two SRAM cells empty
   * - Timing, lane, SS/TT/FF
     - 538 pins in both views; 3 clocks; 89 port checks; worst setup
       +48.2/+76.5/+88.5 ps, worst hold +71.6/+44.3/+29.1 ps
   * - Timing, top, SS/TT/FF
     - 1,360 pins in both views; 225 port checks; worst setup
       +180.1/+200.6/+212.6 ps, worst hold +146.7/+102.6/+72.0 ps; the 16
       timed host port groups +269.3 to +482.2 ps of setup at SS, +422.7
       to +560.5 ps at TT and +505.4 to +604.9 ps at FF
   * - Parasitics, lane, SS/TT/FF
     - 29,812 nets in the netlist, 29,779 in the SPEF, every SPEF name
       found; the 33 driven nets without parasitics have no load: 30
       unloaded full-adder ``CON`` outputs and the unread input ports
       ``sched_data[63:61]``
   * - Parasitics, top, SS/TT/FF
     - 38,596 nets, 38,574 in the SPEF, every SPEF name found; the 26
       without parasitics have no load: 5 full-adder ``CON`` outputs, 13
       clock leaf buffers that drive nothing (``runs/release_1_1.rst``) and
       the 8 unread host input bits ``s_axil_wstrb[3:0]``,
       ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
   * - Host clocks, top, SS
     - every timed path from and to the 16 timed host port groups launches
       and captures on ``cfg_clk``; worst setup +174.2 ps, worst hold
       +97.2 ps

The first reading of these views failed in the six parasitics steps. The
views of release 1.1 carry OpenROAD's extraction, which writes no net for
an input port that nothing reads, and the step, which looked up the net of
each name in the annotation report, stopped on those ports (``unsupported
object type Port``; first reading at commit ``699fa9c``). The step now takes a port's net by the port's name,
and fails as before where such a net has a load. Its bad-input case
(``make check-views-case``) now also drops the net of the read port
``sched_data[0]`` from the lane's SS SPEF, and the step failed on it::

    views: FAIL parasitics due_lane SS: 1 nets with loads have no parasitics ({sched_data[0]}), 0 partly

Release 1.0's views
-------------------

The figures below come from both targets run at commit ``fe043c0``,
on the layout of release 1.0 (layout of commit ``c24695c``, lane 48.60 x
191.16 um, die 454.464 x 282.960 um, RTL of commit ``bf1b35a``). The
layout databases were copied from the release run's build and were not
laid out again: ``make views`` was given every layout output that it copies
as old (``make -o`` on the final GDS, database, DEF, netlist and SPEF of
each level, the abstracts and ``signoff/due_top.sources.toml``), so it only
copied the views and wrote the manifest. Its 24 files other than the new
constraints have the sizes and checksums of the release run's views.

What is handed off
------------------

Each level hands off the same set of twelve files, and the top one more:
the constraints that the chip reads with the top's Liberty views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``LEVEL.gds``
     - the routed DEF merged with the kit's cells; the top's also reads the
       routed lane GDS in place of the lane's abstract
   * - LEF abstract
     - ``LEVEL.lef``
     - the routed database
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the routed database and that corner's SPEF, each corner in a session
       of its own
   * - Netlist, DEF
     - ``LEVEL.v``, ``LEVEL.def``
     - the final stage
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the final stage's extraction
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/``
   * - SDC for the abstract, top only
     - ``due_top.abstract.func.sdc``
     - ``constraints/``

The lane's views are copies of the very files that sign-off and the top's
layout read (``signoff/due_lane.toml``, the ``due_lane`` macro of
``signoff/due_top.toml``, and ``LANE_LEF``, ``LANE_LIB`` and ``LANE_GDS``
of the top's make include). The check below compares their checksums.

Manifest
--------

The manifest is generated by ``flow/views_manifest.py`` and says so in
its first line, with the commit it was written from. It has one row per
file with its level, view, corner, mode, size, SHA-256 checksum, commit
and a note.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Bytes
   * - ``due_lane``
     - 12
     - 182,594,183
   * - ``due_top``
     - 13
     - 448,406,987
   * - Both
     - 25
     - 631,001,170

The kit's extraction rules hold a single process corner, so the three SPEF
files of a level are the same file under three names (``309922da...`` for
the lane, ``43aa6cfe...`` for the top). The manifest notes this on each
SPEF row, and on the row of ``due_top.abstract.func.sdc`` what that file is
for.

Estimates
---------

The lane holds no SRAM, and its views rest on the kit's cells alone. The
top's twenty SRAMs (twelve ``fakeram_256x64`` and eight
``fakeram7_128x64``) have a typical Liberty view only and no layout, so
the following are estimates or incomplete, and the manifest notes them:

* the top's Liberty at SS, TT and FF, whose SRAM arcs are typical at every
  corner, and every top timing figure below;
* the top's GDS, whose two SRAM cells are empty and are placed 20 times
  (their LEF pins and obstructions are all there is);
* the top's DEF, netlist and SPEF, which are complete as routed, but
  whose SRAM pins load typical capacitances in any timing made with them.

The kit has no LVS deck, so no GDS was compared with its netlist.

What the check read and found
-----------------------------

Every step writes its log to ``build/checks/views`` and passes only on its
own closing PASS line. A missing file, a report line it cannot read, a
crash or a mismatch fails the step. The timing, parasitics and host steps
run on three threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Read
     - Found
     - Result
   * - Manifest
     - ``manifest.tsv`` and the 25 files
     - every size and checksum matches
     - pass
   * - Sources
     - the 12 files that sign-off and the top's layout read
     - each is the same file as its view
     - pass
   * - GDS, lane
     - ``due_lane.gds`` in KLayout, ``due_lane.lef``
     - 241 cells; 540 labels on the top cell naming exactly the LEF's 540
       pins; outline 48.600 by 191.160 um, as the LEF's
     - pass
   * - GDS, top
     - ``due_top.gds``, ``due_top.lef``, ``due_lane.gds``
     - 312 cells; 1,362 labels naming the LEF's 1,362 pins; outline
       454.464 by 282.960 um, as the LEF's; ``due_lane`` placed 8 times
       and equal to the lane's own GDS shape for shape; the SRAM cells
       empty
     - pass
   * - Timing, lane, SS/TT/FF
     - ``due_lane.lef``, ``due_lane_C.lib``, ``due_lane.func.sdc``
     - 538 signal pins in both views; 3 clocks; 89 port checks; worst
       setup +47.9/+76.8/+88.6 ps, worst hold +73.9/+46.5/+30.1 ps
     - pass
   * - Timing, top, SS/TT/FF
     - ``due_top.lef``, ``due_top_C.lib``, ``due_top.func.sdc``, then
       ``due_top.abstract.func.sdc``
     - 1,360 signal pins in both views; 12 clocks; 225 port checks; worst
       setup +193.0/+213.8/+214.5 ps, worst hold +154.9/+113.7/+89.4 ps;
       the 16 host port groups meet setup with +193.0 to +496.6 ps at SS,
       +381.3 to +568.4 ps at TT and +484.4 to +609.7 ps at FF
     - pass (estimate)
   * - Parasitics, lane, SS/TT/FF
     - ``due_lane.v``, ``due_lane_C.spef``
     - 30,435 nets in the netlist, 30,405 in the SPEF, every SPEF name
       found; the 30 nets without parasitics are unloaded full-adder
       ``CON`` outputs
     - pass
   * - Parasitics, top, SS/TT/FF
     - ``due_top.v``, ``due_top_C.spef``, ``due_lane_C.lib``
     - 47,387 nets, 47,387 in the SPEF, every SPEF name found; the five
       drivers without parasitics are unloaded full-adder outputs (four
       ``CON``, one ``SN``)
     - pass
   * - Host clocks, top, SS
     - ``due_top.v``, ``due_top_SS.spef``, ``due_top.func.sdc``,
       ``due_lane_SS.lib``
     - every timed path from and to the 16 timed host port groups
       launches and captures on ``cfg_clk``; 8 host input bits reach no
       endpoint; 20 paths from the raw resets to the five handshakes;
       worst setup +80.8 ps, worst hold +87.9 ps
     - pass

``make check-views`` ended as below, after 6 minutes 12 seconds on three
threads while a sign-off run used the rest of the machine:

::

    check-views: PASS, every view in build/views was read

The same check on the release run's views, read at commit ``fde0a71``
before the change, failed in the three steps ``views-timing-due_top-SS``,
``-TT`` and ``-FF``, with the same figures as the earlier record of the
views of the layout of commit ``eb2908b``. The host port groups before and
after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release views, ``fde0a71``
     - With the abstract's constraints, ``fe043c0``
   * - Host ports, setup at SS
     - -620.8 to -317.2 ps
     - +193.0 to +496.6 ps
   * - Host ports, setup at TT
     - -432.5 to -245.4 ps
     - +381.3 to +568.4 ps
   * - Host ports, setup at FF
     - -329.4 to -204.1 ps
     - +484.4 to +609.7 ps
   * - Host ports, hold at SS, TT, FF
     - +221.1, +164.9, +131.2 ps at worst
     - the same
   * - Top ports but the host's
     - setup +193.7 ps at SS, hold +89.4 ps at FF
     - the same
   * - ``make check-views``
     - fail in 3 of 16 steps
     - pass in 17 of 17 steps

Each setup slack of a host port is 813.8 ps, one ``core_clk`` period,
better than before, and no other port changed.

Each timing step places the abstract once in a wrapper module with one
port for each pin, reads the kit's RVT buffers for the SDC's driving cell,
and reports the worst setup and hold slack of the paths from each input
group and to each output group, with ideal clocks. Each parasitics step
reads the kit's cells at the corner, the SRAMs' typical views and, for the
top, the lane's Liberty of the corner; ``read_spef`` warns of every name
that the netlist lacks, and ``report_parasitic_annotation`` lists the
driven nets without parasitics, which pass only where nothing reads them.

The top's functional SDC defines ``cfg_clk`` on the root clock gate's
output pin, which the abstract hides. The timing step reads that pin as
the abstract's ``cfg_clk_out`` pin, which carries the same clock out, and
says so in its log. The abstract's constraints then define ``cfg_clk``
again on that pin, from the abstract's ``core_clk`` pin as a chip does, and
that definition is the one the step times with.

Host interface of the top's abstract
------------------------------------

The top's Liberty views give the host pins these arcs, all referenced to
``core_clk``, the only clock pin of the cell:

* every ``s_axil_*`` input but eight has ``setup_rising`` and
  ``hold_rising`` arcs against ``core_clk`` (at SS and zero slew on both
  pins, ``s_axil_arvalid`` has 67.0 ps setup and 263.3 ps hold, and
  ``s_axil_wdata[0]`` -200.9 ps and 296.3 ps);
* ``s_axil_wstrb[3:0]``, ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
  have no arc, since nothing reads them;
* every output has ``rising_edge`` arcs from ``core_clk`` (at SS and zero
  slew, 772.7 to 935.8 ps at ``s_axil_wready`` into its smallest load);
* the five handshakes (``awready``, ``wready``, ``arready``, ``bvalid``,
  ``rvalid``) also have combinational arcs from ``core_rst_n`` and
  ``cfg_rst_n``, which force them low in a reset;
* ``cfg_clk_out`` has a combinational arc from ``core_clk`` (399.4 ps
  rising at SS).

Inside the top every one of these ports is on ``cfg_clk``, which rises on
every second rising edge of ``core_clk``. The block's constraints give the
ports 895 ps of its 1,627.6 ps period. Read against the view's
``core_clk`` arcs, an input launched on a ``cfg_clk`` edge was captured one
``core_clk`` period later, and an output launched on the ``core_clk`` edge
at 813.8 ps was captured on the ``cfg_clk`` edge at 1,627.6 ps. The
release's sign-off of the routed top, which times it flat, met every one
of these paths, so the miss was in how the view was read and not in the
layout.

A Liberty view cannot carry this. Its setup, hold and clock-to-output arcs
name one clock pin of the cell, and the only one on these paths is
``core_clk``, since ``cfg_clk`` is made inside. The view cannot say that
only every other edge of that pin launches or captures, and arcs shifted
by one period would also pass paths that the chip launches on ``core_clk``
at an edge where ``cfg_clk`` stays low. The relation is therefore handed off
as constraints, ``constraints/due_top.abstract.func.sdc``, which the chip
reads with the views after its own clocks:

* ``cfg_clk`` is generated on the instance's ``cfg_clk_out`` pin from its
  ``core_clk`` pin, with edges 1, 2 and 5 of ``core_clk``, so the view's
  arc gives its latency;
* inputs: setup 2 ``-end`` and hold 1 ``-end``, from ``cfg_clk`` to the
  host input pins, so data launched on a ``cfg_clk`` edge is captured at
  the next ``cfg_clk`` edge and held against the edge that launched it;
* outputs: setup 2 ``-start`` and hold 1 ``-start``, from the instance's
  ``core_clk`` pin through the host output pins to ``cfg_clk``, so the
  view's launch moves back to the ``cfg_clk`` edge. The reset arcs start
  at the reset pins and are left under the block's own bound.

No other pin is named. The worst host path in the step at SS, from its log:

::

    Startpoint: u_view (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: s_axil_wready (output port clocked by cfg_clk)
              0.0  813.8  813.8   clock core_clk (rise edge)
             489.6 1303.4 v u_view/s_axil_wready (due_top)
                     1303.4   data arrival time
              0.0 2441.4 2441.4   clock cfg_clk (rise edge)
               -50.0 2391.4   clock uncertainty
              -895.0 1496.4   output external delay
                     1496.4   data required time
                      193.0   slack (MET)

The timer shows the pair of edges one ``core_clk`` period later than 0 and
1,627.6 ps; they are 1,627.6 ps apart, which is what the two-cycle path
asks. The hold checks stay on the same edge, so the hold slacks did not
change. Without ``-master_clock``, a generated clock whose source is the
abstract's ``core_clk`` pin gave no answer: the timing step was stopped
after 35 minutes, and ``openroad`` and ``sta`` each gave none within a
minute in a smaller session. The file therefore names the chip's clock at
that pin (``core_clk`` unless ``due_top_core_clock`` is set first).

The two-cycle paths are exact only if every register behind the host
pins is on ``cfg_clk``. The host step (``checks/views_host.tcl``) reads the
routed top's netlist and SPEF from the views at SS, with the lane's
Liberty view and the block's own functional SDC, propagated clocks and the
trees as built. For each host port group it asks the timer for any path
launched on one of the other eleven clocks through the group's inputs,
captured on one of them from its inputs, captured on one of them at its
outputs, or launched on one of them to its outputs, and for each bit the
paths on ``cfg_clk`` and their clocks. A path to an output that starts at
an input port is listed apart, since its launch is that port's input delay
and not a register. It found:

::

    views: host input  s_axil_wdata     32 bits, 32 timed on cfg_clk only, worst setup   454.5 hold    87.9
    views: host output s_axil_rdata     32 bits, 32 timed on cfg_clk only, worst setup   101.1 hold   411.0
    views: host output s_axil_wready     1 bits,  1 timed on cfg_clk only, worst setup    80.8 hold   407.4
    views:   s_axil_wready: port path core_rst_n (core_clk) to s_axil_wready (cfg_clk), slack 220.9
    views: 8 host ports reach no endpoint: s_axil_araddr[1], s_axil_araddr[0], s_axil_awaddr[1], s_axil_awaddr[0], s_axil_wstrb[3], s_axil_wstrb[2], s_axil_wstrb[1], s_axil_wstrb[0]
    views: 20 paths to host outputs start at input ports
    views: PASS host due_top SS, every timed path from and to the 16 timed host port groups launches and captures on cfg_clk

The 20 port paths are the raw resets' paths to the five handshakes, two
from ``core_rst_n`` and two from ``cfg_rst_n`` to each, which the block's
SDC bounds by its 1,627.6 ps ``set_max_delay``.

Bad views
---------

``make check-views-case`` copies the lane's folder and the manifest to
``build/checks/views_case``, cuts ``due_lane_TT.spef`` at 20,000,000 bytes
and removes the ``cfg_valid`` pin from ``due_lane.lef``, then runs the
check on the lane alone. It then runs the host step on the top's SPEF with
a netlist in which the clock pin of ``u_host.state[0]$_DFFE_PP_`` is
moved onto the ``core_clk`` port, and with the functional SDC followed by
an input delay on ``core_clk`` at ``s_axil_rready`` and an output delay on
``core_clk`` at ``s_axil_bresp``. Run at commit ``fe043c0`` (4 minutes 8
seconds), the check failed, as it must, and named every fault:

::

    manifest: FAIL 15 files differ from the manifest or are missing from one side: due_lane/due_lane.lef, due_lane/due_lane_TT.spef, ...
    views: FAIL sources: 4 of 12 files differ from their views
    views: FAIL gds due_lane: pins differ: 0 in the LEF alone [], 1 labels in the GDS alone ['cfg_valid']
    views: FAIL timing due_lane SS: pins differ: 0 in the LEF alone (), 1 in the Liberty alone (cfg_valid)
    views: FAIL parasitics due_lane TT: the SPEF was not read: Error: 1670 .../due_lane_TT.spef line 834125, syntax error
    views: MISS s_axil_arvalid: s_axil_arvalid (cfg_clk) to u_host.state[0]$_DFFE_PP_/D (core_clk)
    views: MISS s_axil_rready: s_axil_rready (core_clk) to u_host.handshake$_DFF_P_/D (cfg_clk)
    views: MISS s_axil_bresp: u_host.s_axil_bresp[0]$_DFFE_PP_/QN (cfg_clk) to s_axil_bresp[0] (core_clk)
    views: FAIL host due_top SS: 5 host port groups have paths on a clock other than cfg_clk: s_axil_arvalid, s_axil_awvalid, s_axil_bresp, s_axil_rready, s_axil_wvalid

The manifest step also counts the top's thirteen files, which the case does
not copy.

Not checked
-----------

* No LVS of either GDS, since the kit has no LVS deck, and no DRC here
  (the sign-off runs hold the DRC figures).
* The SRAM timing, which is typical only, and the SRAM layout, which does
  not exist.
* The ``shift`` SDC of either level, which no step reads, and the DEF,
  which is only compared by checksum with the files sign-off reads.
* The Liberty power and leakage data, and the timing of the abstracts with
  propagated clocks from a chip's tree. The abstract's constraints are
  read with ideal clocks only, so the latency of the generated ``cfg_clk``
  through the view's ``cfg_clk_out`` arc is not exercised, and they are read
  by OpenROAD's timer alone.
* The host step reads SS alone, since the clocks of a path do not change
  with the corner. The register that its case moves is named as in the
  layout of release 1.0.
* The netlists' filler, decap and tap cells, which have no Liberty view
  and are read as black boxes.
