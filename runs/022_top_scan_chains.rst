Top, scan chains, floorplan check and equivalence
=================================================

Runs 022 and 023 place the top with its own twelve scan chains, on the
engine views of the engine's placement, at SS with ideal clocks and the
derates of the functional constraints.
Run 023 is the flow from an empty build folder of the top: synthesis,
floorplan, power grid, placement with stitching, the floorplan check and the
equivalence check, in 73 s of wall time on 6 threads.
Run 022 repeats its placement from the same power-grid database with the two
stitching lines taken out of a copy of the script, to measure what the
chains cost.

Chains
------

The floorplan swaps 8,389 flops for scan flops and leaves the nine
synchronizer flops plain: the first stage and four second-stage copies of
``u_core_reset_sync``, and the two stages each of ``u_axil_reset_sync`` and
``u_mbist_sync``.
After global placement the top's flops are stitched by location into chains
64 to 75, by clock tree:

::

   scan: 2 clock trees, 0 scan flops left out
   scan: clock clk, 8308 flops in 11 chains of at most 756 from chain 64
   scan: clock axil_clk, 81 flops in 1 chains of at most 81 from chain 75

Chains 64 to 73 hold 756 flops each, chain 74 holds 748 and chain 75, the
only ``axil_clk`` chain, holds 81.
Chains 0 to 63 pass through port buffers to the engines' own chains.
The ``scan_en`` port drives one buffer, and the tree behind it reaches the
8,389 scan flops and the four engines' ``scan_en`` pins:

::

   place: scan_en reaches 8393 pins through 863 buffers, fanout at most 22

Timing
------

Both runs meet setup and hold at placement.
The worst path in both is the write data of the last staging bank,
``staging[15].u_bank.u_sram.u_ram/wd_in[92]``, at +5.8 ps without the
chains and +3.5 ps with them.
The chains add one SI load to every flop output and cost 2.3 ps of WNS, 947
cells and 123 um2.
The step from run 021 (+30.4 ps) to run 022 comes from the changes to the
top RTL and the engine views since run 021, not from the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022, not stitched
     - Run 023, stitched
   * - Setup WNS at SS (ps)
     - +30.4
     - +5.8
     - +3.5
   * - Setup TNS at SS (ps)
     - 0.0
     - 0.0
     - 0.0
   * - Hold WNS, ideal clocks (ps)
     - +26.7
     - +30.4
     - +26.9
   * - Placed cells
     - 72,235
     - 70,275
     - 71,222
   * - Standard-cell area (um2)
     - 9,468.5
     - 9,224.4
     - 9,347.3
   * - Utilization of the core (%)
     - 75.7
     - 75.6
     - 75.7
   * - SLVT cells (%)
     - 10.9
     - 7.9
     - 8.6

Floorplan check
---------------

The floorplan check now covers the top.
On run 023 it passes:

::

   check: utilization 75.7%
   check: 4 engines and 16 banks in their orientations
   check: channel of 10.06 um between u_engine3 and u_engine2
   check: channel of 9.98 um between u_engine2 and u_engine1
   check: channel of 9.96 um between u_engine1 and u_engine0
   check: outline 460.46 x 598.59 um, ratio 1.3000
   check: halos of 1.08 um around 20 macros clear
   check: every pin on its edge
   check: signals routed up to M7
   check: 128 engine scan ports on engine pins
   check: 12 chains of at most 800 over 8389 scan flops
   check: floorplan and scan targets met

It was shown to fail on two altered copies of the placed DEF.
With ``u_engine1`` turned from MX to R0 it exits 1 with
``check: FAIL u_engine1 is R0, not MX``.
With ``u_engine0`` raised by 5.136 um it exits 1 with
``check: FAIL u_engine0 reaches outside the core`` and
``check: FAIL channel of 15.10 um between u_engine1 and u_engine0``.
The engine's check gives the same results on the engine's placed DEF as
before.

Equivalence
-----------

The netlist written from the placed database, without its scan outputs, was
proved equal to the top's RTL with ``scan_en`` held at 0, both clocks listed
and the four engines and sixteen banks compared at their pins.
The proof took 7 s and ended with exit 0.
With two clocks the control rule is off, so glitches on clocks and resets
and the clock crossings are not checked by it.

Not checked
-----------

Timing is at placement with ideal clocks, so it says nothing yet about the
clock tree or the shift paths.
The scan shift simulation through the new chains has not been run.
