Staging bank clocks balanced one by one (run 114)
==================================================

Cause
-----

Run 109's flat skew was 114.9 ps against the limit of 120 ps and the
specification's aim of 110 ps, on the path from ``u_engine1``'s packer
flop ``stage_addr[5]`` to ``staging[4]``'s SRAM clock pin.
The clock stage's log of that build shows why the SRAM pin came early:
the bank branch's tree balanced the sixteen bank clock gates' clock pins,
but the banks' SRAM pins, a gate and a heavy pin further on, came out
95 ps apart, and one delay buffer in front of the whole bank branch moved
their mean, not their spread.

.. code-block:: text

   clock: bank clock pins at 455.7 ps against 448.7 ps after 1 delay buffers
   clock: staging[0].u_bank.u_sram.u_ram/clk at 494.7 ps
   clock: staging[4].u_bank.u_sram.u_ram/clk at 400.1 ps
   clock: staging[8].u_bank.u_sram.u_ram/clk at 400.6 ps
   (layout estimates at SS, run 109's build)

Change
------

The clock stage (``flow/brotli_encoder/clock.tcl``, commit 93e6e58) now
balances each bank on its own: every round puts one ``BUFx2`` in front of
the clock gate of each bank whose SRAM clock pin is still more than 10 ps
before the aim (20 ps before the registers' mean arrival), and the round
that delays no bank ends the loop.
The bank branch as a whole gets no delay buffer any more, so the late
banks stay where the tree put them.

Trial
-----

Run 114 is the top's clock, route and ECO stages rebuilt with this change
on a copy of run 109's build folder (4 threads, the engine at commit
e8b1f0d, whose views are byte-identical to run 108's), then sign-off's
extraction and timing (``signoff run ... --only parasitics``) and
``make flat-clocks`` on its outputs.

.. code-block:: text

   clock: 8 bank clock gates delayed in round 0, aim 449.7 ps
   clock: 6 bank clock gates delayed in round 1, aim 449.7 ps
   clock: 6 bank clock gates delayed in round 2, aim 449.7 ps
   clock: 2 bank clock gates delayed in round 3, aim 449.7 ps
   clock: 0 bank clock gates delayed in round 4, aim 449.7 ps
   banks from 445.7 ps (staging[8]) to 469.1 ps (staging[0])

   flat: clk  sinks 49760  insertion 461.3 ps (limit 650)  skew 102.6 ps (limit 120),
         staging[7].u_bank.port_addr[2]/CLK -> staging[7].u_bank.u_sram.u_ram/clk (setup)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 109 (before)
     - Run 114 (after)
   * - Bank SRAM clock pins at SS, layout
     - 400.1 to 494.7 ps
     - 445.7 to 469.1 ps
   * - Flat skew on clk
     - 114.9 ps
     - 102.6 ps
   * - Flat insertion on clk
     - 456.2 ps
     - 461.3 ps
   * - ECO setup at SS, layout
     - +21.6 ps
     - +25.9 ps
   * - ECO hold, functional and shift, layout
     - +18.7 ps, +12.2 ps
     - +16.6 ps, +8.2 ps
   * - Sign-off timing, setup at SS
     - +15.2 ps
     - +16.1 ps
   * - Sign-off timing, hold at FF, functional and shift
     - +18.4 ps, +17.9 ps
     - +17.0 ps, +17.5 ps

The remaining worst pair is a bank's own address register to its SRAM,
which sits 20 ps before the registers by design.
Run 114 is a trial on 4 threads and not a sign-off.
Its sign-off extraction and timing ran, but not its power and IR.

Outcome
-------

The change went into the whole run of commit 93e6e58 (runs 115 and 116,
record ``runs/112_release_1_0.rst``), which failed IR at the top: VSS
1.657% against 1.60%, at ``report_bits[28]`` beside the clock gates of
``staging[4]``, ``[6]`` and ``[7]``.
Eight of the sixteen bank clock gates stand together at x = 307 um, y =
274 to 287 um, and the balancing put up to four delay buffers beside each
of them; the spot's VSS drop went from 7.26 mV (run 109) to 10.4 mV.
The clustering of the gates is also what spread the banks' clock pins,
since each gate drives its bank over a long wire.
Commit 90408e6 takes the change back.
The next attempt should place each bank's clock gate beside its bank
before the tree is built, which spreads the gates' current and shortens
those wires; it was not made in this session.
