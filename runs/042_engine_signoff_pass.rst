Engine, whole sign-off run after the fixes
==========================================

The routed engine of run 060, with its rows filled and its GDS merged, went
through a whole ``signoff run signoff/brotli_engine.toml --record`` in 15.7
minutes on this machine, and every check passed or had nothing to judge.

::

   PASS  lvs          7 of 7 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        54 of 54 items passed, 451 s
   PASS  power        3 of 3 items passed, 683 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  clocks       15 of 15 items passed, 936 s
   SIGNOFF PASS brotli_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 (first whole run)
     - Run 060 (this run)
   * - Setup slack, SS
     - +46.6 ps
     - +40.7 ps
   * - Hold slack, worst corner and mode
     - -11.4 ps
     - +8.2 ps
   * - Slew misses at SS
     - 274
     - 0
   * - Static drop at the virus power
     - 1.06%
     - 0.707%
   * - Clock latency and skew
     - 223 ps, 31 ps
     - 228 ps, 27 ps
   * - Power at the virus window
     - 98.6 mW
     - 98.5 mW
   * - Placed cells, utilization
     - 49,589, 52.7%
     - 50,002, 52.9%

The same engine on the sustained run (``test=workload,seed=9``, the whole
run, with sign-off's power check on a copy of the configuration that names
that run) draws 44.975 mW, so the virus window draws more than twice the
sustained power.

Caveats
-------

The SRAMs have no layout in the kit, so DRC and LVS take them as black boxes
from their LEF, and their power comes from typical-only Liberty, so the power
and IR figures are estimates.
ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells'
pins and extracted no device.
The deck ran on 90 of the die's 448 windows.
The IR run feeds the engine over its whole M6 pins; the plan asks for the
feed at the top's M7 landings, which counts the drop along the M6 straps and
will read higher, so the 0.013-point margin is not yet a margin at the
landings.
