Top virus window over a stitch, and sustained power
===================================================

Until this run the top's power and IR drop were taken over the engine's
window, ``u_engine0``'s encode phase of the first meta-block.
In that window no row is ready, so the stitcher (about 2,960 register bits
and its 512-bit rotate), the egress register (about 1,170 bits) and the
staging-bank reads stay idle, although the top's worst drops lie in the
east strip where they stand.
The top's sustained power had not been measured either.
Every figure below comes from sign-off's power check on main's build
(commit f331a63), with ``--only``, at SS, 0.63 V and 100 C.

The top's window
----------------

The bench's ``test=virus,seed=10`` is unchanged in its traffic: four virus
meta-blocks back to back, ``GATE_OPEN`` set and the egress always ready.
It now also prints the top's window, from the edge that takes the third
meta-block's last beat to the last beat of the egress burst then running.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Window
     - Time
     - Active in it
   * - Engine (``virus_from_ns``, ``virus_to_ns``)
     - 252 to 461 ns, 293 cycles
     - ``u_engine0`` encodes, the second meta-block arrives, no egress
   * - Top (``virus_top_from_ns``, ``virus_top_to_ns``)
     - 713 to 736 ns, 32 cycles
     - The stitcher sends the second meta-block's rows, an egress beat every
       cycle (34 in a row from 713 ns), ``u_engine2`` encodes, the fourth
       meta-block arrives

A meta-block of the virus takes 322 beats to arrive and about 280 cycles
to encode, so one engine finishes before the next one starts, and its 66
rows overlap the next engine's encode phase by about 35 cycles.
The simulator's waveform of the RTL shows ``u_engine2``'s encode phase from 716.5 ns, after
the ingress pipeline, and the stitcher's bank reads until 733.6 ns, so the
window holds a few pipeline cycles at each end, as the engine's does.
No window of this run has every engine encoding, since the plan's rates
allow one or two at the ingress rate. The engines' power is counted from
their own run in any case, so the top's window changes only the top's own
cells.

.. code-block:: text

   [     712.3 ns] virus: meta-block 2 taken: 322 beats, 256 words, 1536 literals, 33169 bits
   [    1248.5 ns] virus: top window: 713 to 736 ns, 32 cycles, 34 egress beats in a row, meta-block 3 arriving
   FIGURE virus_top_from_ns 713
   FIGURE virus_top_to_ns 736

The run passes in Verilator and in the simulator, whose draws give 34
cycles (713 to 737 ns).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Engine's window (before)
     - Top's window
     - Sustained run
   * - Engine
     - 99.51 mW (run 127)
     -
     - 44.99 mW (run 128)
   * - Top's own cells
     - 94.39 mW (run 129)
     - 108.21 mW (run 130)
     - 36.14 mW (run 131)
   * - Block, four engines at their own runs
     - 492.43 mW (run 129)
     - 506.23 mW (run 130)
     - 216.09 mW (run 131)

The top's own power rises by 13.8 mW (14.6%) and the block's by 2.8%.
Switching power goes from 11.2 to 18.7 mW and combinational power from
12.1 to 21.9 mW.
By the cells' places in ``6_eco.def``, the cells east of x = 300 um draw
16.0 mW more and the ingress in the west 2.2 mW less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top's cells
     - Engine's window
     - Top's window
   * - Staging banks, with their gates open
     - 63.1 mW
     - 63.3 mW
   * - ``u_stitcher``
     - 5.2 mW
     - 8.2 mW
   * - ``u_egress``
     - 1.6 mW
     - 2.8 mW
   * - ``u_ingress``
     - 5.6 mW
     - 5.3 mW
   * - Repair buffers (``rebuffer*``)
     - 8.6 mW
     - 13.2 mW
   * - Cells that synthesis left unnamed
     - 1.3 mW
     - 5.7 mW
   * - Clock tree buffers
     - 6.0 mW
     - 5.9 mW

The sustained figures cover the whole ``test=workload,seed=9`` run, 2,215
ns, with ``GATE_OPEN`` clear, as ``signoff/brotli_engine_sustained.toml``
and ``signoff/brotli_encoder_sustained.toml`` name it.
The engine's is close to run 042's 44.975 mW on the earlier floorplan.

Sustained check
---------------

``make sustained-power`` runs both sustained configurations and then
``make virus-power``, which reads the four sign-off outputs and fails unless
each level's virus window draws more than its sustained run, for the top
both in total and without the engines.

.. code-block:: text

   PASS  engine total: virus 99.506 mW, sustained 44.988 mW, ratio 2.212
   PASS  top total: virus 506.232 mW, sustained 216.092 mW, ratio 2.343
   PASS  top without brotli_engine: virus 108.192 mW, sustained 36.132 mW, ratio 2.994
         top brotli_engine: virus 398.040 mW, sustained 179.960 mW, ratio 2.212
   virus power: every virus window draws more than the sustained run

The engines' share at the top is the per-copy power of the check's note
times the copies in ``power/instances.tsv``, which lists each copy at 0 W.
The check was seen to fail with the top's two folders swapped (total ratio
0.427, own cells 0.334) and with the engine's (0.452), with a top folder
whose run had not ended and so had no ``report.json``, and with a top run in
which the engines were not counted.

Note that the top takes an engine's power only from a run that has read
the engine's GDS, which an engine run with ``--only power`` does not.
Such a top run counts each engine at 0 mW and says so only in a note, as
the first top run of this work did (108.21 mW for the block).
The sustained engine run therefore includes ``lvs``.
A first top run of ``--only power,ir``, whose output folder had the
sustained engine runs beside it, counted each engine at 44.99 mW in the
virus window, although ``build/signoff/brotli_engine`` held the virus run.
It was stopped and repeated as run 132 in a folder without them.
The top's configurations now name the engine's run in ``report``, by the
variable ``engine_run`` in ``signoff/brotli_encoder.toml`` and
``engine_sustained`` in ``signoff/brotli_encoder_sustained.toml``.
Run 131, whose output folder had no engine run beside it and whose
``build/signoff/brotli_engine`` held the virus run, counted the sustained
run that it names, and run 130, with the name set to
``build/signoff/brotli_engine``, counted the virus run.

IR drop
-------

Run 132 is the top's ``--only power,ir`` over the top's window, with the
engines at run 127's power, and it fails on VSS.

.. code-block:: text

   PASS  power        4 of 4 items passed, 571 s
           note: each brotli_engine counts with the 99.51 mW of its own run
   FAIL  ir           1 of 2 items passed, 1402 s
           fail drop/VSS: 2.0541 % (at most 1.6), 12.9 mV at output37429 (415.935, 327.24)
   figures: power_mw=506.23

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Top's drop
     - Engine's window (run 124)
     - Top's window (run 132)
     - Limit
   * - VDD
     - 1.369%
     - 1.487% at ``output37783`` (415.9, 359.9)
     - 1.60%
   * - VSS
     - 1.244%
     - 2.054% at ``output37429`` (415.9, 327.2)
     - 1.60%
   * - VSS at 1.25 times the virus power
     - 1.555%
     - 2.568%
     - 2.0%
   * - Clock buffers, top alone, VSS
     - under 1.369%
     - 1.950% at ``clkbuf_leaf_44_clock_top_out`` (413.4, 338.0)
     - 1.6%, both levels added

On VSS, 1,875 cells lie over 1.60%, all of them between x = 403 and 416 um
and y = 205 and 360 um, along the east edge: 279 bits of ``u_egress``, 202
output buffers, 188 repair buffers, 161 hold buffers, 85 cells of
``u_stitcher``, 924 cells that synthesis left unnamed and 17 of the top's
362 clock buffers.
The egress register and the output buffers now switch in every cycle of
the window, in the east strip whose M7 straps stand 10.8 um apart, while
in the engine's window they held still.
The miss stands in ``signoff/pending`` (``brotli_encoder:ir:drop/VSS`` and
``clock_cell_ir``); no strap or via was added in this work, and
``make clock-ir`` was not run on this window, because the engine's own IR
run was not repeated.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - 127
     - ``signoff run signoff/brotli_engine.toml --only power,lvs``
     - PARTIAL, power and lvs passed, 99.506 mW
   * - 128
     - ``signoff run signoff/brotli_engine_sustained.toml --only power,lvs``
     - PARTIAL, power and lvs passed, 44.988 mW
   * - 129
     - ``signoff run signoff/brotli_encoder.toml --only power``, with the
       engine's window as before
     - PARTIAL, power passed, 492.43 mW
   * - 130
     - ``signoff run signoff/brotli_encoder.toml --only power``
     - PARTIAL, power passed, 506.23 mW
   * - 131
     - ``signoff run signoff/brotli_encoder_sustained.toml --only power``
       with ``engine_sustained`` set to run 128's folder
     - PARTIAL, power passed, 216.09 mW
   * - 132
     - ``signoff run signoff/brotli_encoder.toml --only power,ir``
     - FAIL, power passed at 506.23 mW; ir VSS 2.054%, VDD 1.487%

Not checked
-----------

- Dynamic drop and glitch power, since activity comes from a run without
  cell delays.
- The sustained workload after its change to more literal switches; these
  figures are from the workload as it stands at commit f331a63.
- The SRAMs' power comes from typical-only Liberty, so every figure here is
  an estimate.
