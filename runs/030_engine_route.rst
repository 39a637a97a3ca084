Engine clock tree and routing
=============================

Runs 030 to 033 take the placed engine of run 008 (42,828 synthesized cells,
10,256 registers, 18 SRAMs) through the clock tree and routing.
Run 031 is the committed flow, ``make brotli_engine-clock`` and
``make brotli_engine-route``, which write ``4_clock.odb``, ``5_route.odb``
and ``5_route.def``.
All figures are at SS with propagated clocks unless a line says otherwise.

SRAM clocks
-----------

In run 030 the SRAM clock pins were taken off their nets before the tree
and hung back on the wrappers' clock gates after it.
Each gate was then balanced as a leaf, and its own delay came on top.
The ICGx2 gates drove the SRAM clock pins with a slew of 202 ps and clocked
the SRAMs 140 ps after the last flop::

      209.2         network latency u_packer.row_data[204]$_DFF_P_/CLK
              394.5 network latency lane[5].u_literal_code.u_ram/clk

The clock stage now gives the 18 SRAM clock gates the LVT ICGx5, which has
the same function, and after the tree moves each gate's clock input two
buffer levels up the tree.
Two levels are about as long as the gate's delay of some 65 ps.
The SRAMs then land among the flops, and the slew at their clock pins is
76 ps at SS on the routed engine.
Run 032 chose the level for each gate from its measured delay instead.
It brought the SRAMs no closer to the flops and lost 18 ps of setup slack, so
the fixed two levels stay.

Run 030 also timed its routed engine on the global-route estimates, because
the extraction was not loaded into the timer, and repaired nothing after
global routing.
Its -21.7 ps is therefore not a routed figure.
The route stage now repairs setup and hold on the global routes and times
the routed engine on extracted parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
     - Target
   * - Setup WNS, routed (ps)
     - -21.7 (estimates)
     - +40.2 (extracted)
     - 0
   * - Setup TNS, routed (ps)
     - -103.9
     - 0.0
     - 0
   * - Hold WNS at SS, routed (ps)
     - +10.7
     - +21.2
     - 0
   * - Register clock latency (ps)
     - 209 to 254
     - 231 to 266
     - 320 at most
   * - SRAM clock latency (ps)
     - up to 395
     - 224 to 252
     - 320 at most
   * - Spread over all clock pins (ps)
     - 185
     - 42.3
     - 40
   * - Gcell edges above the adjusted capacity
     - 140
     - 435
     -
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Wire length (um)
     - n/a
     - 661,478
     -
   * - Cells and cell area (um2)
     - 50,895, 7,621
     - 49,589, 7,580
     -
   * - SLVT share
     - 4.2%
     - 5.8%
     - 35% at most

The latencies are late arrivals at the clock pins, derates included, from
``reports/route_summary.txt``::

   register_latency_ps 230.6 266.4
   sram_latency_ps 224.0 252.2
   sink_spread_ps 42.3
   wire_length_um 661478
   drc_violations 0

The spread over flops and SRAMs is 2.3 ps over the 40 ps budget, and over
the flops alone it is 35.8 ps.
The 5% late derate widens every latency, so without it the spread is about
40 ps.
``route_latency.rpt`` gives 72 ps, because it sets the early latency against
the late one.
Every gcell edge above the capacity left by the 25% adjustment still has free
tracks, and global routing stops on any real overflow before detailed
routing starts.
The kit's technology LEF has no antenna rules and no diode cell, so the
antenna check after global routing finds nothing and no repair can run.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - ``3_place``
     - 14
   * - ``4_clock``
     - 7
   * - ``5_route``
     - 16

Global routing took 1.2 s and detailed routing 7.6 s on 8 threads.
The routed engine closed in six iterations of the router.

Checks
------

With the route stopped after its first iteration, the stage's violation
count read 2,051 violations, the same as the router.
The netlist written from ``5_route.odb`` is equal to the RTL, with the same
settings as the placed netlist's check.
``make brotli_engine-place brotli_engine-check brotli_engine-equiv
brotli_engine-views`` passes after the change.
The views still come from the placed engine.

Open points
-----------

Hold at FF is not repaired, since the layout sessions load only the slow
Liberty.
Timing ``5_route.odb`` with the FF Liberty gives -2.9 ps of hold slack on
three endpoints, the write enable of ``lane[0].u_literal_code`` and two scan
inputs in the packer.
Run 033 raised the hold margin from 20 to 35 ps and still missed by 3.5 ps at
FF, so the cure is hold repair with both corners loaded.
The clock pin slew was not measured at TT, where sign-off limits it to 60 ps.
The stop on global-route overflow was not seen to fail, since no run
overflowed.
Neither sign-off nor the views were run on the routed engine.
