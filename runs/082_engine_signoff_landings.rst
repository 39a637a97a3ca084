Engine sign-off fed at the top's landings
=========================================

Run 082 is a whole ``signoff run signoff/brotli_engine.toml --record`` on
the engine with the grid of run 074 (a strap pair between each two M5 pairs
over every context-map SRAM), fed at the 1,450 VDD and 1,475 VSS points where
the top's M7 straps, 5.4 um apart, land on its M6 pins.
It gave SIGNOFF PASS in 14 minutes, and wrote the engine's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 060
     - Run 082
   * - IR drop, worst rail
     - 0.707%, fed over the whole M6 pins
     - 0.696%, fed at the landings
   * - Setup and hold slack, worst mode and corner (ps)
     - +40.7 and +8.2
     - +40.9 and +9.3
   * - Clock latency and skew (ps)
     - 228 and 27
     - 233 and 23
   * - Power at the virus window (mW)
     - 98.5
     - 98.6
   * - Utilization after placement
     - 52.9%
     - 52.9%
   * - Mutants, all and control
     - 90% and 95%
     - 93.3% and 95%

The engine's abstract now splits each M6 supply pin into 5.4 um pieces (run
080 explains why), which changes no shape of its layout.
