Engine IR drop at the top's landings, and both levels at the clock cells
=========================================================================

Run 071 feeds the engine's sign-off IR analysis at the points where the top's
M7 straps land on the engine's M6 supply pins, instead of over the whole pins
as in run 060.
The drop along the engine's M6 straps now counts, and the engine misses its
0.72% limit on both rails.
The run also brings in the script that adds both levels' drops at every clock
cell, and the drop maps.

Landings
--------

``make engine-landings`` read the top's grid database
(``build/brotli_encoder/2_power_grid.odb``) and found the same landings on all four copies, mirrored or not::

   landings: u_engine0 (R0) VDD has 725 landings, 0 crossings without a via
   landings: u_engine1 (MX) VSS has 750 landings, 0 crossings without a via
   landings: every copy has the same VDD landings
   landings: every copy has the same VSS landings
   landings: VDD has 25 of 25 pins landed, at most 10.80 um apart and 7.77 um from a pin end
   landings: VSS has 25 of 25 pins landed, at most 10.80 um apart and 2.37 um from a pin end

Each net has an M7 strap every 10.8 um, and each crossing with a 0.288 um M6
pin holds one via array, so the engine is fed at 725 points on VDD and 750 on
VSS.

Engine sign-off at the landings
-------------------------------

``signoff run signoff/brotli_engine.toml --only power,ir`` took 13 minutes::

   PASS  power        3 of 3 items passed, 363 s
   FAIL  ir           0 of 2 items passed, 767 s
           fail drop/VDD: 1.033 % (at most 0.72), 6.51 mV at lane[4].u_context_map.u_ram (253.655, 90.384)
           fail drop/VSS: 1.1011 % (at most 0.72), 6.94 mV at lane[0].u_context_map.u_ram (148.975, 90)
           note: static, with ideal supplies: VDD at the 725 points of power.sources; VSS at the 750 points of power.sources

Only the six context-map SRAMs (``fakeram7_64x28``) are over the limit.
Every standard cell stays under 0.40%, and the drop at the worst clock buffer
grows by only 0.025 points.
Each context-map SRAM draws about 6 mA from a 14.6 by 6 um area, and that
current now runs along the M6 pins to the nearest landings, up to 5.4 um away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 060, fed over the whole pins
     - Run 071, fed at the landings
   * - Static drop, VDD
     - 0.707%
     - 1.033%
   * - Static drop, VSS
     - 0.698%
     - 1.101%
   * - Worst context-map SRAM, VDD
     - 4.45 mV, lane 5
     - 6.51 mV, lane 4
   * - Worst context-map SRAM, VSS
     - 4.40 mV, lane 0
     - 6.94 mV, lane 0
   * - Instances over 0.72%
     - 0
     - 6, the context-map SRAMs
   * - Worst clock cell, VDD (``clkbuf_leaf_171_clk``)
     - 0.368%
     - 0.393%
   * - Worst clock cell, VSS (``clkbuf_leaf_4_clk``)
     - 0.355%
     - 0.380%
   * - Mean drop over all instances, VDD
     - 0.023%
     - 0.043%
   * - Power at the virus window
     - 98.5 mW
     - 98.5 mW

The grid was not changed in this run, and the miss goes on the pending list
with these figures.
Denser M7 landings over the context-map SRAMs in the top, or wider M6 pins
over them in the engine, would each shorten the path of their current.

Clock cells over both levels
----------------------------

The top has no sign-off IR output yet, so ``checks/clock_ir.py`` ran on the
engine of this run and on small top folders written by hand, with a netlist of
a few clock buffers, a clock gate and the four engine instances.
With no drop in the top, the engine's own share at its clock cells is 0.393%
on VDD and 0.380% on VSS.
The top's drop at an engine's pins must therefore stay under 1.207% on VDD and
1.220% on VSS, well below the top's own 1.68%, or the engine's clock cells
miss 1.6%.

.. list-table::
   :header-rows: 1

   * - Top folder
     - Top drop at the engines' pins
     - Worst clock cell
     - Exit
   * - No drop
     - 0%
     - 0.393%, ``clkbuf_leaf_171_clk``
     - 0
   * - About 1% at each engine
     - 0.92% to 1.02%
     - 1.409%, ``u_engine1/clkbuf_leaf_171_clk``
     - 0
   * - 9.0 mV of VDD drop at ``u_engine2``
     - 1.429% on VDD at ``u_engine2``
     - 1.822%, ``u_engine2/clkbuf_leaf_171_clk``, 171 of 1,281 clock cells over
     - 1
   * - No row for ``u_engine3``
     - none
     - cannot run
     - 2

The bad top gave this::

   clock ir: top drop at u_engine2's pins, VDD 1.429%, VSS 0.952%
   FAIL  worst clock cells: 1.822% at u_engine2/clkbuf_leaf_171_clk (at most 1.60%), 171 of 1281 over
   FAIL  worst cells: 2.462% at u_engine2/lane[4].u_context_map.u_ram (at most 2.40%), 2 of 2478979 over
   clock ir: limit missed

The landings script was also run on two bad databases.
On the top's floorplan database, which has no grid, it stopped with
``landings: build/brotli_encoder/1_floorplan.odb has no VDD net``.
On a copy of the top's grid with the VSS M6 to M7 vias over ``u_engine2``
removed, it stopped with ``landings: u_engine2 has no landing on VSS``.
With only the vias of the west 100 um removed, it took ``u_engine2``'s 525
VSS landings for every copy and reported a pin end 98.77 um from its first
landing.

Not run
-------

The top's IR analysis, so ``make clock-ir`` has no real top figures yet and
fails because it cannot run.
The maps in ``doc/images`` wait for the same run, since ``make ir-maps`` draws
both levels together.
The engine's maps of this run were drawn and checked by eye, and show the
worst points at the context-map SRAMs.

Landings every 5.4 um and more M5 over the context-map SRAMs
-------------------------------------------------------------

Runs 073 and 074 bring the engine back under its 0.72% limit while it is fed
at the top's landings.
The drop at the worst context-map SRAM of run 071 splits into about 2.7 mV
along the M6 pin from the nearest landing, 0.5 mV in the M5 to M6 vias, up to
1.5 mV down the M5 straps, and 1.5 to 3.5 mV in the M4 pins and their vias.
Sign-off draws a macro's current from the middle of each of its M4 supply
pins, so the current of each pin runs along 96 nm of M4 to the straps next
to the middle of the macro.

Run 073 changes the top's grid.
Over the west strip and the engines, each net now has an M7 strap every
5.4 um, so the engines' M6 pins are landed every 5.4 um, twice as often as
before.
The dense set ends on a whole 10.8 um period, and the east strip keeps its
M7 straps as they were.
``make engine-landings`` regenerated the feed points from this grid::

   landings: every copy has the same VDD landings
   landings: every copy has the same VSS landings
   landings: VDD has 25 of 25 pins landed, at most 5.40 um apart and 5.07 um from a pin end
   landings: VSS has 25 of 25 pins landed, at most 5.40 um apart and 2.37 um from a pin end
   landings: 1450 feed points on VDD
   landings: 1475 feed points on VSS

Run 074 changes the engine's grid.
A strap pair now goes halfway between each two M5 pairs over every
context-map SRAM, a pair every 0.675 um, with the same vias as its
neighbour onto the M4 and M6 pins.
The new straps span only the macro and its halo, so the rows above keep
their M5 tracks.
The grid script draws them on the database after the grid generator,
because the generator cannot bound a core strap in y, and a macro grid of
its own cuts the core straps at the halo and never reaches the M6 pins
above the macro.
Wider straps of 312 nm with four-cut vias were also tried.
The same solver, run by hand on that layout, modelled each wide strap as a
broken chain of nodes and gave 6.18 mV at lane 5, worse than the narrow
straps, so they were dropped.

``signoff run signoff/brotli_engine.toml --only power,ir`` on runs 073 and
074 together took 17 minutes::

   PASS  power        3 of 3 items passed, 339 s
   PASS  ir           2 of 2 items passed, 694 s
           note: static, with ideal supplies: VDD at the 1450 points of power.sources; VSS at the 1475 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 071
     - Runs 073 and 074
   * - Static drop, VDD
     - 1.033%
     - 0.695%
   * - Static drop, VSS
     - 1.101%
     - 0.661%
   * - Worst instance, VDD
     - 6.51 mV, lane 4 context map
     - 4.38 mV, lane 3 context map
   * - Worst instance, VSS
     - 6.94 mV, lane 0 context map
     - 4.17 mV, lane 4 context map
   * - Worst standard cell, VDD (a clock buffer)
     - 0.393%
     - 0.369%, ``clkbuf_leaf_154_clk``
   * - Worst standard cell, VSS (a clock buffer)
     - 0.380%
     - 0.334%, ``clkbuf_leaf_126_clk``
   * - Instances over 0.72%
     - 6
     - 0
   * - Power at the virus window
     - 98.5 mW
     - 98.3 mW

The engine routes with no violations and no overflow, and the floorplan and
scan check passes.
Gcell edges above the adjusted capacity rose from 107 to 541, and setup slack
at routing is 31.3 ps against 36.6 ps.
The top routes with no violations on its new grid, with the current engine
views.
Its setup slack at placement was -406 ps, on a path from
``u_engine0/scan_out[7]`` to its port.
That path came from a trial SDC without the functional false path on
``scan_out``, not from the grid, and the grid change is taken (run 080).

Both rails now pass, but with 0.025 and 0.059 points of margin, short of
the 0.65% aimed at.
The drop that remains is mostly along the M4 pins near the middle of each
macro and down the M5 straps from the two M6 pins over it.
