Brotli block encoder: plan
==========================

The block turns meta-blocks from a CDN chip's match finder into a Brotli
stream (RFC 7932).
The match finder has already chosen the commands, split the blocks, built the
prefix codes and coded the meta-block header, and it sends all of that with the
literals.
Four engines encode meta-blocks side by side, and the top hands them out,
joins the engines' output in order and drives it to the stream DMA.
The chip carries two such blocks, so the block is a hard macro with fixed
pins and its own power grid.
The process is ASAP7, the clock 1.4 GHz, and the timing targets are stated at
SS, 0.63 V and 100 C.

What you see at the ports and registers is specified in the interface
document; this plan gives the structure, the sizes, the clocks, the floorplan
and the margins behind it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 20 20

   * - Level
     - Module
     - Copies
     - Cells planned
     - SRAMs
   * - Top
     - ``brotli_encoder``
     - 1
     - 30,000 of its own (39,300 synthesized)
     - 16 staging banks
   * - Engine, hardened
     - ``brotli_engine``
     - 4 (``u_engine0`` to ``u_engine3``)
     - 67,000 each (42,300 synthesized)
     - 2 × ``LANES`` + 6

``LANES``, the literal lanes of an engine, sizes the design: six are planned,
and two to seven are accepted.
Each lane brings two SRAMs, so the block has 88 SRAMs at six lanes.
The rule for the first synthesis is to keep six lanes if an engine lies within
15% of 67,000 cells, and otherwise to take the lane count that comes nearest;
an engine over about 100,000 cells, near what sign-off fits on one level,
steps down until it fits.
The count and the choice are in `Size at first synthesis`_.

Data flow
---------

Ingress and distributor
~~~~~~~~~~~~~~~~~~~~~~~

The 512-bit ingress is registered at the west edge.
At the descriptor beat of each meta-block the distributor picks the next idle
engine in round-robin order, writes its number into the order queue, and
forwards the beats to it through two register stages along the west strip.
An engine holds one meta-block at a time and is idle again once the stitcher
has read its rows.

Receive phase
~~~~~~~~~~~~~

An engine writes each beat in the cycle it arrives.
A table beat carries one row of the literal codes (written into every lane's
table), one row of each of the three insert-and-copy tables, one command word
and one literal word, so the 256 rows of the tables also bring up to 256
command words and 2,048 literals.
The distance rows, the context-map rows and the block-switch codes come in 64
side-table beats before them, one row of each table a beat, and the coded
header in H beats before those.
Packing two distance rows or sixteen map rows into a beat would save 23 beats,
but the single-port tables take one row a cycle, so the engine would have to
hold about 9,200 bits of rows in flops until the tables were free.
The header bits pass straight through the packer into the staging rows, so the
encode phase starts with the packer's window already holding the header's last
partial row.
Receiving takes 321 + H cycles.
Every single-port SRAM of the engine is written only in this phase and read
only in the encode phase.

Encode phase
~~~~~~~~~~~~

The engine must take one command and up to ``LANES`` of its literals a
cycle, so that an insert of n literals takes max(1, ⌈n/LANES⌉) cycles
wherever its block switches land between the lanes.
The present word scheduler takes one command word or switch word a cycle
instead, with up to ``LANES`` literals of that word's run, so a switch word
that starts between two lanes can cost a cycle that the rule does not allow
(Interface, section Throughput).
The miss stands in the sign-off pending list.
The command unit keeps the block-switch state of the three categories and the
four-entry distance cache, codes the insert and copy lengths, and reads the
insert-and-copy and distance codes.
Each lane computes its literal's context from the two bytes before it in the
mode of its block type, reads its context map (address = context) and its
literal codes (address = literal) in the same cycle, and selects the code from
the two read words in the cycle that they come out.
The block type, the mode and the context come from a prefix over the lanes one
stage earlier, so the select after the reads is a small mux under a registered
3-bit type.

The packer joins each cycle's head (command switch, insert-and-copy code and
extra bits), lane pieces (literal switch and literal code) and tail (distance
switch, distance code and extra bits) into a window at a running bit offset,
and writes each complete 512-bit row into the engine's four staging banks.
At the end it reports the meta-block's bit length.

Stitcher and egress
~~~~~~~~~~~~~~~~~~~

The stitcher takes the engine at the head of the order queue once its
meta-block is complete, reads its rows from the four banks at one row a cycle,
shifts them by the stream's running offset and sends 512-bit beats to the
east egress register.
After the last meta-block of a stream it pads to a byte and ends the stream
with ``m_axis_tlast``.

Rates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - Derivation
   * - Bits emitted in one engine cycle, at most 300
     - Head 92 (command switch 41, code 15, insert extra 12, copy extra 24),
       one literal switch 41, six literal codes of 15, tail 77 (distance
       switch 41, code 15, extra 21)
   * - At most one staging row a cycle
     - 300 bits a cycle is less than a 512-bit row
   * - Receive, 321 + H cycles
     - 1 descriptor, H header, 64 side-table and 256 table beats
   * - Encode, 342 cycles at 2,048 literals
     - ⌈2,048/6⌉ = 342 for six lanes kept busy; up to about 600 with short
       inserts
   * - Stitch, at most 256 cycles
     - 131,072 bits in 512-bit rows
   * - One meta-block about every 330 cycles
     - Set by the ingress (321 + H beats), so one or two engines encode at
       any time

An engine that waits for the stitcher holds its meta-block, so four engines
cover an encode phase of up to about 600 cycles while the ingress runs at one
meta-block every 330 cycles.

Limits
~~~~~~

A meta-block carries at most 256 command words, 2,048 literals and 131,072
output bits, header included.
The staging banks hold exactly the output limit (256 rows of 512 bits).
The match finder knows the exact output size because it built the codes.
A meta-block that breaks a limit is truncated, completes and raises an error
bit, so the order queue never stops.

Engine ports
~~~~~~~~~~~~

``brotli_engine`` is accepted with two to seven lanes, and a lane count that
the top does not use can be verified only at the engine's own ports.
Every port is synchronous to ``clk`` except ``test_mode`` and the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Reset, active low, synchronous. The engine registers it once more
       before its logic uses it
   * - ``in_valid``
     - in
     - A beat is present on ``in_first``, ``in_last``, ``in_end`` and
       ``in_data``
   * - ``in_first``
     - in
     - The beat is the descriptor
   * - ``in_last``
     - in
     - The beat carried ``s_axis_tlast``
   * - ``in_end``
     - in
     - The descriptor's ``s_axis_tuser``, read with ``in_first``
   * - ``in_data[511:0]``
     - in
     - The beat
   * - ``stage_we``, ``stage_addr[7:0]``, ``stage_wdata[511:0]``
     - out
     - Write of one 512-bit row across the engine's four banks, with bits
       128k+127:128k in bank k
   * - ``stage_done``
     - out
     - One cycle at the end of the meta-block, with ``stage_bits``,
       ``stage_error`` and ``stage_end`` valid in it
   * - ``stage_bits[17:0]``
     - out
     - Bits of the meta-block's output, header included, 0 to 131,072
   * - ``stage_error[3:0]``
     - out
     - The meta-block's error bits, in the order of ``ERROR``
   * - ``stage_end``
     - out
     - The meta-block ends its stream
   * - ``stat_encode``
     - out
     - High in each cycle that N counts
   * - ``cfg_gate_open``
     - in
     - ``GATE_OPEN``, which opens the clock gates of the engine's SRAMs
   * - ``mbist_en``
     - in
     - The top's synchronized BIST enable. A rising edge starts the march,
       and a fall stops it and clears the results
   * - ``mbist_done``, ``mbist_fail``
     - out
     - The march has finished, and at least one memory failed
   * - ``mbist_fail_map[2*LANES+5:0]``
     - out
     - Memories that failed, in the order of the BIST fail bits
   * - ``test_mode``
     - in
     - Test enable of every clock gate, not registered. Held at 0 except in
       scan shift
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - Scan shift enable and the engine's 16 chains, stitched in the layout
       (the RTL ties ``scan_out`` low)

The next meta-block's ``in_first`` may come at the earliest in the cycle
after ``stage_done``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 10 10

   * - Use
     - Macro
     - Per engine
     - In top
     - Total
   * - Literal codes, one per lane
     - ``fakeram_256x128``
     - 6
     - 
     - 24
   * - Context map, one per lane
     - ``fakeram7_64x28``
     - 6
     - 
     - 24
   * - Insert-and-copy codes
     - ``fakeram_256x64``
     - 3
     - 
     - 12
   * - Distance codes
     - ``fakeram7_64x256``
     - 1
     - 
     - 4
   * - Command FIFO
     - ``fakeram_256x128``
     - 1
     - 
     - 4
   * - Literal FIFO
     - ``fakeram_256x64``
     - 1
     - 
     - 4
   * - Staging banks
     - ``fakeram_256x128``
     - 
     - 16
     - 16

Every SRAM is single-port and sits behind a wrapper whose clock passes
through a clock gate that opens while its unit is active.
The views are typical-only (a registered read of 218 ps, 50 ps setup and hold),
so timing derates them by 10%.
The project writes its own behavioural models of the four macros, because the
kit's models OR their writes or are empty.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 714 ps
     - Engines, ingress, stitcher, egress, every SRAM
   * - ``axil_clk``
     - ``axil_clk``
     - 1,428 ps
     - Generated, ``clk`` divided by two, on its own port; AXI4-Lite and
       the register file
   * - ``scan_clk``
     - ``clk`` and ``axil_clk``
     - 10 ns
     - Scan shift only

``axil_clk`` comes from the same source as ``clk`` and its rising edge
coincides with one of ``clk`` at the ports, so transfers between the two are
timed as synchronous paths.
The constraints add 40 ps of inter-clock uncertainty for the divider's phase
offset, and both trees are built to the same insertion target.

Each reset is synchronized on both edges by two flops of its own clock, and
only that registered signal resets logic, gates the ready and valid outputs
and is sent to the other domain.
An asynchronous clear that drops at once could reach logic of the other domain
inside its setup window, which is why even the assertion is synchronized.
The engines get a further registered copy of ``rst_n`` from the top.
The minimum lengths in the interface follow from this:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 2 synchronizer cycles, 2 registered copies on the way into the engines,
       and 4 cycles for each pipeline to clear under the synchronous reset, all
       rounded up to 16 ``clk`` cycles (8 ``axil_clk`` cycles), so that the
       ``axil_clk`` side also sees the reset status for a whole cycle
   * - ``axil_rst_n``
     - 2 synchronizer cycles and the AXI4-Lite handshake registers, rounded
       up to 8 ``axil_clk`` cycles

The sign-off modes are ``func``, ``mbist`` and ``shift``.
``mbist_en`` is asynchronous, so it passes a two-flop synchronizer in the top
and is listed as an asynchronous input.
In ``func``, ``test_mode``, ``scan_en`` and the synchronized BIST enable are
held at 0 by case analysis.
In ``mbist`` the synchronized enable is left free, so the BIST paths into
every SRAM are timed at 714 ps together with the enable's own edge, which
starts the march and clears the results, from the second synchronizer flop
into the engines, the BIST start detector and the ingress ready.
The engine's ``mbist_en`` has the budget of its other inputs from the top in
``mbist`` and is held at 0 in the other modes. Its timing views are written
with the ``mbist`` constraints, so that they carry the pin's setup and hold.
In ``shift``, ``test_mode`` and ``scan_en`` are 1 and only ``scan_clk``
exists.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Boundary
     - Outside the block
     - Note
   * - Ingress inputs
     - 285 ps
     - The match finder abuts the block, so 429 ps are left inside
   * - Egress outputs
     - 320 ps
     - 394 ps inside, from the egress register
   * - AXI4-Lite
     - 700 ps of 1,428
     - Registered at the south edge
   * - Other ports
     - 40% of the period
     - Test and status pins

The engine's ports are registered on both sides, so an engine input arrives
from a top register over a short wire and an engine output needs only the
top's wire and the next register's setup.
The staging write port is the exception: the packer's registers drive the
banks through the bank wrapper's mux, so that budget holds the wire, the mux
and the SRAM setup with its 10% derate.

Clock tree
~~~~~~~~~~

The ``clk`` port is at the middle of the west edge.
A trunk runs east along the middle channel to the engines' middle, and from
that root an H-tree drives the two outer channels, each of which feeds a pair of
facing engine ``clk`` pins.
The top's own tree branches from the same root, so most of every path is
common.
Trunk buffers are LVT and stand only in channels and strips.
Each engine builds its own tree from its pin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - Figure
   * - Port to engine ``clk`` pin
     - 230 ps
   * - Engine pin to its flops and SRAMs
     - 320 ps
   * - 5% OCV on the late path
     - 28 ps
   * - Left for spreading buffers
     - 72 ps
   * - Insertion, flat, at most
     - 650 ps
   * - Skew inside an engine
     - 40 ps
   * - OCV on the paths that are not shared
     - 45 ps
   * - Matching between the top's tree and the engine pins
     - 25 ps
   * - Skew, flat over both levels, at most
     - 120 ps

Floorplan
---------

The outline is a 1.3:1 portrait rectangle.
SRAMs cannot be turned by 90 degrees on ASAP7 and their pins lie on one 84 um
side, so each engine keeps its SRAMs in one row of columns along a long edge,
in facing pairs with the lane logic between each pair, and a band of logic
about 40 um deep runs the engine's length beside the row.
Data flows west to east along that band: the FIFOs and the table loader at the
west end, the command unit and the lanes in the middle, and the packer at the
east end beside the staging banks.
Engines 1 and 3 are mirrored about the x axis, so that each engine's ``clk``
pin, at the middle of its SRAM-row edge, faces its neighbour's across a
channel.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Size
     - Derivation
   * - Engine
     - 319.3 × 136.6 um
     - The SRAM row sets the width (183.7 um of columns, five 18.9 um
       channels between facing pairs, a 17.3 um loader strip and a 21.6 um
       packer strip); the height is the 84 um column, its halo and a 40 um
       logic band
   * - Channels between engines
     - 10 um
     - At most 12; room for the trunk buffers and the M7 landings
   * - South strip
     - 20 um
     - Register file, reset synchronizers, the top's BIST, test pins
   * - Outline height
     - 598.6 um
     - 20 + 4 × 136.6 + 3 × 10 + a 2 um margin
   * - Outline width
     - 460.5 um
     - The height divided by 1.3
   * - West strip
     - 22 um
     - Ingress registers and the distributor's two stages for 512 bits
   * - East strip
     - 119.2 um
     - What is left: four 16.7 um banks beside each engine, then 33 um for
       the stitcher and egress

The table gives the first floorplan, whose engine started at 48.8%, because
the netlist came out 37% smaller than planned while five 18.9 um pin
channels fixed the SRAM row's width (runs 004 to 006).
The section "Floorplan at RTL freeze" below replaces it, with the engine at
62%.
The engines stand from south to north in the order 3, 2, 1, 0, with engines 1
and 3 mirrored, so that the clk pins of engines 3 and 2, and of 1 and 0, face
each other across the outer channels.

Engines route signals on M1 to M6, and the top on M1 to M7.
M8 and M9 carry only power, and VDD and VSS bumps alternate on a 50 um array
over the whole outline.

Floorplan at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~

The frozen netlists set new outline goals: at most 35,000 um2 for the engine
die and 235,000 um2 for the top die.
The engine is brought to the specification's 62% starting utilization and
the top is drawn around four such engines.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Part
     - Size
     - Derivation
   * - Engine core
     - 279.4 × 120.4 um
     - 6,138 um2 of cells at the floorplan and 14,723 um2 of SRAM at 62%
       give 33,646 um2; the height is the 92.2 um tallest column (a
       literal-code SRAM, a 2.16 um gap and its context map), its 2.16 um
       halo and a 26.1 um logic band
   * - Engine die
     - 281.6 × 122.6 um (34,513 um2)
     - The core and a 1.08 um ring
   * - SRAM columns
     - 183.7 um
     - Nine 16.72 um columns and the 33.25 um distance-code column
   * - End strips
     - 11.9 and 12.0 um
     - West of the command FIFO's column, which turns its pins west to the
       table loader, and east of the last lane's column, which turns its pins
       east to the packer; the east strip takes the rounding to the site grid
   * - Pin channels
     - 4 × 17.9 um
     - Between facing columns: literal FIFO and insert-and-copy tables 0
       and 1; insert-and-copy table 2 with the distance codes and lane 0;
       lanes 1 and 2; lanes 3 and 4
   * - Top die
     - 417.3 × 542.4 um (226,330 um2)
     - 20 um south strip, four engines, three 10 um channels and a 2 um
       north margin; the width is the height over 1.3
   * - West strip
     - 22 um
     - Ingress registers and the distributor, as before
   * - East strip
     - 113.7 um
     - An 8 um channel, four 16.72 um banks with a 10 um channel between the
       pairs, then 27.7 um to the die edge for the stitcher and egress (33 um
       before)

Columns from west to east, with their pin sides:

.. code-block:: text

   | loader strip | cmd FIFO (R0, pins W) | lit FIFO (MY, pins E) | channel 1 |
   | ins-copy 0,1 (R0, pins W) | ins-copy 2 + distance (MY, pins E) | channel 2 |
   | lane 0 (R0, pins W) | lane 1 (MY, pins E) | channel 3 |
   | lane 2 (R0, pins W) | lane 3 (MY, pins E) | channel 4 |
   | lane 4 (R0, pins W) | lane 5 (MY, pins E) | packer strip |

Backs of neighbouring columns touch.
Each lane column holds the lane's literal-code SRAM with its context map
above it, so a lane's 269 plus 67 SRAM pins, all on M4 on the pin side,
escape into one channel or strip.
A 17.9 um channel has about 370 M5 and 500 M3 tracks for the escape of two
columns.
The router still lays 440 to 1,320 um of M5 signal wire over each
literal-code SRAM between its straps (run 102); keeping M5 free there was
tried (run 104) and is not yet in the build.
The rows in the channels and strips are 13.6 and 9.8 um wide once the
2.16 um halos are taken off, and they carry taps, so lane and loader logic
can stand beside its SRAM pins.
Without taps in rows under 14 um the placer had only the band, which the
placed cells (7,419 um2) overfill.
The cells grow from 6,138 to about 7,400 um2 in placement (buffers, and scan
flops in place of plain ones), so the engine stands near 66% after placement.

The pins that escape into each channel, against its vertical M3 and M5
tracks less the M5 straps, are the figure to watch:

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Channel or strip
     - SRAMs on it
     - Signal pins
     - Share of about 836 tracks
   * - West strip (11.9 um, about 555 tracks)
     - Command FIFO
     - 267
     - 48% of its own
   * - Channel 1
     - Literal FIFO, insert-and-copy 0 and 1
     - 417
     - 50%
   * - Channel 2
     - Insert-and-copy 2, distance codes, lane 0
     - 992
     - 119%
   * - Channels 3 and 4
     - Two lanes each
     - 664
     - 79%
   * - East strip (12.0 um, about 533 tracks)
     - Lane 5
     - 332
     - 62% of its own

Channel 2 has more pins than vertical tracks, because the distance-code
SRAM has 521 pins on its 46.8 um edge.
Its pins leave on M4 and also climb over the SRAM's own column, which has no
literal-code straps to keep, so the channel still routes (run 102 has no
violation).
M4 and M6 in the 26.1 um band give about 910 horizontal tracks against about
790 bits that cross the band at the command unit (the loader's rows, the
command FIFO, literals and block types).

The engine's ``clk`` pin stays on the SRAM-row edge, in the channel nearest
the middle.
The smaller engine shortens its clock tree, so its 320 ps budget from pin to
flops keeps its margin; the top's trunk keeps its route along the middle
channel, with the engine pins about 26 um closer together than before.

The engine's power in the virus window, about 98.7 mW, now falls on 34,513
instead of 43,616 um2, 26% denser, and the current under the literal-code
SRAMs and the packer rises with it.
The engine's share of the drop is raised to 0.80% and the top's lowered to
1.60% (the architecture's section "Power grid and IR drop"); the top's drop
at the engines' pins was 0.40% to 0.45% in runs 099 and 100 and is 0.49%
to 0.54% in release 1.0.

Power grid and IR drop
----------------------

The sign-off figure of each level is at the virus power, so the limits are the
requirements' drops divided by 1.25 and shared out between the levels, since
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Drop
     - At 1.25 × virus power
     - At virus power
   * - Top, from the bumps to the engines' pins and the top's cells
     - 2.0%
     - 1.60%
   * - Engine, from the top's M7 landings to its cells
     - 1.0%
     - 0.80%
   * - Clock buffers and gates, both levels added
     - 2.0%
     - 1.6%

The split was 1.68% and 0.72% until RTL freeze; the 62% engines raise the
engine's power density by about a quarter, while the top's drop at the
engines' pins was only 0.40% to 0.45%, so 0.08 points moved to the engine.

The engine grid has M1 and M2 rails and M5 and M6 straps, denser over the
packer and the literal-code SRAMs, with its pins on M6.
The engine's analysis is fed where the top's M7 straps land on those pins, so
that the drop along its M6 straps is counted.
The top's M7 straps over the west strip and the engines come every 5.4 um
for each net, within the 15 um allowed, because the engine's context-map SRAMs
missed the engine's limit with landings 10.8 um apart (runs 071 and 073).
M8 and M9 carry 2 um VDD and VSS straps about 7 to 8 um apart, with at least
two M9 straps under each bump, and each bump is a set of feed points on the M9
straps under its 16 um pad.
The SRAM Liberty charges 1.345 pJ on each clock edge, about 3.8 mW a macro at
1.4 GHz, which is above the 2.5 mW that the requirements state, so sign-off's
SRAM power is on the safe side.

Test
----

Every flop is scanned except the reset and BIST-enable synchronizers.
Scan flops are swapped in after the floorplan and stitched by location after
global placement, in chains of at most 800 flops that never mix the ``clk``
and ``axil_clk`` trees.
The plan had 16 chains an engine and 8 in the top, to be fixed once flops were
counted.
An engine has about 10,300 flops, which 16 chains of at most 650 hold.
The top has about 8,300 flops on the ``clk`` tree and 81 on the ``axil_clk``
tree, so it takes 11 chains on ``clk`` (at most 756 flops) and one on
``axil_clk``: 12 chains in the top and 76 at the top's pins.
Clock gates are ICG cells with their test enable on ``test_mode``.
The ``GATE_OPEN`` bit holds every gate open except each engine's switch-code
and row gates, and the power virus sets it.
Memory BIST runs March C− on every SRAM at ``clk``, all at once, with one
controller in each engine and one in the top.

Verification
------------

The reference model in Python comes first, and its streams are decoded with
the Brotli decoder library and compared with the raw data.
The self-checking testbench of ``brotli_encoder`` is written from the
interface document alone, and its scoreboard predicts every egress byte.

Size at first synthesis
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Netlist (synthesis at SS, every register kept)
     - Lanes
     - Cells
     - Registers
     - Run
   * - Engine, first synthesis
     - 6
     - 57,451
     - 19,361
     - 001
   * - Engine, side tables one row a beat
     - 6
     - 42,285
     - 10,166
     - 004
   * - Engine at five and seven lanes
     - 5, 7
     - 40,350, 44,302
     - 9,856, 10,787
     - 004
   * - Top, its own cells
     - 
     - 39,254
     - 8,295
     - 016 to 018

The first synthesis of the engine lay within 15% of 67,000 cells, so the
engine keeps six lanes and 18 SRAMs, and the block keeps 88.
The interface then changed so that each side-table beat brings one row of
each small table, which removed about 9,200 flops that held rows until the
single-port tables were free, and the engine fell to 42,285 cells.
No lane count from two to seven brings that netlist within 15% of the plan (a
lane costs about 2,000 cells), and seven lanes would add two SRAM columns and
change the 88 SRAMs of the requirements, so six lanes stay.
The planned size is corrected to 42,300 cells an engine and 39,300 in the top,
about 209,000 cells for the block against the 300,000 of the estimate.
The locked cell ceilings (134,000 an engine, 60,000 in the top) are
unaffected.

RTL freeze
----------

The RTL is frozen at commit ``535328c`` ("Give the core reset synchronizer's
first flop a single load, and time the scan ports in every mode").
A later RTL change needs a reason from a sign-off report, a review or a
failing test, and is recorded with that reason.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the freeze
     - Engine
     - Top
   * - Synthesized cells
     - 42,810
     - 39,517 of its own
   * - Outline
     - 319.3 × 136.6 um
     - 460.5 × 598.6 um (1.30:1)
   * - Utilization after placement
     - 52.9% (sign-off, run 082)
     - 76.0% (sign-off, run 083)
   * - Line and branch coverage
     - 99.1% and 98.3%
     - 99.3% and 98.6% (run 072)

The known open items at the freeze are the memory BIST mode's setup into the
staging banks, the unbuffered BIST select and the engine's utilization, all in
the pending list of the sign-off configuration.

Four RTL changes followed the freeze, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Result
   * - Block count codes 24 and 25 take the first values 8433 and 16625
       (``length_code``)
     - ``make length-codes`` failed on 57,103 of 65,536 values against
       RFC 7932, section 6
     - The unit test passes, and the engine lost 235 cells (run 086)
   * - The staging banks' BIST port is registered in the controller and
       again beside each bank, and the fail flags end at a register in the
       controller
     - Sign-off run 083 missed setup in the ``mbist`` mode by 1,187 ps at SS,
       and 55 pins of the unbuffered select broke the slew limit
     - 244 flops more, ``mbist_done`` unchanged at 2,571 cycles (run 084)
   * - A meta-block that does not end its stream sends the beat that its
       last row completes at once (``stitcher``)
     - The testbench's boundary run failed: that beat waited in the carry
       for the next meta-block, and left with ``m_axis_tlast`` when that one
       was empty
     - The run passes. The carry no longer holds a full beat, so ``pending``
       lost its top bit. The top synthesizes to 40,197 cells of its own
       against 40,043 before
   * - The empty slot that ends a meta-block without command words is not
       counted in ``ENCODE_CYCLES`` (``word_scheduler``)
     - The testbench's encode_cycles run failed: three such meta-blocks
       read 3
     - The run passes. The engine synthesizes to 42,342 cells against
       42,593 before, with two flops more


Figures of release 1.0 and of main's build
------------------------------------------

One ``make signoff`` call on a clean checkout of commit ``1b78b58`` built
release 1.0 on the frozen RTL and the floorplan at RTL freeze (runs 112 and
118, with the release runs 117 and 119; record
``runs/112_release_1_0.rst``).
Main's build adds the two RTL fixes above, the timed BIST enable, the
top's own virus window with a VSS strap at the east edge, and the bank
clock gates beside their banks with the ingress data hold repaired on its
own branches (``runs/122_ingress_hold_branches.rst``). One ``make signoff``
call on a clean checkout of commit ``b4633b9`` built it (runs 138 and 139,
record ``runs/133_fixes_and_checks.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Engine, main (run 138)
     - Top, release 1.0 (run 118)
     - Top, main (run 139)
   * - Synthesized cells
     - 42,324
     - 40,023 of its own
     - 39,910 of its own
   * - Placed cells
     - 52,997
     - 76,418 of its own
     - 78,790 of its own
   * - Outline (die)
     - 281.5 × 122.6 um (34,507 um2)
     - 417.3 × 542.4 um (226,333 um2, 1.30:1)
     - the same
   * - Utilization at the floorplan and after placement
     - 62.1% and 67.7%
     - 76.3% after placement
     - 76.3% after placement
   * - Setup at SS and hold at FF
     - +39.9 ps and +7.9 ps
     - +15.2 ps and +17.9 ps
     - +5.9 ps and +16.3 ps
   * - Flat clock skew on ``clk``, both levels
     - (flat)
     - 114.9 ps
     - 84.4 ps
   * - IR drop at the virus power, VDD and VSS
     - 0.680% and 0.653%
     - 1.405% and 1.249% over the engine's window
     - 1.58% and 1.668% over the top's window (a miss)
   * - Power in the virus window
     - 100.5 mW
     - 492.1 mW with the four engines
     - 510.8 mW with the four engines
   * - Line and branch coverage
     - 99.1% and 98.3%
     - 99.3% and 98.6%
     - 99.3% and 98.6%
