Engine sign-off after the block count fix
=========================================

``make length-codes`` compares the three length tables of ``length_code``
with RFC 7932, sections 5 and 6, for every 16-bit value.
On the frozen RTL it failed on the block count table:

::

   length codes: table 2 value 8433 gives code 23 extra 4096 bits 12, expected 24 0 13
   length codes: 65536 values compared, 57103 errors
   ERROR: tests/unit/length/length_code_tb.sv:83: length codes: 57103 mismatches

Codes 24 and 25 had the first values 8465 and 16657, where the RFC gives
8433 and 16625.
The engine's block counts are 12 bits wide (at most 4,095, code 22), so no
port could show the fault, but synthesis still kept logic for the wrong
bases.
With the two constants corrected every value matches, and the engine's
netlist shrank by 235 cells.

Run 086 is the engine's flow on the corrected RTL and a whole
``signoff run signoff/brotli_engine.toml --record`` on it.
It gave SIGNOFF PASS in 19 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 082
     - Run 086
   * - Synthesized cells
     - 42,810
     - 42,575
   * - Placed cells
     - 50,549
     - 50,942
   * - Setup and hold slack, worst mode and corner (ps)
     - +40.9 and +9.3
     - +34.6 and +0.9
   * - Router violations
     - 0
     - 0
   * - IR drop, worst rail, fed at the top's landings
     - 0.696%
     - 0.695% (VDD), 0.665% (VSS)
   * - Power at the virus window (mW)
     - 98.6
     - 98.7
   * - Clock latency and skew (ps)
     - 233 and 23
     - 223 and 24
   * - Utilization after placement
     - 52.9%
     - 53.1%
   * - Line and branch coverage
     - 99.1% and 98.3%
     - 99.1% and 98.3%
   * - Mutants, all and control
     - 93.3% and 95%
     - 93.3% and 95%

The hold slack is now +0.9 ps, on a scan input (``scan_in[5]`` into the
first flop of its chain) at SS.
It passes, but with less margin than run 082.
Coverage still leaves lines 127 and 128 of ``length_code.v`` (the top
codes' case items) unreached by the bench, since no count reaches them.
The unit test reaches them.
