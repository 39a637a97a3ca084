Top routing with the channels kept clear
========================================

Run 081 rebuilds the top after the reset synchronizer change, with the
engine of the passing sign-off (landings every 5.4 um, pins split in its
abstract) and the top's dense M7 straps over the engines.
It is the layout of the top's second whole sign-off run.

Congestion at the middle channel
--------------------------------

The first builds of this state placed at +22 to +27 ps but left the middle
channel's east mouth, next to the engines' east edge at x = 341 um, with
more horizontal wires than tracks (up to 10 over a capacity of 22 to 24 in
a gcell).
Global routing either stopped there (``GRT-0232``, 157% to 274% near
(340, 305) um) or passed with 2,831 congested gcell edges, after which
detailed routing stalled between 72 and 308 violations for half an hour.
The same happened with the old 10.8 um M7 pitch, so the grid was not the
cause.
Every wire between the west and east strips runs through the three
channels, and the placer had put cells in them.
Soft placement blockages over the channels and the 8 um gap to the banks
keep global placement out, while clock and repair buffers may still go in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the blockages
     - With them
   * - Setup WNS at placement (ps)
     - +22.2
     - +27.0
   * - Gcell edges above the adjusted capacity
     - 2,831
     - 1,791
   * - Router violations
     - about 300 after 30 minutes
     - 0 in 156 s

Clock tree
----------

This netlist's top tree came out later than in run 080 (334 to 348 ps from
its branch buffer), so the stage delayed the engine side by four buffers
and the banks by three, and ``axil_clk`` by 18.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Clock stage
     - Routed
     - Target
   * - Port to engine ``clk`` pin (ps)
     - 274.9 to 275.2
     - 249.6 to 250.0
     - 230 (missed)
   * - Engine registers, pin plus view (ps)
     - about 508
     - about 483
     - at most 650
   * - Top registers (ps)
     - 503.5 to 518.5
     - 461.9 to 519.3
     - at most 650

Timing
------

The flow's own extracted timing at SS after routing is -43.4 ps setup
(TNS -1,283.6 ps over 20 endpoints) and +8.7 ps hold.
The misses are the ingress fan-out from ``forward_data`` to the registers of
engines 0 and 3, about 300 um up and down the west strip, and two engine
writes into a staging bank.
No ECO stage closes them yet.

The BIST select into the banks stays unbuffered: lifting its case analysis
for ``repair_design`` in placement buffered it (no slew misses in the BIST
mode at the clock stage, setup -586 ps there), but the same build stalled
in detailed routing before the channel blockages existed, and there was no
time to build it again with them.
