Engine, first placement at full size
====================================

The first synthesis of the engine RTL gave 57,451 cells, 19,361 of them
registers, and 8,984 um2 of standard cells beside 14,723 um2 of SRAM.
Placed in the planned floorplan, the engine met its clock at SS with ideal
clocks, but the picture showed no cell at all in the five channels between
the facing SRAM pairs, nor in the loader strip at the west end.
The lane logic had been packed into the 40 um band above the SRAM row.

Cause
-----

The channels were 18.36 um wide and the loader strip 16.2 um.
With 2.16 um halos on both sides, a channel left row pieces of 14.04 um,
which came to just under 14 um once snapped to the sites, and the floorplan
drops row pieces under 14 um, since such rows get no taps.
The floorplan log showed it as a small row count: the 498 rows were cut into
684 pieces, where every channel and the loader strip should have added
hundreds.

Fix
---

The channels were widened to 18.9 um and the loader strip to 17.28 um, so
that every row piece beside an SRAM is over 14.5 um wide.
The backs of neighbouring pairs now touch, which gives back the 4.3 um that
the gaps between them took, and the packer strip keeps at least 21.6 um.
The same cut then gave 2,546 row pieces, and the channels filled with lane
logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Core (um)
     - 326.3 x 134.5
     - 317.1 x 134.5
   * - Utilization, placed
     - 58.8%
     - 60.7%
   * - Setup WNS at SS (ps)
     - +23.2
     - +26.0
   * - Hold WNS, ideal clocks (ps)
     - +25.2
     - +14.6
   * - SLVT share
     - 5.3%
     - 8.1%

Both runs stop at placement with ideal clocks, so the hold figures only show
that nothing is grossly wrong.
Routing congestion was not measured.

Outline
-------

The width comes from the SRAM row, not from the 62% target.
Cells and SRAMs together need 23,707 um2, which at 62% and a height of
134.46 um gives 284.5 um.
The row needs 317.1 um: 17.28 um of loader strip, 183.7 um of SRAM columns,
five channels of 18.9 um and 21.6 um for the packer.
The height is the tallest column (an 84 um literal-code SRAM with its 6 um
context map above it, 92.2 um), a 2.16 um halo and the 40 um band.
The engine therefore starts at 55.6% utilization over a core of
317.1 x 134.5 um (die 319.3 x 136.6 um), against the plan's 310 x 130 um.
