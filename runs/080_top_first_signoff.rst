Top clock tree, routing and first whole sign-off
================================================

Run 080 takes the top of commit "Build the top's clock tree to the engines,
route, fill and merge the top" through the new clock, route and GDS stages
and a whole ``signoff run signoff/brotli_encoder.toml``.
The engine views come from the routed engine of run 060, one timer session
a corner.
The sign-off run took 107 minutes on this machine.

Clock tree
----------

The trunk runs from the ``clk`` port along the middle channel to a root at
the engines' middle, and two pair buffers in the outer channels drive the
facing engine pins.
The tree builder never sees these nets.
It builds three trees of its own: the top's registers from a branch buffer
at the root, the staging bank clock gates from a second branch buffer, and
``axil_clk`` from its port.
The stage then adds delay buffers in front of whichever side is early, until
the mean late arrival of the top's registers meets that of the engines'
registers (pin arrival plus the view's insertion), the banks meet the
registers, and ``axil_clk`` meets ``clk``.
This run needed two delay buffers before each pair buffer, one before the
bank branch and 18 before the ``axil_clk`` tree.

A first try without the bank branch, moving each bank gate up the register
tree, clocked the banks from 412 to 528 ps against a register mean of
459 ps, and the gates that moved far loaded the upper nets with long wires.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Clock stage
     - Routed
     - Target
   * - Port to engine ``clk`` pin (ps)
     - 236.1
     - 210.1 to 210.6
     - 230
   * - Engine registers, pin plus view (ps)
     - about 479
     - about 446
     - at most 650
   * - Top registers (ps)
     - 463.4 to 488.8
     - 418.5 to 471.9
     - at most 650
   * - Staging bank clock pins (ps)
     - 436.3 to 499.3
     - not split out
     - with the registers
   * - Setup WNS, flow (ps)
     - +2.4
     - +0.3
     - 0
   * - Hold WNS, flow, both corners (ps)
     - +20.0
     - +12.7
     - 0

Routing took 272 s on 8 threads with 0 router violations, and the GDS merge
with the engine layout 63 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, bench, design, mutants, placement, grid, macros, sdc,
       constrained, exceptions, goals
     - Pass
   * - equiv, rtl, gatesim, coverage, drc, lvs, antenna, routing, power,
       corners, parasitics, clocks
     - Pass, failed only on their rows in ``signoff/pending``
   * - structure
     - 31 write-data and strobe inputs above bit 3 unread and not listed
   * - crossings
     - ``scan_in`` seen as asynchronous under its functional false path;
       the resets unlisted in the ``mbist`` mode; the core reset
       synchronizer's first flop feeding its four copies
   * - slack
     - ``func`` SS -7.6 ps (``s_axis_tvalid`` into the ingress register);
       ``mbist`` SS -1,376.5 ps from ``u_top_bist.running`` into the bank
       addresses
   * - electrical
     - 64 pins over the slew limit at SS, worst 1,046 ps, and one net over
       its load, all on the BIST select into the banks
   * - ir
     - 4.18% VDD and 6.76% VSS against 1.68%, at the engines' middle
   * - levels
     - Pass on the engine's run 060

Power at the virus window is 488.2 mW, of which the four engines' runs give
394 mW.
Setup slack is +98.8 ps at TT and +152.5 ps at FF in ``func``; hold is
+13.4 ps at FF.

What the misses showed
----------------------

The BIST select is constant in the functional mode, which the flow alone
timed, so its net to every bank was never buffered for load or slew and the
``mbist`` paths were never repaired.
The stages now lift its case analysis for ``repair_design`` and repair setup
and hold in both modes.

The IR analysis draws each engine's current at the middle of each of its
M6 pin shapes, which run the whole engine width, so 156 mA an engine entered
the grid at one column of nodes (up to 11 mA in one M6 segment there).
The top's clock root and pair buffers beside that column read 2.3% and 2.5%.
The engine's abstract now splits each supply pin into abutting pieces of the
top's strap pitch, so that the current enters at every landing.

A trial placement without the functional false path on ``scan_out`` strung 30
repair buffers from an engine's last scan flop to the port (-406 ps), so that
false path is back; ``scan_in`` stays timed.
