Engine, depth of the logic band
===============================

A later version of the RTL came in at 42,285 cells and 10,166 registers,
against 57,664 cells before, after the table loader's 7,680-flop delay line
was removed.
Its cells take 6,089 um2 beside 14,723 um2 of SRAM.
At 62% the engine would need 34,200 um2, but the SRAM row alone sets a width
of 317.1 um, so with the planned 40 um band the engine starts at 48.8%.
The question was whether the band should get shallower to bring the
utilization up.

Runs
----

Three floorplans of the same netlist differ only in the band depth.
Congestion is measured by a global route after placement: a gcell edge
counts when its use passes 75% of its tracks.
No edge ran out of tracks in any of the three.

.. list-table::
   :header-rows: 1

   * - Band
     - Core (um)
     - Start
     - Placed
     - Setup WNS (ps)
     - Congested edges
   * - 20 um (run 004)
     - 317.1 x 114.5
     - 57.3%
     - 61.2%
     - +30.9
     - 2,643
   * - 30 um (run 005)
     - 317.1 x 124.5
     - 52.7%
     - 56.3%
     - +39.0
     - 1,775
   * - 40 um (run 006)
     - 317.1 x 134.5
     - 48.8%
     - 52.0%
     - +33.6
     - 113

With the 20 um band the congested edges lie along the lower edge of the
band, above lanes 1 to 4, which is most likely where the lane outputs turn
east towards the packer and the loader's table rows pass to every lane.

Decision
--------

The band keeps its 40 um.
The congestion falls sixteenfold from 30 to 40 um, while timing is met in
all three, so the area saved by a shallower band would be paid for in
detailed routing.
The engine stays at 317.1 x 134.5 um (die 319.3 x 136.6 um), and its
utilization is below the 62% of the plan because the RTL is about 37%
smaller than planned, not because of the floorplan.
The floorplan check now accepts 45% to 70%.

Not checked: detailed routing, the clock tree and hold at the fast corner.
