Power virus and IR drop on the new floorplan
============================================

Sign-off draws its power and static IR drop from one workload, the bench's
``test=virus,seed=10``.
On the 62% floorplan the engine (run 102) passes its limit on both rails,
and the top (run 103) passes on a partial run that counts no power in the
engines.
The signed-off build (runs 099 and 100) is given beside them.
The whole sign-off runs of the new build (108 and 109) then counted the
engines' power, and their figures close this record.

The virus
---------

The run sends four meta-blocks back to back with no ingress gap and the
egress always ready, after it sets ``CONTROL.GATE_OPEN``.
Each meta-block has 256 command words and 1,536 random literals.
Inserts are multiples of six, and each word carries a run of exactly six
literals, so all six lanes code a literal in every cycle.
Every word carries a literal block switch, the most that a word can hold,
and every command a command switch and, with a distance code, a distance
switch.
Eight literal block types cover the four context modes, and every code is
8 to 15 bits long, so the packer takes about 130 bits a cycle (33,994 bits
over 256 words of one cycle each).

With ``GATE_OPEN`` set, the clock gates of the 18 SRAMs of each engine and of
the 16 staging banks pass every edge.
The SRAM Liberty charges its energy on each clock edge, so every SRAM counts
as read in every cycle, at about 3.9 mW (70.7 mW over the engine's 18, 62.5
mW over the 16 banks), above the 2.5 mW that the specification states.

The window covers ``u_engine0``'s encode phase, from the edge that takes the
first meta-block's last beat to its first egress beat.

.. code-block:: text

   [     252.5 ns] virus: meta-block 0 taken: 322 beats, 256 words, 1536 literals, 33994 bits
   FIGURE virus_from_ns 252
   FIGURE virus_to_ns 461
   [    1248.5 ns] virus: done after 1749 clk cycles
   note: activity is counted from 252 to 461 ns of the run's 1248.52

At 0.714 ns a cycle the window is 209 ns or 293 cycles, in a run of 1,749
cycles, far under the specification's 50,000.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level, build
     - Virus window
     - Sustained run
     - Run
   * - Engine, new floorplan
     - 99.5 mW
     - not measured
     - 102
   * - Engine, layout of run 060
     - 98.5 mW
     - 45.0 mW
     - 042
   * - Top's own cells, new floorplan
     - 94.1 mW
     - not measured
     - 103
   * - Top's own cells, signed-off build
     - 96.0 mW
     - not measured
     - 100
   * - Block, signed-off build
     - 490.9 mW
     - not measured
     - 100

The engine draws more than twice its sustained power in the window.
The top's own figure of run 100 is its 490.9 mW less four engines at
98.74 mW.
The block's figure counts every engine copy at the power of
``u_engine0``'s window, although only that engine encodes in it (the next
meta-block is still arriving), so it lies on the safe side.

IR drop
-------

Static drop scales with power, so each figure at 1.25 times the virus
power is the sign-off figure times 1.25.
Drops are percentages of 0.63 V, and the limits are those of the plan,
section "Power grid and IR drop".

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Drop
     - Signed-off build, 1 and 1.25 times
     - New floorplan, 1 and 1.25 times
     - Limit, 1 and 1.25 times
     - Run, new
   * - Engine, VDD
     - 0.695%, 0.869%
     - 0.680%, 0.850%
     - 0.80%, 1.0%
     - 102
   * - Engine, VSS
     - 0.665%, 0.832%
     - 0.653%, 0.816%
     - 0.80%, 1.0%
     - 102
   * - Top, VDD
     - 1.360%, 1.700%
     - 1.405%, 1.756%
     - 1.60%, 2.0%
     - 109
   * - Top, VSS
     - 1.263%, 1.579%
     - 1.249%, 1.561%
     - 1.60%, 2.0%
     - 109
   * - Clock cells, both levels added
     - 1.360%, 1.700%
     - 1.405%, 1.756%
     - 1.6%, 2.0%
     - 108, 109
   * - Every cell, both levels added
     - 1.360%, 1.700%
     - 1.405%, 1.756%
     - 2.4%, 3.0%
     - 108, 109

The signed-off build was judged against the earlier split (top 1.68%,
engine 0.72%), and its figures also pass the present one.

.. code-block:: text

   run 102  drop/VDD 0.67968 % (at most 0.8), 4.28 mV at lane[2].u_context_map.u_ram
            drop/VSS 0.65302 % (at most 0.8), 4.11 mV at lane[3].u_context_map.u_ram
   run 103  drop/VDD 1.1367 % (at most 1.6), 7.16 mV at staging[10].u_bank.u_sram.u_clock_gate.u_icg (307.962, 274.59)
            drop/VSS 1.229 % (at most 1.6), 7.74 mV at u_egress.out_data[279]$_DFFE_PP_ (415.341, 231.12)

The engine is fed at the new top's M7 landings, 1,173 points a rail, and the
top at its 99 bumps, 348 feed points on VDD and 294 on VSS.

Hot spots
---------

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Point
     - Rail
     - Signed-off build (runs 099, 100)
     - New floorplan
   * - ``clkbuf_7_3__f_clock_top_out``, west trunk buffer near the ``clk``
       port (the rebuilt tree's cell of that name in run 103)
     - VDD
     - 1.360% (8.57 mV), worst of the top
     - 0.694% (4.37 mV) at (9.396, 242.73), run 103
   * - ``staging[10]`` bank clock gate, east of ``u_engine2``
     - VDD
     - not read
     - 1.137% (7.16 mV), worst of the top, run 103
   * - ``u_egress.out_data[279]`` at the east edge
     - VSS
     - not read
     - 1.229% (7.74 mV), worst of the top, run 103
   * - Context-map SRAM of the engine
     - VDD
     - 0.695% at ``lane[3]``
     - 0.680% at ``lane[2]``, run 102

No strap or via was added in this work.
Both levels' grid scripts are those of the signed-off build, and the change
of worst point comes from the new floorplan.
Both new worst points of the top lie in the east strip, east of
x = 294.68 um, where the top's M7 straps stand every 10.8 um instead of
5.4 um.
Note that run 103 also leaves out the engines' power, 395 mW of run 100's
490.9 mW, so the trunk buffer's 0.694% is not like for like.
Run 109 below counts them.

Whole runs of the new build
---------------------------

Runs 108 and 109 (record ``runs/108_clean_signoff_62.rst``) count the four
engines at run 108's 99.51 mW each, and the block draws 492.1 mW in the
window.

.. code-block:: text

   run 108  drop/VDD 0.67968 % (at most 0.8), 4.28 mV at lane[2].u_context_map.u_ram
   run 109  drop/VDD 1.4046 % (at most 1.6), 8.85 mV at staging[10].u_bank.u_sram.u_clock_gate.u_icg
            drop/VSS 1.2486 % (at most 1.6), 7.87 mV at u_egress.out_data[279]
   clock ir: top drop at the engines' pins, VDD 0.487% to 0.507%, VSS 0.488% to 0.535%
   PASS  worst clock cells: 1.405% at staging[10].u_bank.u_sram.u_clock_gate.u_icg (at most 1.60%), 0 of 2204 over

With the engines' power counted, the worst point stays at the staging
bank's clock gate in the east strip, where the M7 straps stand 10.8 um
apart, and the west trunk buffers come next (``clkbuf_7_5__f_clock_top_out``
at 1.372%).
Every drop is at least 12% under its limit, so no strap was added and no
clock buffer was moved; the east strip's M7 pitch is where a later grid
change would start.

Not checked
-----------

- The sustained run's power on the new floorplan and at the top. The only
  sustained figure is the engine's of run 042.
- Dynamic drop, and glitch power, since activity comes from a run without
  cell delays.
- The switch-code and row gates of each engine, which ``GATE_OPEN`` does not
  reach in the RTL.
- The SRAMs' power, which comes from typical-only Liberty, so every power
  and IR figure here is an estimate.
