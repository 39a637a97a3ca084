Top whole sign-off and the flat checks
======================================

Run 083 is a whole ``signoff run signoff/brotli_encoder.toml --record`` on
the routed top of run 081, with the engine of run 082 (SIGNOFF PASS), from a
clean checkout of commit "Keep placement out of the channels between
engines".
It took about 112 minutes and ended SIGNOFF OPEN: 27 checks pass, and slack
and electrical are open on their pending rows.
Power at the virus window is 488.6 mW, of which the engines' runs give 394.6
mW; the top's own clock latency is 472 ps and its skew 56 ps.
The project's own checks then ran on both levels' sign-off outputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, equiv, coverage, rtl, gatesim,
       placement, mutants, crossings, power, parasitics, corners, lvs, drc,
       grid, ir, macros
     - Pass
   * - slack
     - Open: setup -32.2 ps at SS in ``func`` (ingress fan-out to engine 0),
       -1,187 ps at SS in ``mbist`` (the BIST select into the banks' write
       data), hold -0.75 ps at FF on 12 ingress inputs and -50.5 ps in
       ``shift`` on ``scan_in[64]``
   * - electrical
     - Open: 55 pins over the 320 ps slew limit at SS on the unbuffered BIST
       select (worst 980 ps), and ``m_axis_tready`` and ``mbist_en`` reach
       logic with no port buffer
   * - antenna
     - Not applicable: the kit has no antenna rules

The crossings check now passes: the core reset synchronizer's first flop
feeds one flop, the reset entry covers the ``mbist`` mode, and ``scan_in``
is listed as static outside shift (not verified by the check, by its own
note).
The top's IR drop passes at 1.27% (VDD) and 1.35% (VSS) against 1.68%, with
each engine's current spread over its split M6 pin pieces; in run 080 the
same analysis put each engine's whole current at one column of nodes and
read 4.18% and 6.76%.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - Pass: 16 engine chains and 12 top chains shift on the routed netlists;
       a chain list with a wrong length and a netlist with a tied scan input
       fail as they should
   * - ``make slvt-share``
     - Pass: engine 4.99%, top 10.28%, both levels with four engines 6.50%
       (limit 35%)
   * - ``make clock-ir``
     - Pass: worst clock cell 1.349% (a staging bank's clock gate, limit
       1.6%), worst of all cells 1.349% (limit 2.4%); the top drops about
       0.42% at each engine's pins
   * - ``make flat-clocks``
     - Fail: insertion 519.9 ps on ``clk`` and 507.4 ps on ``axil_clk``
       (limit 650 ps); skew 159.4 ps (limit 120 ps) between a register and
       a clock gate in engine 0, 136.3 ps spread over all sinks
   * - ``make flat-timing``
     - Fail: ``func`` setup -32.2 ps at SS and hold -15.5 ps at FF (engine
       packer into the staging banks), ``mbist`` setup -1,187 ps at SS,
       ``shift`` hold -71.9 ps at SS; 162 drivers carry no parasitics in the
       flat session, over the script's limit of 100
   * - ``make four-state``
     - Pass on the RTL (``registers`` and ``resets`` runs)

The flat hold miss at FF, -15.5 ps on the engines' writes into the banks,
does not show in the top's own run, which times the engines by their views:
the flat session sees the engine's real clock tree and wires at the
boundary.
The 162 drivers without parasitics are not traced yet, so the flat figures
may be a few ps off; the check counts them as a failure.

Open
----

Every open item is a row of ``signoff/pending`` with its figure.
No ECO stage exists yet for the routed top; the functional setup and hold
misses are its first work, and the BIST select needs either a buffered net
that the east strip can hold or a registered copy at each bank.
