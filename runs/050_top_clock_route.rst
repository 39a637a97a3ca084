Top clock tree and routing
==========================

Run 050 takes the placed top of the committed flow (39,376 synthesized
cells, 8,398 registers, 16 staging banks, four engines) through the new
``4_clock`` and ``5_route`` stages, ``make brotli_encoder-clock`` and
``make brotli_encoder-route``.
It ran on copies of the placed top and of the routed engine.
All figures are at SS with propagated clocks.

Engine insertion
----------------

The committed engine views are written from the placed engine with ideal
clocks, so their ``clk`` pin carries a clock tree path of 0 ps.
The tree builder then balances the top's registers to the engine pins, about
230 ps before the engines' own registers.
For this run the views were written again from the routed engine with
propagated clocks and extracted wires, which gives the pin a clock tree path
of 225.5 to 254.4 ps at SS.
The tree builder honours that path, and the clock stage stops with an error
on a view whose path is 0.

Tree
----

The stage takes the four engine pins and the sixteen bank clock pins off
the ``clk`` net, and builds the trunk by hand from the port along the middle
channel, with three LVT ``BUFx16f`` buffers to the root at the engines' middle.
The root drives one LVT ``BUFx16f`` in each outer channel, between the facing
pins of its engine pair.
The top's registers and bank clock gates move to the root, and the tree
builder grows their tree from there and counts the engines' insertion behind
the pair buffers.
The bank gates become ``ICGx5`` and the banks hang on them again two levels
up the tree, as in the engine.

The builder met the engines by delaying the top's tree, with up to 14
levels from the root::

    u_engine0/clk 397.6 (pin, late)
    clock_root/Y  115.9
    u_ingress.engine_data[0][5]$_DFFE_PP_/CLK 639.6

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage
     - Global route
     - Target
   * - Port to engine ``clk`` pin (ps)
     - 397.6 to 399.5
     - 452.2 to 454.4
     - 230
   * - Engine registers, pin plus view (ps)
     - about 623
     - about 678
     - at most 650
   * - Top ``clk`` registers (ps)
     - 600 to 673
     - up to 769.6
     - at most 650
   * - Staging bank clock pins (ps)
     - up to 731.5
     - not split out
     - at most 650
   * - ``axil_clk`` registers (ps)
     - 194 to 205
     - from 209.8
     - with ``clk``
   * - Setup WNS, group ``clk`` (ps)
     - -64.0
     - not split out
     - 0
   * - Setup WNS, all (ps)
     - -362.1
     - -367.6
     - 0
   * - Setup TNS, all (ps)
     - -25,727.9
     - -15,840.8
     - 0
   * - Gcell edges above the adjusted capacity
     - n/a
     - 3,610
     - none over the tracks
   * - Hold WNS at SS (ps)
     - +11.0
     - +17.8
     - 0

What failed
-----------

The ``axil_clk`` tree is built alone and ends about 420 ps before the
``clk`` registers, so the register file's transfers from ``clk`` miss setup
by up to 211 ps.
Its tree needs the same insertion as ``clk``.

The port-to-pin budget is missed by about 170 ps, because the builder
rebuffers the branches from the root to the pair buffers.
The banks come up to 80 ps after the last register, over the 650 ps cap.

The worst setup paths, -362 ps, run from ``mbist_en`` and ``rst_n`` to their
synchronizers.
Their input delay counts from the mean clock arrival, about 625 ps, and the
``set_max_delay -ignore_clock_latency`` bound of 714 ps then leaves no room.

Global routing passed without overflow on M2 to M7, and repair on the
global routes left 5 gcell edges with more wires than free tracks.
The clock stage took 1 minute and global routing with its repair about
5 minutes, on 5 threads.
Detailed routing, extracted timing and the router's violation count were not
reached within the time.
Hold at the fast corner is unchecked, since the stages load only the slow
corner.
