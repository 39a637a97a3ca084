Engine, one pin layer, chains by clock and views by corner
==========================================================

Run 007 places the netlist of run 006 with the pin and scan changes below.
Run 008 is the same flow on the current engine RTL, with 42,828 cells and
10,256 registers, and is the source of the engine's views and of its
equivalence check.
Both stop at placement with ideal clocks, at SS.

Pins on one layer
-----------------

In run 006 the floorplan spread the west and east pins over M4 and M6, and
461 of the 1,119 landed on M6.
Engines 1 and 3 stand mirrored about the x axis in the top.
The M4 tracks have a pitch of 48 nm from an offset of 12 nm, the M6 tracks
a pitch of 64 nm from an offset of 16 nm.
A mirrored engine puts its M4 pins on track only from an origin that is
12 nm off the M4 grid, and no origin can then suit M6 as well.
The two offsets differ by 4 nm, which the mirror doubles to 8 nm, while both
pitches are multiples of 16 nm.
The top therefore kept M4 on track and counted 922 M6 pins off track.

All west and east pins are now on M4, and ``clk`` stays on the south edge
in the channel nearest the middle.
The floorplan check fails a second layer or a pin off its tracks.
On the DEF of run 006 it reports::

   check: FAIL west and east pins on 2 layers: M4 M6

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
     - Run 008
   * - Synthesized cells
     - 42,285
     - 42,285
     - 42,828
   * - West and east pins on M6
     - 461
     - 0
     - 0
   * - Setup WNS at SS (ps)
     - +33.6
     - +34.7
     - +40.5
   * - Hold WNS, ideal clocks (ps)
     - +23.0
     - +22.9
     - +23.7
   * - Congested gcell edges
     - 113
     - 129
     - 129
   * - Utilization, placed
     - 52.0%
     - 52.1%
     - 52.3%

With the same netlist, the pins on one layer cost 16 more congested gcell
edges, and every edge still has free tracks.

Scan chains by clock
--------------------

The stitching now groups the scan flops by the root of their clock tree,
traced back through buffers and clock gates to a port, and gives each tree
its own chains, numbered from a first index.
Synchronizer flops are left out.
The engine has one tree, so its 16 chains hold 641 flops each in run 008,
and the chain report names the clock of each chain.

Views
-----

Each corner's timing view is written in a session of its own, with only that
corner's Liberty loaded, from the functional SDC without its
``set_driving_cell`` lines.
The clock-to-output of ``stage_done`` at zero load in run 008:

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output (ps)
   * - ``brotli_engine_SS.lib``
     - 194.3
   * - ``brotli_engine_TT.lib``
     - 126.5
   * - ``brotli_engine_FF.lib``
     - 88.1

On this placement an SS view written from the full SDC came out identical,
because the view script already sets a zero transition on every input.
Without the driving cells the router no longer warns that they hold the
ports.

Equivalence
-----------

The netlist written from the placed database of run 008, scan chains
included, is equal to the RTL with ``scan_en`` held at 0 and the scan
outputs left out of both.
The 18 SRAMs are compared at their pins.
The proof took 8 s.
With one AND gate of the netlist changed into an OR gate, the check fails.
