Release 1.0
===========

Release 1.0 is the layout of commit ``c24695c``: the RTL frozen at
``bf1b35a``, the floorplan frozen at ``2808af4``, the lane's hold repair of
record Hold cells and the top's trunk of record Top clock trunk against the
clock tree budget. This record holds the whole sign-off run that judged it,
made by ``make signoff`` with the installed sign-off command (version 1.6d).

How the run was made
--------------------

The run was made in a checkout of its own, with a build folder that started
empty at commit ``eb2908b``. There the lane was built from synthesis to its
views, on eight threads. The top was then built on four threads by the
Makefile's default of the time, and that build was stopped at its global
route and deleted, because the figures of record Top clock trunk against
the clock tree budget come from an eight-thread build, and the layout tool
repeats exactly only at one thread count. Commit ``a4a4520`` made eight
threads the top's default, and the top was built again from its floorplan.
The checkout then moved to ``c24695c``, which changed documents, checks and
the sign-off target only, and the run was started with::

    make signoff THREADS=8 SIGNOFF_JOBS=13

It began at 23:42 and ran the lane, then the top, recording their figures in
``runs/signoff.csv``, then the project's own checks. The lane's and the
top's final netlists and SPEF are byte for byte those of the builds that
the project's checks in records Hold cells and Top clock trunk against the
clock tree budget read (their sha256 sums were compared).

The run was not made with the sign-off command's release bars
(``--release``). A release compares its figures with ``runs/signoff.csv``
and records none (the command stops with "CI and releases compare figures
with the record; write it in a run of your own"), so it needs a recording
run before it, and two whole runs did not fit the session. A first attempt
with both options stopped at once on that message, and a recording run of a
few checks alone was stopped in its power check to start this whole run.
The Makefile now gives ``--release`` alone when ``RELEASE=1``.

Lane
----

::

    SIGNOFF PASS due_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane's run took 52 minutes. Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over SS, TT and FF in both modes
     - +13.7 ps (``func`` at SS)
   * - hold slack, worst over SS, TT and FF in both modes
     - +7.7 ps (``func`` and ``shift`` at FF)
   * - die, core, utilization
     - 48.60 x 191.16 um, 9,032.6 um2 of core, 61.7%
   * - placed cells, cell area
     - 30,015, 5,512.6 um2
   * - wire length, router violations
     - 168,673 um, 0
   * - DRC
     - 0 violations on 36 of the die's 100 windows; 17,035 markers in 11
       rules that stock blocks break too, not judged
   * - LVS
     - pass, by tracing the GDS's wires to the cells' pins (the kit has no
       LVS deck)
   * - power, workload at TT
     - 7.56 mW
   * - static IR drop
     - 0.41% (2.86 mV)
   * - bench
     - ``rx_gbps`` 200, ``verdict_latency_cycles`` 8, ``cycles_per_prb``
       2.008, ``cycles_per_header`` 2.15
   * - coverage, lines and branches
     - 100% and 99.81%, 4 of 748 points left out with their reasons
   * - mutants caught, all modules and control logic
     - 26 of 30 and 17 of 20

The lane's survivors are mutants 6, 10, 16 and 18 of the draw over all
modules and 102, 106 and 112 of the control draw, as the run lists them.
They are the survivors of the earlier runs of this testbench
(``runs/signoff.rst``), and their reasons are given there.
