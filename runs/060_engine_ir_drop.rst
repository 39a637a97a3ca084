Engine static IR drop
=====================

Run 060 takes the engine of run 034 through the flow again with a stronger
power grid, from the grid stage to ``5_route.def``, and judges it with the
sign-off's power and IR checks (``signoff run signoff/brotli_engine.toml
--only power,ir``).
The static drop on each rail was 1.06% against a limit of 0.72%, and is now
0.71% on VDD and 0.70% on VSS.

Cause
-----

The voltage and current maps of run 034 showed two kinds of hot spot, each
worth about 6.6 mV on both rails::

   lane[0].u_context_map.u_ram   148.975  90.384  6.649 mV  (VDD)
   clkbuf_0_clk                  159.840  92.070  6.168 mV  (VDD)
   clkbuf_5_18__f_clk            172.314  32.670  5.796 mV  (VDD)

Each context-map SRAM (fakeram7_64x28, 14.6 x 6 um) draws about 6 mA, as much
as a literal-code SRAM, from a sixth of the area.
Its supply pins are eight M4 bars that only six M5 straps of each net cross,
at a pitch of 2.7 um.
Most of the current went along the 96 nm M4 bars to the nearest strap, and
then up to 2.7 um along the 0.12 um M5 straps to the M6 pins.

The clock buffers sat at the ends of rows that stop at an SRAM's halo.
There, the nearest common strap fell inside the halo, so the rails had no
via to M5 for up to 5 um, and the 18 nm M1 and M2 rails dropped about 5 mV
over that length under a BUFx16f.

Fix
---

The grid script now places M5 straps over each context-map SRAM at four
times the common density, a pair every 1.35 um, which halves both the M4
path and the current in each strap.
It also finds every row end beside a macro by query, and places a strap pair
just inside it unless a whole pair already lies within 1.2 um.
Where a common pair straddles the row end and reaches only one net's rails,
the new pair goes on its inner side.
This added 33 strap pairs over the context-map SRAMs and 13 at row ends.
M6 is unchanged, so the engine's pins and the top's landings stay where they
were.

Results
-------

The worst points are still the context-map SRAMs, now lane 5 on VDD and
lane 0 on VSS::

   PASS  drop/VDD  0.70651 % (at most 0.72), 4.45 mV at lane[5].u_context_map.u_ram (287.185, 90.384)
   PASS  drop/VSS  0.69794 % (at most 0.72), 4.4 mV at lane[0].u_context_map.u_ram (148.975, 90)
   figures: power_mw=98.508

==============================  ===========  ===========
Figure                          Run 034      Run 060
==============================  ===========  ===========
Static drop, VDD                1.055%       0.707%
Static drop, VSS                1.061%       0.698%
Worst point, VDD                context map  context map
Worst standard cell, VDD        6.17 mV      2.32 mV
Power at the virus window       98.6 mW      98.5 mW
Setup slack at routing, SS      38.1 ps      36.6 ps
Hold slack at routing           10.4 ps      8.4 ps
Gcell edges above capacity      83           107
Router violations               0            0
==============================  ===========  ===========

Routing has no overflow and no violations, the floorplan check passes, and
the routed netlist is still equivalent to the RTL.
The drop is only 0.013 points under its limit.
The next step is wider M5 straps over the context-map SRAMs, or M6 straps
over them, for a margin.
