Flow against sign-off hold
==========================

The top of the hold study (``runs/top_hold_study.rst``, commit ``69118aa``)
failed sign-off hold by 0.84 ps at four capture SRAM pins, which the flow's
final timing read at +12.9 to +15.4 ps. This record finds the difference.
The flow timed its routed wires on the layout tool's own extraction, while
sign-off extracts them afresh with OpenROAD's extractor. The two read one
long clock wire 10.7 ps apart. The flow now times both levels' routed wires
on an extraction made as sign-off makes it.

The study's layout
------------------

The study's top was built again at ``69118aa`` from the release run's
``repair.odb`` with eight threads, in a checkout of that commit whose lane
views were the release run's::

    make THREADS=8 -o build/top/repair.odb ... build/top/final/due_top.odb
    signoff run signoff/due_top.toml -j 4 --only slack --out OUT

It gave the study's figures exactly (3,648 hold cells, 47 cells changed by
the ECO stage, setup +21.2 ps), and sign-off failed on the same four ends::

    slack  min  hold  -0.000840  u_capture.u_capture_sram7.u_macro/wd_in[1]   u_capture.centre_data[449]$_DFF_P_/QN
    slack  min  hold  -0.000717  u_capture.u_capture_sram4.u_macro/wd_in[50]  u_capture.centre_data[306]$_DFF_P_/QN
    slack  min  hold  -0.000491  u_capture.u_capture_sram6.u_macro/wd_in[0]   u_capture.centre_data[384]$_DFF_P_/QN
    slack  min  hold  -0.000274  u_capture.u_capture_sram6.u_macro/addr_in[3]  u_capture.count[51]$_DFFE_PP_/QN

``runs/scripts/flow_signoff_hold.tcl`` times a routed top in the layout
tool's timer, with the flow's libraries and constraints read as the final
stage reads them, on a SPEF that it is given, and writes the worst hold
slack of every end in each scene. ``runs/scripts/flow_signoff_hold.py``
compares that with sign-off's own list of ends. Both were run with the
flow's SPEF and with sign-off's SPEF of the same layout::

    THREADS=2 CMP_DB=.../final/due_top.odb CMP_SPEF=SPEF CMP_OUT=OUT CMP_PINS=PINS \
      $PNR runs/scripts/flow_signoff_hold.tcl
    python3 runs/scripts/flow_signoff_hold.py OUT/ends.tsv SIGNOFF_OUT/timing

The four paths
--------------

The path to ``u_capture.u_capture_sram7.u_macro/wd_in[1]`` at FF, in ps,
stage by stage. The other three ends lie on the same SRAM branch and show
the same difference (+13.4, +15.4 and +12.9 ps in the flow, -0.75, -0.43
and -0.22 ps in the flow's timer on sign-off's SPEF).

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Flow's timer, flow's SPEF
     - Flow's timer, sign-off's SPEF
     - Sign-off
   * - ``clock_sram_capture/Y``, the SRAM branch's root
     - 191.1
     - 191.3
     - 191.4
   * - wire to the branch buffer of SRAMs 4 to 7 (delay, slew at its end)
     - 53.8, 161.7
     - 64.4, 194.1
     -
   * - that branch buffer's output
     - 271.2
     - 282.6
     - 282.7
   * - SRAM clock pin
     - 310.5
     - 322.6
     - 323.4
   * - clock reconvergence pessimism
     - -21.0
     - -21.0
     - -21.2
   * - SRAM hold arc (typical view, derated 10%)
     - 50.0
     - 50.0
     - 50.0
   * - data arrival at ``wd_in[1]``
     - 362.9
     - 361.3
     - 361.4
   * - slack
     - +13.4
     - -0.2
     - -0.8

The derates, the SRAM's hold arc and its pin capacitance are the same in
both, because both read the same constraints and views. The data path
differs by 1.5 ps. The 12.1 ps at the SRAM's clock pin come from one net,
``clock_sram_capture_net``, which runs about 220 um from the root buffer
beside the capture gate to each half of the SRAM row, 5.0 kilo-ohms in all:

.. list-table::
   :header-rows: 1

   * - Extraction of ``clock_sram_capture_net``
     - Resistors
     - Largest
     - Resistance
     - Ground and coupling capacitance
   * - the layout tool's, in the flow
     - 105
     - 50.0 ohm
     - 4,997 ohm
     - 34.0 and 18.9 fF
   * - OpenROAD's, in sign-off
     - 13
     - 2,098 ohm
     - 5,008 ohm
     - 34.2 and 22.0 fF

The layout tool's extractor cuts every wire into pieces of 50 ohm at most
and spreads its capacitance along them. OpenROAD's keeps each straight run
as one resistor and puts the run's capacitance, its coupling too, on the
run's nodes. On a long resistive wire that reads later, and the via
resistances and totals agree. The cause is the extraction alone: on
sign-off's SPEF, the flow's timer reads every class of end within a few
tenths of a picosecond of sign-off.

Every end
---------

The worst difference over every end, by class, the flow's slack less
sign-off's (a positive figure is a flow that reads hold better). The study's
layout, FF, both modes:

.. list-table::
   :header-rows: 1

   * - Class (ends)
     - Flow's SPEF, func
     - Sign-off's SPEF, func
     - Flow's SPEF, shift
     - Sign-off's SPEF, shift, shift wires first
   * - SRAM pins (1,472)
     - +21.0
     - +0.8
     - +21.0
     - +0.8
   * - lane pins (1,752)
     - +17.4
     - +0.3
     - +19.0
     - +0.4
   * - registers (17,055)
     - +16.2
     - +3.5
     - +16.3
     - +3.5
   * - ports (647)
     - +0.3
     - +0.1
     - -26.9
     - -32.2

At SS the flow's SPEF read SRAM pins up to 33.3 ps better. On the release
layout (commit ``c24695c``) against its own sign-off run the flow's SPEF read
SRAM pins up to +20.9 ps better at FF, lane pins +15.8 ps and registers
+13.2 ps; sign-off's SPEF +0.9, +0.4 and +4.1 ps. The release passed
because the repair's default had padded these ends far past their margin.

With sign-off's SPEF a second difference showed in the shift mode, at ends
fed by ports: lane pins read up to 14.7 ps better in the flow. The flow read
the shift mode's constraints before its scenes had the routed wires, so
that their port budgets counted from the estimated tree. Reading the wires
first (the last column) took that to +0.4 ps. The remaining +3.5 ps on
registers is at ``u_schedule_reader.lead_advance[12]`` and was not traced.
Ports in ``shift`` read 27 to 58 ps worse in the flow than in sign-off, at
the six ``scan_out`` outputs, which costs at most a few hold cells there.

Fix
---

- Both levels extract their routed DEF with OpenROAD (``flow/extract.tcl``,
  ``make`` rules ``build/lane/7_route.spef``, ``build/top/route.spef`` and
  ``build/top/eco.spef``), with the kit's via resistance given to the cut
  layers, which the technology LEF leaves at zero. The top's ECO stage
  repairs on that SPEF, and both levels' final stages time on it and hand it
  off. The layout tool's extraction is no longer used.
- The shift scenes read the routed wires before their constraints
  (``flow/setup.tcl``, ``flow/top/timing.tcl``).

The SRAM pins therefore need no margin of their own: the ECO stage pads
every end that misses 10 ps on the wires that sign-off reads.

Release 1.1's layout
--------------------

The same comparison was made on the layout of release 1.1's recording run
(``make signoff`` at commit ``0b8d103``, whose final SPEF is sign-off's
own), at both levels and at FF, the corner that binds hold. Each level was
timed twice in the flow's timer: with both corners loaded in one session,
as every stage of the flow loads them, and with FF alone, as sign-off loads
it (``CMP_CORNERS=FF`` for the top, ``runs/scripts/lane_flow_hold.tcl`` for
the lane)::

    THREADS=2 [CMP_CORNERS=FF] CMP_DB=.../top/final/due_top.odb \
      CMP_SPEF=.../top/final/due_top_FF.spef CMP_OUT=OUT CMP_PINS=PINS \
      $PNR runs/scripts/flow_signoff_hold.tcl
    python3 runs/scripts/flow_signoff_hold.py --scenes FF,shift_FF \
      OUT/ends.tsv .../signoff/due_top/timing

The worst difference by class, the flow's slack less sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Level, class (ends)
     - func, SS and FF loaded
     - func, FF alone
     - shift, SS and FF loaded
     - shift, FF alone
   * - top, SRAM pins (1,472)
     - +0.85
     - +0.85
     - +0.85
     - +0.85
   * - top, lane pins (1,752)
     - +0.35
     - +0.86
     - +0.62
     - +0.70
   * - top, registers (17,055)
     - +3.49
     - +0.96
     - +3.49
     - +0.58
   * - top, ports (647)
     - +0.09
     - +0.09
     - -17.43
     - -17.19
   * - lane, registers (18,712 and 18,721)
     - +1.12
     - +0.17
     - +2.82
     - +1.32
   * - lane, ports (308)
     - -0.21
     - +0.01
     - -6.93
     - -5.26

The worst hold of each level reads the same in every session: top +10.04 ps
in the flow against +9.63 ps in sign-off, lane +6.64 against +6.72 ps.

The 3.5 ps at the top's registers, traced at
``u_schedule_reader.lead_advance[4]$_DFFE_PP_/D``
(``runs/scripts/corner_mix_probe.tcl``), come from the session, not the
wires. With FF alone the flow's timer reads the path from
``u_registers.sched_lead[3]`` at +33.33 ps, sign-off +33.35 ps; with both
corners loaded it reads +36.84 ps. On the path's ``XNOR2x2_ASAP7_75t_R``
the arc from B rising to Y falling takes 20.91 ps with FF alone and 26.69 ps
with both corners. A session with several corners builds its timing graph
from the first corner's cells, and in the kit seven RVT cells have more arcs
at FF than at SS (``runs/scripts/liberty_arc_sets.py``): ``XOR2``,
``XNOR2`` (``xp5``, ``x1``, ``x2``) and ``HAxp5`` carry at FF, besides the
conditional arcs that SS has, one unconditional non-unate arc from each
input. The FF corner's arcs of these cells are then read from other tables.
The top's final netlist holds 116 of them, the lane's 825. 19 of the top's
20,926 ends read more than 1 ps better in the flow with both corners, the
worst of them with 21.0 ps of slack, so the ECO stage's 10 ps margin covers
the difference. It was not removed: barring the seven cells, or timing FF in
a session of its own at the repair stages, would change the layout, which
this release does not. The remaining +1.32 ps at the lane's registers in
shift with FF alone (``u_issue.time_registered[22]``) was not traced.
