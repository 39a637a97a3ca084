Engine, cell count and lane count
=================================

The plan sizes the engine at 67,000 cells with six lanes, and keeps six lanes
if the first synthesis lies within 15% of that (56,950 to 77,050 cells).
Synthesis runs at SS with LVT, RVT and SLVT cells and keeps every register of
the RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Cells
     - Registers
     - Cell area (um2)
   * - First version that compiled
     - 6
     - 57,451
     - 19,361
     - 8,984
   * - Without the loader's delay line
     - 6
     - 42,285
     - 10,166
     - 6,089
   * - The same, ``LANES=5``
     - 5
     - 40,350
     - 9,856
     -
   * - The same, ``LANES=7``
     - 7
     - 44,302
     - 10,787
     -

The cell area excludes the SRAMs.
A lane costs about 2,000 cells, so no lane count from two to seven brings
the present RTL within 15% of the plan.

Decision
--------

The engine keeps six lanes, because the first synthesis (57,451 cells) lies
within the band.
The present RTL is 37% below the plan.
Applied to it, the rule would take seven lanes (44,302 cells, the nearest to
67,000), which adds two SRAM columns and about 35 um of width, leaves one
lane column without a facing partner in the SRAM row, and changes the
throughput figures of the specification, which are stated for six lanes.
