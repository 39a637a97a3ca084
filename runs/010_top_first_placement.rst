Top, first placements
=====================

The top was placed at full size with its four engines as hardened blocks and
its sixteen staging banks.
Runs 010 to 014 used a provisional engine abstract (309.96 x 130.14 um) whose
Liberty put the engine's own port budgets on every arc: 444 ps of setup at
each input, and outputs 444 ps (status) and 374 ps (staging) after the clock.
Runs 015 to 018 used the abstract and SS view written from the engine's
placement (319.302 x 136.62 um).
All runs stop at placement, with ideal clocks, at SS with the 5% and 10%
derates of the functional constraints.
The top RTL changed between some runs, so only runs 016 to 018 share one
netlist (39,254 synthesized cells).

Outline
-------

The floorplan script takes the engine's size from its abstract and stacks
the south strip, four engines, three channels and a 2 um margin:

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
   * - South strip
     - 20
   * - Engines, four of 136.62
     - 546.48
   * - Channels, three of 10
     - 30
   * - North margin
     - 2
   * - Height, on the row grid
     - 598.59
   * - Width, height over 1.3, on the site grid
     - 460.458
   * - West strip
     - 22 (engines at x = 22.032 on the M5 and site grid)
   * - East strip, what is left
     - 119.16, of which 33.16 hold the stitcher and egress beyond the banks

With the engine's clk pin on its south edge, engines 1 and 3 are mirrored and
stand south of their partners, so the rows from south to north hold engines
3, 2, 1 and 0.
The floorplan log confirms that each pair's clk pins are 10.1 um apart across
an outer channel.

Port registers far from the engines
-----------------------------------

In run 010 the worst paths ran from engine outputs to top registers that the
placer had put in the middle channel, where the status and stitcher logic of
all four engines meets:

::

   u_engine3/mbist_fail_map[10] (brotli_engine)  466.2  466.2 v
   remap15361/Y (AND2x2_ASAP7_75t_SL)            158.6  902.1 v
   u_status.engine_fail_map[64]$_DFF_P_/D                  902.2
   slack (VIOLATED)                                       -217.6

An engine port leaves about 250 ps outside the engine, so the register at the
other end must stand beside the pin.
The floorplan now finds every top register within two gates of an engine pin
and keeps it in a region along that engine's edge.
Regions as wide as the strips (run 011) failed, because the placer keeps all
other cells out of a region, and the stitcher and egress were packed into the
south strip.
Bands of 5 um along each engine edge hold the 517 west and 46 east port
registers of each engine and leave the strips to the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016, no bands
     - Run 017, bands
   * - Setup WNS at SS (ps)
     - -123.6
     - -30.7
   * - Setup TNS at SS (ps)
     - -593.2
     - -65.5
   * - Hold WNS, ideal clocks (ps)
     - +36.2
     - +24.3
   * - Standard-cell area (um2)
     - 8,768
     - 8,888
   * - Placed cells
     - 66,299
     - 66,815

Two attempts to keep the handshake gates on the synchronized reset by holding
them as synthesized (runs 013 and 014) made timing far worse, since the held
nets could not be buffered, and were dropped.

Remaining paths
---------------

Run 018, the flow as committed, moves the clk pin 0.03 um onto the centre
line of the placed middle channel, and the placement changes enough to give
-51.8 ps against run 017's -30.7 ps.
The same three paths are the worst in both, and all three are set by the RTL's
structure rather than by the floorplan:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack in run 018 (ps)
     - Cause
   * - ``u_core_reset_sync.second`` to ``mbist_done`` and ``mbist_fail``
     - -51.8, -47.9
     - One synchronizer flop gates the handshake and BIST outputs on the
       west, east and south edges through a NOR after it, 250 to 400 um of
       wire for a 408 ps budget
   * - ``u_engine0/stage_bits`` to ``u_stitcher.done_last_row[0]`` and
       ``done_empty[0]``
     - -42.2
     - Five levels of logic (an OR tree over the bit count) between the
       north engine's pins and a stitcher register in the east strip
   * - ``u_status.gate_open_copy`` to ``u_engine0/cfg_gate_open``
     - -30.1 (run 015)
     - One register drives all four engines, so it cannot stand beside each
       of them

Power grid and bumps
--------------------

The grid passes check_power_grid on VDD and VSS, with the engines' M6 pins
and the banks' M4 pins joined.
The bump script placed a 9 by 12 array, found exactly two M9 straps of the
bump's own net under every pad, and wrote 324 feed points for each net.
Run with a 4 um pad instead of 16 um, it stopped at the first bump with a
single strap under it, as it should.

Not checked
-----------

No global route was run, so congestion and overflow are unknown.
Scan flops are swapped in, but the top's chains are not stitched, so scan
inputs of the top's flops are open.
The M6 signal pins of the mirrored engines (461 on each) lie off their
tracks, since the engine's horizontal pins use both M4 and M6.
The early sign-off run on run 015's DEF passed its lock, placement,
constrained and exceptions checks and failed sdc only on the engines'
derate, read against a stand-in typical view, since the engine flow writes
none yet.
