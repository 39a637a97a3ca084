Engine floorplan at 62%
=======================

The signed-off engine (run 099) started at 48.8%, because five pin channels
of 18.9 um set its SRAM row to 317 um, and 62% at that width leaves a 12 um
band.
The new floorplan sizes the core from the frozen netlist at exactly 62%
(279.4 x 120.4 um, die 281.6 x 122.6 um, 34,513 um2 against the goal of
35,000 um2) and fits the SRAM row into that width.
The two end columns turn their pins outwards, the command FIFO to a west
strip for the table loader and the last lane to an east strip for the
packer, which leaves four pin channels of 17.9 um instead of five.
The band beside the row is 26.1 um deep.

Runs
----

Every run is the frozen netlist of 42,593 cells (18 of them SRAMs).
Congestion counts the gcell edges above 75% of their tracks in a global
route after placement; "overflow" is that of the routing stage's own global
route, which may not overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Congested edges after placement
     - Global route
     - Detailed route
     - Setup and hold in the flow (ps)
   * - 101
     - First 62% floorplan
     - 14,419
     - not run
     - not run
     - +18.6 and +24.7 after placement
   * - 102
     - Taps in rows of 4 um and more
     - 821
     - 1,709 edges, no overflow
     - 0 violations
     - +23.3 and +9.5
   * - 104
     - M5 kept free of signals over the literal-code SRAMs
     - 1,189
     - 1,215 edges, no overflow
     - 0 violations
     - +37.5 and +10.1

In run 101 the rows in the channels and strips, 13.6 and 9.8 um wide once
the halos are taken off, got no taps, because the tap step skipped rows
under 14 um, and the placer left them empty.
All 7,367 um2 of placed cells went into the band, which holds about
7,300 um2, and the picture showed every channel black.
Run 102 lets the tap step fill rows from 4 um, and the lane and loader
logic moves next to its SRAM pins.
Its congested edges lie in the band above lanes 0 to 3 (x from 140 to
220 um, y from 90 to 120 um), all horizontal, and 673 of the 821 are one
track over the adjusted capacity.

Run 102 routed with no violation in 22 seconds.
Sign-off on its layout (``--only power,ir`` and ``--only
parasitics,slack,electrical,clocks``) gave:

.. code-block:: text

   PASS  ir     drop/VDD 0.67968 % (at most 0.8), 4.28 mV at lane[2].u_context_map.u_ram
                drop/VSS 0.65302 % (at most 0.8), 4.11 mV at lane[3].u_context_map.u_ram
   PASS  power  power_mw=99.506
   PASS  slack  setup_slack_ns=0.028844 hold_slack_ns=0.007958
   PASS  clocks 15 of 15 items passed

The engine feeds at the top's M7 landings of the new top outline (1,173
points a rail), so the drop is 15% under the new 0.80% limit although the
power density rose by a quarter.

Signal wires over the SRAMs
---------------------------

A count of routed signal wire over each SRAM in run 102 found 440 to
1,320 um of M5 over each literal-code SRAM, where the straps need the
layer, besides 5,600 to 7,050 um of M6 that crosses the row.
Run 104 blocks M5 to signals over the six literal-code SRAMs after the
power grid is laid (the grid leaves out straps under a blockage that comes
first).
The M5 over them is then free of signals, the row is still crossed on M6,
and the distance-code SRAM, which has no literal-code straps, carries
6,600 um of M5 for its 521 pins.
Setup in the flow improved from +23.3 to +37.5 ps, the routing stage's
congested edges fell from 1,709 to 1,215, and detailed routing stayed clean.
The top built on run 104's views, however, came out with its own registers'
clock at 545.6 ps instead of 470.7 ps, and after routing it missed setup by
75.2 ps on the ingress inputs, whose hold buffers the late tree had
lengthened.
The cause was not traced within the time left, so the blockage was taken
out again and the build keeps run 102's engine: M5 over the literal-code
SRAMs carries 440 to 1,320 um of signal wire each, and the IR drop passes
with that (0.680% against 0.80%).
This is listed as open against the plan's rule that their pins escape in
the channels.

The top around the new engine (run 103)
---------------------------------------

The top's floorplan script derives its outline from the engine's abstract,
so the new engine gives a die of 417.258 x 542.430 um (1.300:1, 226,330 um2
against the goal of 235,000 um2), with an east strip of 113.7 um.
Placement, the clock tree, routing and the ECO ran unchanged:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - Placement
     - +23.9
     - +23.2
     -
   * - Clock tree
     - +7.5
     - +1.3
     -
   * - Routing
     - +21.7
     - +14.9
     - 0
   * - ECO
     - +21.6
     - +18.7
     - 0

Sign-off on run 103 (``--only parasitics,slack,electrical,clocks`` and
``--only power,ir``) passed slack (setup +15.2 ps, hold +17.6 ps), clocks
and IR (1.137% VDD, 1.229% VSS against 1.60%, but with the engines counted
at no power, since the engine's run beside it was partial), and failed
electrical:

.. code-block:: text

   slew/func/SS 9 pins over; worst rebuffer1162/A 0.3837 ns (at most 0.32),
     staging[5].u_bank.u_sram.u_clock_gate.u_icg/SE 0.36 ns (at most 0.32)

The flat clock check on the same outputs passed with 456.4 ps of insertion
on ``clk`` and a skew of 115.0 ps against 120 ps.

Slew repair at the top
----------------------

Two ways of repairing the slew were tried and given up.
``repair_design`` with 10% margins in the ECO, on extracted wires, found 13
slew violations and 355 long wires, inserted 563 buffers, and left setup at
-21.3 ps after the reroute (run 105).
The same call in the routing stage, on global routes, found 12,892 long
wires and inserted 29,074 buffers, and the stage failed (run 106).
The ECO now moves only the loads above 90% of the limit onto a buffer at
their centre: in run 107 that was the nine loads of one net, and the ECO
still ends at +21.6 ps setup and +18.7 ps hold with no router violation.

Check of the floorplan
----------------------

The floorplan check now holds the starting utilization to 61.5% to 62.5%,
counting the synthesized cells and the SRAMs (each scan flop at the size of
the plain flop it replaced, and neither taps nor placement's buffers).
On the signed-off floorplan of commit b66fcd2 it fails as it must:

.. code-block:: text

   check: FAIL starting utilization 49.2% outside 61.5 to 62.5%

On run 102 it passes at 62.1%, and it accepts an end column that faces a
strip of at least 10 um to the core edge.

Not checked: the sign-off of run 104, which was given up as above.
