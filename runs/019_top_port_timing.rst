Top, port timing at placement
=============================

Runs 019 to 021 place the top on the engine views of the engine's placement
(319.302 x 136.62 um), at SS with ideal clocks and the derates of the
functional constraints.
Run 019 is the committed top on today's views and is the reference for the
other two.

Failing paths
-------------

Run 019 gave -92.3 ps against a target of about -36 ps.
Its worst paths were all set by the top's RTL:

::

   m_axis_tvalid (output)                   374.00  466.30  -92.30 (VIOLATED)
   mbist_done (output)                      408.40  497.19  -88.79 (VIOLATED)
   u_stitcher.done_last_row[0][7]/D         651.20  732.63  -81.43 (VIOLATED)
   u_status.engine_done[0]/D                651.60  714.15  -62.55 (VIOLATED)

The second flop of the ``clk`` reset synchronizer gated ``s_axis_tready``,
``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` on three edges, so
every output carried a wire from one point across the block.
The stitcher decoded each engine's bit count from the engine's pins in the
same cycle, an OR tree over 18 bits and a subtraction after a wire across
the east strip.
One register drove ``cfg_gate_open`` of all four engines, and the error
register ORed the four engines' ``stage_error`` before its flop.
The ingress ready flop also took ``s_axis_tvalid`` through the idle count
comparison.

Fix
---

The reset synchronizer now keeps four copies of its second stage, one for
the logic and one for the handshake gates on each of the west, east and
south edges.
Each copy is loaded from the first stage, so all four fall and rise in the
same cycle as the single flop did, and each gate is held at 0 while its
copy is low.
The top registers each engine's ``stage_done``, ``stage_bits``,
``stage_error`` and ``stage_end`` beside its pins, and the stitcher and the
error register take those registers, one cycle later.
Each engine gets its own copy of the gate enable, placed at its west pins.
The ingress computes the ready for a taken beat and for no beat in advance,
and the handshake only selects between them.

The placed design also showed that the port bands of the floorplan were
empty.
The scan swap replaces every flop by a new instance, and a new instance
belongs to no region, so the swap ran after the bands had been drawn and
undid them.
The floorplan now swaps the flops first.
Run 020 has the RTL changes alone, run 021 the RTL changes and the bands.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
     - Run 021
   * - Setup WNS at SS (ps)
     - -92.3
     - +40.0
     - +30.4
   * - Setup TNS at SS (ps)
     - -1,032.3
     - 0.0
     - 0.0
   * - Hold WNS, ideal clocks (ps)
     - +32.4
     - +19.2
     - +26.7
   * - Standard-cell area (um2)
     - 8,911.0
     - 9,179.8
     - 9,468.5
   * - Placed cells
     - 67,689
     - 69,815
     - 72,235
   * - SLVT cells (%)
     - 6.4
     - 9.4
     - 10.9

The paths that failed in run 019 now have these slacks in run 021:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack in run 021 (ps)
   * - ``mbist_done``, ``mbist_fail``
     - +38.6, +40.8
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - +121.0, +123.8
   * - ``u_ingress.ready``
     - +55.7
   * - ``u_stitcher.done_last_row``
     - +75.6
   * - ``u_status.error_set``
     - +105.4
   * - ``u_engine0/cfg_gate_open``
     - +278.2

Remaining paths
---------------

The worst paths of run 021 run from ``m_axis_tready`` to the enables of the
about 580 egress data and keep registers, at +30.4 ps, which the 320 ps input delay
leaves little room for.
The next are the 32-bit counters of the status registers, at +33.8 ps, and
the staging bank reads into the stitcher's row register, at +37.5 ps.
The bands cost 9.6 ps of WNS and 288 um2 of cells against run 020, since the
about 570 port registers of each engine are packed into 5 um, but they keep the
engine ports independent of the placer's choices.
