Engine hold and slew margins
============================

Removing the scan-output buffers that stitching had left without a load
(16 an engine, 12 at the top) changed the engine's placement, and three
whole sign-off runs of the engine followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow change
     - Verdict
     - Worst setup and hold (ps)
     - Failing item
   * - 087
     - Scan-output buffers removed
     - SIGNOFF FAIL
     - +36.5 and -1.4
     - ``hold/func/SS -0.001395 ns, scan_in[1] to
       u_loader.command_wdata[9]$_DFF_P_/SI``
   * - 088
     - Hold repaired with a 20 ps margin on global routes
     - SIGNOFF FAIL
     - +36.1 and +4.0
     - ``slew/func/SS 3 pins over; worst rebuffer5636/A 0.34 ns (at most
       0.32)``
   * - 090
     - Slew and load repaired with 10% margins on global routes
     - SIGNOFF PASS
     - +36.6 and +3.2
     - None

Run 087's miss is a scan input into the first flop of its chain.
The input delay counts from the mean clock arrival, and sign-off takes that
mean on its own extracted wires, where the flop's clock came 33 ps after it.
The route stage had seen no hold slack under +5.5 ps, so its 10 ps margin
was raised to 20 ps.
That added about 1,400 hold buffers (51,338 to 52,776 placed cells).

Run 088's miss was already in the route stage's own report, an inverter
(``_48296_``, INVx1) driving a long net at 331.5 ps against 320 ps.
The route stage repaired only timing on its global routes; it now runs
``repair_design`` there with 10% slew and load margins, and its report has
no violator.

Run 090 passes every check: IR drop 0.695% (VDD) and 0.665% (VSS) fed at
the top's landings against 0.72%, 98.7 mW at the virus window, 52,792
placed cells at 53.2% utilization, clock latency 242 ps and skew 25 ps,
mutants 93.3% and 95%.
Its hold margin is small (+3.2 ps at SS on a scan input), which the 20 ps
margin of the flow does not fully carry over to sign-off.
