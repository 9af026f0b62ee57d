Top floorplan and placement, first pass
=======================================

This run built the top's floorplan, power grid and placement from the
scripts in ``flow/top`` and took them through global routing and a static
IR-drop estimate. No lane abstract existed yet, so every figure here rests on
a stand-in for ``due_lane`` and is an estimate. The stand-in was made in the
build folder and is not part of the repository. It has the lane's outline
(44.928 x 182.25 um), its port list and the pin order of the lane's
settings, M1 to M6 obstructions, M6 supply straps every 5.4 um, and timing
arcs equal to the lane port budgets (outputs 584 ps after the lane's clock
pin, inputs due 154 ps before it). The top netlist was synthesized by the
project's synthesis script from the top RTL in the working tree at commit
``c5ff85b``, with ``constraints/due_top.func.sdc`` and the stand-in's
Liberty. The SRAM views are typical only and carry the 10% derate of the
constraints.

The stages were run through ``flow/top/top.mk`` (``top-floorplan``,
``top-pdn``, ``top-place``, ``top-route-estimate``, ``top-ir`` and
``top-images``) with four threads. The whole sequence takes about a minute.

Floorplan
---------

.. image:: top_floorplan.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 426.384 x 270.000 um (1.58:1)
   * - Bands from the south
     - margin 8.64 um, lanes 182.25 um, strip 28.00 um, SRAM row 46.00 um,
       north margin 5.11 um
   * - Lane pitch, channel, side margin
     - 53.136 um, 8.208 um, 4.752 um
   * - Bank pin channel, gap between pairs, centre gap
     - 16.0 um, 2.16 um, 117.2 um
   * - Macros, top cells after placement
     - 76,821 um2, 4,627 um2
   * - Utilization
     - 72% of the core with the macros; the top's cells fill 21% of its
       21,802 um2 of rows

Placement
---------

.. image:: top_placement.png
   :width: 100%

Until the tree is built every clock is ideal, so each sink was given the
latency of the trunk budget: 200 ps at the regional gates, 250 ps at the
lane clock pins and 450 ps at every register and SRAM. Worst slack of each
group at SS with the 5% derate, after placement and after global routing:

.. list-table::
   :header-rows: 1

   * - Group
     - Placed (ps)
     - Global route (ps)
     - What limits it
   * - Enable of a regional gate
     - +174.3 (lane 7)
     - +126.2 (lane 7)
     - the gate's 250 ps early clock; the enable flop stands beside its gate
   * - Lane verdict to the request register
     - +260.3
     - +259.2
     - the lane's output budget
   * - Lane to descriptor SRAM inputs
     - +139.2
     - +121.3
     - the lane's output budget, two gates of the address select and the
       SRAM's setup
   * - Lane capture words to the strip registers
     - +41.0
     - +67.2
     - the lane's output budget and the strip register's pull towards the
       centre
   * - Strip registers to the crossbar's centre registers
     - +115.3
     - +10.7
     - about 190 um from lane 0 through the 8:1 select, still driven by
       minimum inverters before timing repair
   * - Centre registers to a bank's write data
     - -150.4 (bank 0)
     - +208.4 (bank 7)
     - about 200 um; the placement estimate prices it at the average layer,
       the global route puts it on M6
   * - Any bank input
     - -150.4 (bank 0)
     - +15.3 (bank 0)
     - ten levels of the host read arbitration into ``ce_in``

After global routing these paths miss, none of them in the groups above::

    u_capture.response_data      -175.5  from u_capture.host_bank[1], 102 um
    u_verdict3.response_data     -115.2  from u_bridge.verdict_descriptor
    u_verdict5.response_data      -67.7  from u_bridge.access_address[4]
    clockgate (inferred)          -53.1  from u_schedule_reader.period_slot[0]
    u_lane_port0.sched_data       -38.1  from u_schedule_reader.section_valid[0]
    u_lane_port1.response_valid   -22.7  from u_reset_control.u_core_reset_sync.tree[1]

The first is the host read of the capture banks, whose read data go through
an 8:1 select across the SRAM row into one register. The others are host
read-back, the schedule hand-over and the reset tree, each one cycle across
the die. They need a register at each end or a replicated tree in the RTL;
the floorplan cannot shorten them further.

Decisions
---------

Each change below was kept because of the figures beside it. The first two
were measured with a stand-in constraint file of the same clocks and port
budgets, before the project's top constraints existed.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Latency set on each sink, not only on the gates (a gate's latency
       reached every sink behind it)
     - descriptor SRAM inputs -30.6 ps
     - +154.4 ps
   * - Soft keep-out over the south margin (a lane 0 strip register was
       placed there, 200 um from its lane)
     - lane 0 capture words -8.6 ps
     - +154.3 ps
   * - M6 straps 0.16 um wide instead of 0.288 um
     - 4,393 tracks over, drop 0.96 / 0.99%
     - 2,914 tracks over, drop 1.05 / 1.13%
   * - Descriptor SRAM over the west end of its lane, against the east end
     - east: 4,087 tracks over
     - west: 2,700 tracks over
   * - Centre registers held in a 14.7 x 21 um box at the centre (a region
       over the whole centre gap kept all other cells out of it: 6.9% of
       the die over capacity)
     - a centre register beside bank 7, 489 um from lane 0's strip
       register: -56.2 ps placed, -82.5 ps routed
     - strip to centre +115.3 ps placed, +10.7 ps routed

Congestion and drop
-------------------

Global routing on M2 to M7 with the platform's 25% margin ends with 2,736
tracks over the reduced capacity on 2,646 gcell edges, and none over the full
capacity. Most of it is east-west (M6 1,793, M4 552, M2 371) in the strip and
the SRAM row, which are the only places where the top runs east to west. The
tightest spot, at 112%, is between the top edge of lane 5 and its
descriptor SRAM, where the lane's broadcast input pins leave the lane.
``track_budget.rpt`` counts, at each lane's centre line, the nets that cross
on M2, M4 and M6: at most 64% of the M4 tracks and 52% of the M6 tracks in
the strip, and 52% and 45% in the SRAM row.

The static drop with 40 bumps a rail (50 um arrays, 16 um pads) was 6.61 mV
on VDD (1.05%) at ``u_capture_sram7`` and 7.20 mV on VSS (1.14%) at
``u_desc_sram0``, both at corners of the die, against the top's share of
1.5%. Each SRAM was loaded with 2.5 mW and each lane with 1.6 W/mm2 of its
outline (13.1 mW), which is an assumption until the lane's power run exists.
The source points for sign-off are written to ``build/top/power/``.

Checks
------

The floorplan stops with an error when a macro of a band is missing, when a
lane channel would exceed 10 um, when a port has no place in the pin order
or when the crossbar's centre registers cannot be found; the power grid stops
when a bump has no strap of its net under its pad. Given the earlier stand-in
netlist, which has no centre registers, the floorplan ended as it should::

    Error: floorplan.tcl, 172 floorplan: no centre register of the capture crossbar found

Not done
--------

The real lane abstract, the clock tree, the scan swap and stitching, hold,
detailed routing and DRC of the grid were not run. Sign-off was not run on
this layout. The top's timing above has ideal clocks with budgeted latency,
so it says nothing yet about skew or insertion.

Placement with the routed lane's abstracts
------------------------------------------

The second run placed the top with the real abstracts of the routed lane
(``build/lane/abstract``, from the lane RTL with 16 match entries and local
clock gates, 26,172 cells) and the top netlist synthesized from the RTL of
the top as committed at 941e4e6 (23,120 cells, 8,323 registers,
406 clock gates, 15,010 um2 with the SRAMs). It was made with
``make top-synth top-floorplan top-pdn top-place top-route-estimate top-ir
top-images``.

The lane's routed outline (50.22 x 196.56 um) gives a die of 468.3 x
285.1 um (1.64:1). The core is 71.6% full with the macros, and the top's own
cells fill 16.2% of its rows.

The first placement read -792.9 ps at the eight new lane-wake synchronizers,
whose ``rx{k}_axis_tvalid`` inputs had no crossing bound and were timed as
``rx_clk{k}`` to ``core_clk`` paths, and -126.4 ps at ``scan_in[0]``, whose
functional-mode budget of 550 ps left no room for the lane's own input path.
The constraints now bound each ``tvalid`` to its synchronizer by one
``rx_clk`` period with hold unchecked, and give ``scan_in`` a nominal 100 ps
in functional mode, where the tester holds it static.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
   * - Placed, before the constraint fixes
     - -792.9
     - -6,575.6
     - not run
   * - Placed
     - 0
     - 0
     - not run
   * - Global route estimate
     - -84.4
     - -1,364.9
     - 325, on 320 gcell edges of the reduced capacity

At global route the worst paths run from the half-row request and beat
registers (``u_lane_half1.request_descriptor``, ``request_data``,
``sched_data``) to the far lanes and verdict units, up to about 200 um, and
from the time base's half registers to ``u_lane0`` and ``u_lane7``. The
top's placement has no timing repair yet, and these nets are driven by
minimum flops through the placer's buffers alone. The static IR estimate at
this placement is 0.58% on VDD and 1.14% on VSS, against the top's 1.5%.

.. image:: top_placement.png
   :width: 60%
