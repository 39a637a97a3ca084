Integration notes
=================

The block, ``brotli_encoder``, is a hard macro that the chip places twice.
It contains four hardened engines (``brotli_engine``) and 16 staging banks,
with its own power grid up to M9 and its own bumps.

Outline and pins
----------------

The top die is 417.258 × 542.430 um (1.300:1, portrait) and the engine die
281.556 × 122.580 um.
Pins on the west and east edges are on M4, those on the south edge on M5.
In R0, from the block's lower left corner, they lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Pins
     - Edge
     - Position
   * - ``s_axis_*`` (ingress)
     - West
     - y 140.2 to 420.2 um
   * - ``clk``, ``rst_n``
     - West
     - y 280.188 and 278.188 um
   * - ``m_axis_*`` (egress)
     - East
     - y 111.2 to 431.2 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - South
     - x 22.0 to 198.6 um
   * - ``axil_clk``, ``axil_rst_n``
     - South
     - x 208.629 and 210.629 um
   * - ``s_axil_*``, ``axil_irq``
     - South
     - x 218.6 to 407.3 um

You can place an instance in R0, MX, MY or R180, but not turned by 90
degrees, because the SRAMs inside cannot be turned on ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Orientation
     - Ingress, ``clk``, ``rst_n``
     - Egress
     - AXI4-Lite, ``axil_clk``, test
   * - R0
     - West
     - East
     - South
   * - MY
     - East
     - West
     - South
   * - MX
     - West
     - East
     - North
   * - R180
     - East
     - West
     - North

Both instances can be R0, each with its own match finder against its
ingress edge, since the ingress budget leaves only 285 ps outside the
block.
With one instance in MY, the two egress edges can face a stream DMA between
them, or the two ingress edges a match finder.
Under MY and R180 the test pins take the east half of their edge, and under
MX and R180 ``clk`` lies 262.242 um above the instance's lower edge.

The block uses every metal layer over its whole outline, signals on M1 to
M7 (the engines on M1 to M6) and its power mesh on M8 and M9.
Nothing of the chip may cross it, so treat the outline as a blockage on M1
to M9 and reach the pins from outside.

Bumps
-----

VDD and VSS bumps alternate on a 50 um array centred on the outline, 9
columns by 11 rows, 50 VDD and 49 VSS.
The south-west bump, at (8.629, 21.215) um, is VDD, as is every bump whose
column and row numbers add to an even number.
Each bump is a 16 um pad over at least two M9 straps of its net (2 um
straps, one of each net every 7.5 um).
Sign-off feeds it at three points 5 um apart along each of these straps,
348 points on VDD and 294 on VSS (``flow/brotli_encoder/bump_sources.tcl``).

Every bump of the block must land on a chip bump of the same net.
With odd counts and VDD at the four corners, the array is unchanged by
mirroring, so every orientation meets the same sites.
If your array alternates as the block's does, two instances side by side
stand 500 um apart origin to origin (an 82.742 um gap), or 450 um apart
with one moved 50 um vertically.

Power and IR drop
-----------------

Figures of main's build (runs 138 and 139, one ``make signoff``, record
``runs/133_fixes_and_checks.rst``; release 1.0's, runs 112 and 118, are in
``runs/112_release_1_0.rst``), at SS, 0.63 V, 100 C.
The SRAMs' power comes from typical-only Liberty, so these are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Power
     - Figure
     - Run
   * - Engine, virus window (``u_engine0`` encoding)
     - 100.5 mW
     - 138
   * - Block, top's virus window, with the four engines' runs
     - 510.8 mW
     - 139
   * - Engine, sustained run
     - 47.2 mW
     - ``make sustained-power`` on 138
   * - Block, sustained run, with the four engines' sustained runs
     - 224.9 mW
     - ``make sustained-power`` on 139

The top's window lies over a stitch at full rate, while an engine encodes
and the ingress loads (record ``runs/127_top_virus_window.rst``).
The block draws about 0.81 A a rail in the top's virus window (1.01 A at
1.25 times the virus power), about 16 mA a bump.
Sign-off holds every feed point at the supply, so the block's drop starts
at its bumps and uses all of the specification's 3% per rail at 1.25 times
the virus power.
Your package and grid above the bumps must not add to it.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Drop, each rail
     - Limit, virus power
     - At 1.25 times
     - Main's build, virus power
   * - Top, from the bumps
     - 1.60%
     - 2.0%
     - VDD 1.58%, VSS 1.668%, a miss on VSS at the east edge (run 139)
   * - Engine, from the top's M7 landings
     - 0.80%
     - 1.0%
     - VDD 0.680%, VSS 0.653% (run 138)
   * - Top, at the engines' pins
     - in the top's 1.60%
     - in the top's 2.0%
     - VDD 0.493% to 0.553%, VSS 0.496% to 0.560% (run 139)
   * - Clock cells, both levels added
     - 1.6%
     - 2.0%
     - 1.636% on VSS at ``clkbuf_leaf_74_clock_top_out``, a miss at the
       east edge; every other clock cell 1.582% or less (``make clock-ir``
       on runs 138 and 139)

The drop maps of each rail at both levels, at 1 and 1.25 times the virus
power, are among the hand-off files.

Clocks
------

The chip drives ``clk`` at 1.4 GHz and divides ``axil_clk`` by two from the
same source, as the block contains no divider.
The rising edges at the two pins must lie within 40 ps of each other,
because the block times the paths between them as synchronous with that
uncertainty.
In scan shift your clock controller puts the 100 MHz tester clock on both
pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - At SS with 5% OCV, both levels flat
     - Main's build (runs 138 and 139)
     - Limit
   * - ``clk`` insertion, to the latest clock pin
     - 461.1 ps
     - 650 ps
   * - ``axil_clk`` insertion
     - 462.6 ps
     - 650 ps
   * - Skew between clock pins of flops, latches and SRAMs
     - 84.4 ps (aim 110 ps; release 1.0: 114.9 ps)
     - 120 ps

The port budgets count from the mean clock arrival at the block's
registers, so build the trees of the match finder, the stream DMA and the
AXI4-Lite master to the same insertion.

Resets
------

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``axil_rst_n`` for
at least 8 ``axil_clk`` cycles, with the clocks running, since both edges
of each reset are synchronized.
Either reset can be applied alone (Interface, section Resets).

Test
----

Connect ``scan_in[75:0]`` and ``scan_out[75:0]`` to the scan controller.
Bits 16e to 16e+15 are engine e's chains (at most 641 flops), bits 64 to 74
the top's chains on ``clk`` (at most 778) and bit 75 its chain on
``axil_clk`` (81).
Shift at 100 MHz with ``test_mode`` and ``scan_en`` at 1.

For memory BIST, raise ``mbist_en`` with ``clk`` at speed while no
meta-block is in the block.
Every SRAM runs March C− at once, and ``mbist_done`` rises within 3,000
``clk`` cycles.
Then read ``mbist_fail``, or ``BIST_FAIL_E0`` to ``BIST_FAIL_E3`` and
``BIST_FAIL_TOP`` for the failing memories.

Hand-off files
--------------

``make handoff`` writes each level's views into ``build/handoff/brotli_engine``
and ``build/handoff/brotli_encoder``:

- GDS, the top's with the engines merged in
- LEF abstract (the top's supply pins are its M9 straps)
- Liberty at SS, FF and TT, each written with only its own corner loaded
- the routed netlist with its scan chains and the SPEF, both as sign-off
  read them
- SDC of each mode (``func``, ``mbist``, ``shift``) at SS, FF and TT
  (``brotli_encoder_func_SS.sdc``)
- the list of ports that are timed through an SRAM
- the top's bump centres (``brotli_encoder_bumps.csv``)
- drop maps of each rail at 1 and 1.25 times the virus power, with the
  worst points and the drop where each engine is fed

``build/handoff/manifest.tsv`` lists every file with its checksum, the
sign-off run and the commit that made it, and marks the figures that rest
on the typical-only SRAM views as estimates.
Each SDC file stands alone, and a Tcl-based timer needs only the netlist,
SPEF and Liberty of the level besides it.
Its port delays count from the register nearest the mean clock arrival at
its corner, and its asynchronous bounds end one period after that arrival.
Both were measured on the signed-off layout and are written in as a pin
name and a number in ps, so time each corner with its own file.
``make liberty-flat`` compares the top's Liberty with flat timing at its
ports (within 5 ps optimistic and 10 ps pessimistic).
``rst_n``, ``axil_rst_n`` and ``mbist_en`` are bounded in the SDC without
clock latency, which a timing view cannot carry, so constrain them as
asynchronous inputs.
The SRAMs are empty cells in both GDS files, since the kit has no SRAM
layout, so your merge must supply them.
Their power comes from typical-only Liberty, so the power and IR figures
are estimates.
