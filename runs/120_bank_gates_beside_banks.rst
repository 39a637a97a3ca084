Bank clock gates beside their banks (runs 120 and 121)
======================================================

Cause
-----

Release 1.0's flat skew is 114.9 ps against the limit of 120 ps and the
aim of 110 ps, from an engine 1 packer flop to ``staging[4]``'s SRAM clock
pin, the earliest of the banks.
Run 116 showed where the banks' spread comes from: eight of the sixteen
bank clock gates stand together at x = 307 um, y = 274 to 287 um, up to
85 um from their banks, and each drives its bank's SRAM clock pin over
that wire.
The clock stage's log of the release build gives the pins 400.1 to
494.7 ps at SS.

The gates are there because the floorplan keeps the engines' port
registers in bands beside the engines (an inclusive region a side), and
the gates of the middle banks, whose enables come from engine ports, were
taken in with them.
Moving a gate with the tree builder or the legalizer free to act showed
two more traps.
The tree builder moves a placed gate back toward its enable, and the
legalizer put every gate of the middle banks back into its band, 40 to
80 um away.

Change
------

The clock stage (``flow/brotli_encoder/clock.tcl``) takes
``BANK_GATES=beside``, set by ``make ... TOP_BANK_GATES=beside``:

- the top's branch and ``axil_clk`` are built first, alone, so that their
  trees stay those of the release (285 buffers, depth 8 to 9, registers
  at 470.7 ps);
- each bank's gate leaves its band and is placed on the first site outside
  the bank's halo, beside the bank's clock pin, and is held firm while the
  bank branch is built, from ``BUFx12f`` and ``BUFx16f`` only;
- each leaf buffer of the bank branch then gets delay buffers until its
  banks are within 10 ps of the aim (20 ps before the registers' mean);
- after legalization the stage stops if any gate stands more than 5 um
  from its bank's clock pin (seen to stop on a gate left 48.4 um away).

The ECO (``flow/brotli_encoder/eco.tcl``) takes ``ECO_HOLD_MARGIN``, set
by ``make ... TOP_ECO_HOLD_MARGIN=10``, for the functional hold repair,
16 ps by default.
Without either variable both stages are those of release 1.0: on a copy
of the release build, the default clock stage and ECO wrote databases
byte-identical to the release's.

Runs
----

Both runs are trials on copies of release 1.0's build folder (engine
unchanged), on 8 threads: the top's clock, route and ECO stages and the
GDS merge, then ``signoff run signoff/brotli_encoder.toml --only
parasitics,slack,electrical,clocks,power,ir`` and ``make flat-clocks`` on
its outputs, with the engine's sign-off output of run 112.
For run 121, power and IR ran again (``--only power,ir``) with run 112's
engine GDS put back, so that sign-off counted each engine with its own
run's power, and ``make clock-ir`` and ``make flat-timing`` followed.

- Run 120: ``TOP_BANK_GATES=beside``.
- Run 121: ``TOP_BANK_GATES=beside TOP_ECO_HOLD_MARGIN=10``.

.. code-block:: text

   clock: 5 of 7 bank leaf buffers delayed in round 0, aim 449.7 ps
   clock: 3 of 7 bank leaf buffers delayed in round 1, aim 449.7 ps
   clock: 3 of 7 bank leaf buffers delayed in round 2, aim 449.7 ps
   clock: 0 of 7 bank leaf buffers delayed in round 3, aim 449.7 ps
   clock: every bank clock gate within 5 um of its bank's clock pin
   (banks 446.2 to 464.6 ps at SS, layout estimate)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 109 and 118)
     - Run 120
     - Run 121
   * - Bank SRAM clock pins at SS, layout
     - 400.1 to 494.7 ps
     - 446.2 to 464.6 ps
     - 446.2 to 464.6 ps
   * - ECO functional hold repair
     - 549 buffers on 3 endpoints
     - 1,144 buffers on 205 endpoints
     - 395 buffers on 27 endpoints
   * - ECO setup and hold, functional, layout
     - +21.6 ps, +18.7 ps
     - +5.4 ps, +15.1 ps
     - +15.2 ps, +10.2 ps
   * - Sign-off setup at SS, func and mbist
     - +15.2 ps
     - +7.3 ps (``u_ingress.ingress_data[473]``)
     - +10.9 ps (``u_egress.out_data[395]``)
   * - Sign-off hold at FF, functional and shift
     - +18.4 ps, +17.9 ps
     - +16.8 ps, +16.5 ps
     - +11.0 ps, +10.8 ps
   * - Sign-off electrical and clocks
     - pass
     - pass
     - pass
   * - Flat skew on clk
     - 114.9 ps
     - 94.3 ps
     - 94.2 ps
   * - Flat insertion on clk
     - 456.2 ps
     - 463.1 ps
     - 462.7 ps
   * - Power at the virus window, with the four engines' runs
     - 492.1 mW
     - not run
     - 492.2 mW
   * - Top IR, VDD and VSS, against 1.60%
     - 1.40%, 1.25%
     - not run
     - 1.35%, 1.21%
   * - Both levels at the worst clock cell, against 1.6%
     - 1.405% (a bank clock gate)
     - not run
     - 1.345% (a leaf buffer of the top's tree)
   * - Flat timing, hold at FF
     - +8.0 ps (in the engine)
     - not run
     - -0.4 ps (functional, memory BIST), -0.1 ps (shift),
       ``s_axis_tdata[484]`` to ``u_ingress.ingress_data[484]``

The worst flat skew pair in runs 120 and 121 is an ingress register
feeding engine 0's input register, no longer a bank.
The bank clock gates, spread along the bank column, also took the top's
worst clock cell off the old cluster: the IR figures of run 121 are below
the release's.

In run 120 the ECO's functional hold repair met 205 ingress registers
below its 16 ps margin (3 in the release build) and put 1,144 hold buffers
on them, behind the ingress valid's select.
Their wires cost those paths 11 ps of setup after rerouting, and sign-off
read +7.3 ps at SS on ``u_ingress.ingress_data[473]``, under the aim of
+10 ps, while its hold on the same registers was +16.8 ps at FF, 1.7 ps
above the ECO's own figure.
The 16 ps margin was set for a 12.4 ps gap between the layout and
sign-off in run 081; in release 1.0 (ECO +18.7 ps, sign-off +18.4 ps)
and in run 120 the gap was under 2 ps, so run 121 repairs hold to 10 ps.

An earlier form of run 120 built all three trees in one call with the
gates already moved.
The tree builder then gave the top's branch 275 buffers instead of 285
and its registers came 11.6 ps later, and sign-off setup fell to -0.5 ps
from ``m_axis_tready`` to ``u_egress.out_data[282]``; building the top's
trees first keeps them as released.

Outcome
-------

Run 121 meets the skew, setup and sign-off hold aims, but the project's
flat timing check fails it: hold at FF is -0.4 ps on two ingress data
inputs in the functional and memory BIST modes and -0.1 ps in the shift
mode (``make flat-timing``), while setup passes flat at +18.7 ps.
The flat session takes the port budgets from the mean clock arrival over
both levels, which puts the ingress inputs' hold about 11 ps below
sign-off's, and the 16 ps margin of the release covered that gap.
The ingress data thus have a window of about 24 ps at sign-off between
setup (the ingress valid's select, which fans out to 512 registers) and
hold, and the margins of the ECO can move it but not widen it.

Why the ingress inputs' hold before the ECO fell from +14.9 ps (release)
to +5.0 ps (runs 120 and 121), with the top's tree unchanged, was not
found.
A guess that was not checked: the layout constraints take the register
nearest the mean clock arrival as the port budgets' reference, and with
the banks now near that mean, a bank SRAM's clock pin may have become the
reference, whose fast-corner arrival differs from a flop's.

The settings stay off by default, so the flow still builds release 1.0.
Not run on either trial: a whole sign-off run, DRC and LVS of the trial
layouts, equivalence and scan shift on their netlists. The IR of run 120
was computed without the engines' power (the engine view's GDS had been
rewritten, so sign-off did not count the engines' runs) and is not given.
The next attempt should first settle the ingress inputs' reference before
the ECO, then take the bank gates beside their banks with the release's
hold margin.
