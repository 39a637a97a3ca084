Integration notes
=================

The block is a hard macro, ``brotli_encoder``, placed twice on the chip.
It has fixed pins, its own power grid up to M9 and its own bumps, and it is
delivered as GDS, a LEF abstract, Liberty timing views, a netlist, SPEF and
the SDC of each mode.
``make handoff`` builds these views from a clean checkout into
``build/handoff``.
At present it builds them for the engine, which is routed; the top's views
follow once the top is routed.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Interface
     - Edge
     - Note
   * - Ingress, ``clk``, ``rst_n``
     - West
     - Place the match finder against the west edge. The ingress budget
       leaves it 285 ps of the 714 ps cycle outside the block.
       ``clk`` and ``rst_n`` are at the middle of the edge
   * - Egress
     - East
     - 320 ps outside the block, to the stream DMA's register
   * - AXI4-Lite, ``axil_clk``, ``axil_rst_n``, test
     - South
     - 700 ps of the 1,428 ps ``axil_clk`` cycle outside the block

The block routes signals on M1 to M7.
M8 and M9 carry its power straps, and its VDD and VSS bumps alternate on a
50 um array over the whole outline, so the chip's bump plan must keep that
array above the block.

Clocks
------

Drive ``clk`` and ``axil_clk`` from the same source, with ``axil_clk``
divided by two and its rising edge aligned with a rising edge of ``clk`` at
the pins.
The block times the paths between them as synchronous paths with 40 ps of
inter-clock uncertainty, so the chip's divider must keep the phase offset of
the two pins within that figure.
The insertion delay from the ``clk`` pin to the registers is at most 650 ps
at SS, matching the neighbouring blocks, and both trees are built to the same
target.
In scan shift the chip's clock controller puts the tester clock (100 MHz) on
both clock pins.

Resets and start-up
-------------------

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time; the
block synchronizes both edges of each.
Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``axil_rst_n`` for at
least 8 ``axil_clk`` cycles, with both clocks running.
Either reset may be applied alone, with the outcomes that the interface
document lists.

Test
----

Connect ``scan_in[75:0]`` and ``scan_out[75:0]`` to the chip's scan
controller: 76 chains of at most 800 flops, shifted at 100 MHz with
``test_mode`` and ``scan_en`` at 1.
Start memory BIST by raising ``mbist_en`` while no meta-block is in the block,
and read ``mbist_done`` and ``mbist_fail``, or the BIST fail registers, once
``mbist_done`` is 1.

Power
-----

The block's power and IR drop are signed off on a power-virus workload that
keeps every lane and SRAM busy with every clock gate open.
The top's share of the static drop limit is 1.68% of the supply at the virus
power, from the bumps to the engines' pins, and the engines' share is 0.72%.
Expect about 1 A per rail.
