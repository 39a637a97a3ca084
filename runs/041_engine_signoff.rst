Engine, first whole sign-off run
================================

The routed engine of run 031 went through a whole ``signoff run`` of
``signoff/brotli_engine.toml`` (11.5 minutes on this machine).
No GDS exists yet, so DRC and LVS could not run.
The run ended in SIGNOFF FAIL only because ten pending rows had nothing left
under them: coverage, gate simulation, equivalence, rtl, structure, routing,
antennas, corners, parasitics and clocks all passed, and those rows were
removed.

::

   PASS  bench        15 of 15 items passed, 181 s
   FAIL  coverage     3 of 4 items passed, 188 s
           fail pending/*: nothing fails under the pending row brotli_engine:coverage: remove the row
   FAIL  gatesim      24 of 25 items passed, 312 s
           fail pending/*: nothing fails under the pending row brotli_engine:gatesim: remove the row
   OPEN  slack        50 of 54 items passed, 187 s
           fail hold/func/FF: -0.002132 ns (at least 0), u_packer.row_data[166]$_DFF_P_/QN to u_packer.fine_q[0]$_DFF_P_/SI; 3 of 22218 endpoints miss
           fail hold/shift/FF: -0.011376 ns (at least 0), in_data[248] to in_data_q[248]$_DFF_P_/D; 242 of 22218 endpoints miss
   OPEN  electrical   13 of 19 items passed, 184 s
           fail slew/func/SS: 274 pins over; worst u_coder.g_lane[4].u_lane.type_stage4[0]$_DFF_P_/SE 0.5202 ns (at most 0.32)
   OPEN  power        0 of 1 items passed, 136 s
           error run: power.workload is plusargs, or one of the bench's runs: test=cases, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +46.6 ps
   * - Hold slack, SS / TT / FF (func)
     - +21.0 / +9.7 / -2.1 ps
   * - Hold slack, shift, FF
     - -11.4 ps
   * - Clock latency at SS, skew, clock-pin slew
     - 223 ps, 31 ps, 30 ps
   * - Lines and branches covered
     - 99.1%, 98.3%
   * - Mutants caught, all and control
     - 90%, 95%
   * - Placed cells, utilization
     - 49,589, 52.7%
   * - Wire length, vias, router violations
     - 660,851 um, 592,127, 0

Causes and next steps
---------------------

The FF hold misses come from the layout sessions, which load only the slow
library, so hold repair never saw the fast corner.
The shift-mode hold misses are on the engine's inputs, whose shift-mode
minimum input delay was 0 while the functional mode's is 20 ps for the same
wires from the top's registers.
The slew misses are on the scan-enable tree, which reaches every scan flop
and was built without a slew bound.
Power and IR drop did not run because the configuration named the virus run
without its seed.
The configuration now names the run in full.
The other three call for a scan-enable tree with a slew bound, hold repair
with the fast corner loaded, and a shift-mode minimum input delay of 20 ps.
