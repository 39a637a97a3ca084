Ingress data hold on its own branches (runs 122 to 124)
=======================================================

Cause
-----

Runs 120 and 121 (``runs/120_bank_gates_beside_banks.rst``) took the flat
clock skew from 114.9 ps to 94.2 ps by putting each staging bank's clock
gate beside its bank, but run 121 failed the project's flat timing by
0.4 ps of hold on two ingress data inputs, and run 120, with the release's
16 ps hold margin, missed the setup aim.
That record left open why the ingress inputs' hold before the ECO fell
from +14.9 ps to +5.0 ps with the top's own tree unchanged, and it guessed
at a bank SRAM as the port budgets' reference.

Reading the sessions' constraints settles it.
The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and each session picks its own:

- release 1.0, sign-off at FF: ``u_ingress.engine_data[2]``, an ingress
  register on the same branch as the ingress registers;
- run 121, sign-off: ``u_stitcher.middle_select[14]`` at FF and
  ``u_stitcher.middle_data[509]`` at SS;
- run 122, layout: ``u_egress.out_data[240]``.

No SRAM was picked. The banks' new arrivals moved the mean, and with it
the choice, away from the ingress branch. Each check of an input path
then carries the 5% derate of two different clock paths, about 40 ps at
SS and 26 ps at FF, with no common path to take back.
The flat session picks from the engines' registers too, and read the
ingress inputs' hold 11.4 ps below sign-off in run 121.

The window of about 24 ps that run 121's record gave is that of a single
ingress register's data pin, but the paths that limit each side start at
different ports.
Setup is limited through the ingress valid (``s_axis_tvalid``), which
selects all 512 ingress registers. Hold is limited by the data inputs
(``s_axis_tdata``), whose path is a port buffer and the register's data
mux; their setup was +56 ps or more at sign-off in run 121.
The ECO's hold repair put its buffers on the register's data pin, shared
by both paths, so every picosecond of hold it gave the data inputs was
taken from the valid's setup as well.

Change
------

The top's ECO (``flow/brotli_encoder/eco.tcl``) takes
``ECO_INGRESS_HOLD_MARGIN``, set by ``make ... TOP_ECO_INGRESS_HOLD_MARGIN``
(commit 3c71e7b):

- before the functional hold repair, hold is repaired on the
  ``s_axis_tdata`` branches alone, between each port buffer and its data
  mux, with every other cell and net held, to that margin;
- those branches, with the nets the repair added, are then held while the
  rest is repaired with the usual 16 ps margin;
- the shift repair uses the same procedure as before, now shared.

Without the variable the stage is release 1.0's: on a copy of the release
build, the default clock stage and ECO of commit 3c71e7b wrote
``4_clock.odb`` and ``6_eco.odb`` byte-identical to the release's.

A first form of run 122 (24 ps margin, branches left open to the later
repair) showed why the branches must be held: the general repair added
three more buffers in front of the branch of ``ingress_data[483]`` and
its setup fell to +7.1 ps in the layout. With the branches held, 22 ps
left it at +10.8 ps, and 18 ps at +25.5 ps.
The margin of 18 ps is set from run 121's gaps: sign-off read the ingress
inputs' hold 1.7 ps above the layout and the flat session 11.4 ps below
sign-off, so 18 ps in the layout should give about +8 ps flat.

Runs
----

- Run 122: trial on the build of run 121 (a copy of release 1.0's build
  folder, engine unchanged), with ``TOP_BANK_GATES=beside
  TOP_ECO_INGRESS_HOLD_MARGIN=18``: the top's clock, route and ECO stages
  and the GDS merge, then ``signoff run signoff/brotli_encoder.toml --only
  parasitics,slack,electrical,clocks,power,ir``, with run 112's engine
  sign-off output and GDS, and ``make flat-timing flat-clocks clock-ir
  slvt-share`` on its outputs, 8 threads.
- Runs 123 (engine) and 124 (top): ``make signoff TOP_BANK_GATES=beside
  TOP_ECO_INGRESS_HOLD_MARGIN=18 SIGNOFF_RECORD=--record`` on a clean clone
  of commit 3c71e7b, with an empty home and build folder, 8 threads, and
  only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``HOME``,
  ``QT_QPA_PLATFORM`` and ``TMPDIR`` set.

.. code-block:: text

   eco: repair the ingress data inputs' hold
   eco: 512 ingress data nets open to the repair
   eco: 1270 ingress data branch nets held
   eco: repair hold
   eco: func setup 16.4 ps, hold 17.4 ps
   eco: shift setup 4509.4 ps, hold 10.0 ps
   eco: 1399 cells added, 0 removed, 132 resized, 91 moved

The first repair put 758 buffers on the 512 branches, the second 632
buffers (549 in the release, most of them on the same few endpoints), and
the shift repair 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 109 and 118)
     - Run 121
     - Run 122
   * - ECO setup and hold, functional, layout
     - +21.6 ps, +18.7 ps
     - +15.2 ps, +10.2 ps
     - +16.4 ps, +17.4 ps
   * - Sign-off setup at SS, func and mbist
     - +15.2 ps
     - +10.9 ps
     - +12.0 ps (``m_axis_tready`` to ``u_egress.out_data[395]``)
   * - Sign-off setup through the ingress valid
     - not read
     - not read
     - +16.1 ps (``u_ingress.ingress_data[443]``)
   * - Sign-off hold at FF, functional and shift
     - +18.4 ps, +17.9 ps
     - +11.0 ps, +10.8 ps
     - +17.3 ps, +17.3 ps (a staging bank's SRAM data pin)
   * - Flat timing, setup at SS and hold at FF, every mode
     - +15.2 ps, +8.0 ps
     - +18.7 ps, -0.4 ps (fail)
     - +18.6 ps, +8.0 ps (in the engine)
   * - Flat skew on ``clk``
     - 114.9 ps
     - 94.2 ps
     - 94.3 ps
   * - Flat insertion on ``clk`` and ``axil_clk``
     - 456.2 ps, 463.9 ps
     - 462.7 ps, not read
     - 463.0 ps, 466.0 ps
   * - Power at the virus window, with the four engines' runs
     - 492.1 mW
     - 492.2 mW
     - 492.4 mW
   * - Top IR, VDD and VSS, against 1.60%
     - 1.40%, 1.25%
     - 1.35%, 1.21%
     - 1.369%, 1.244%
   * - Both levels at the worst clock cell, against 1.6%
     - 1.405%
     - 1.345%
     - 1.369% (``clkbuf_leaf_179_clock_top_out``)
   * - SLVT share, top's own cells and both levels
     - 13.53%, 7.48%
     - 14.7% (layout)
     - 14.53%, 7.79%

In run 122 the ingress registers no longer limit either side: the worst
sign-off setup is the egress ready's, as in run 121, and the worst hold
in the flat session is inside an engine, as in the release.
The top drops 0.49% to 0.56% at the engines' pins.

Outcome
-------

Run 122 meets every aim of the outline issue on a trial: flat skew 94.3 ps
(aim 110 ps), setup +12.0 ps at sign-off and +18.6 ps flat (aim +10 ps),
hold +17.3 ps at sign-off and +8.0 ps flat (aim +5 ps), each IR drop at
least 14% under its limit.
Not run on the trial: DRC, LVS, equivalence and scan shift; the whole run
below covers them.

Whole run
---------

The ``make signoff`` call of runs 123 and 124 took about 3 hours 7 minutes,
beside the trial's sign-off checks.
It built both levels, ran the scan shift simulation on both routed
netlists (its two runs on a wrong chain list and on a tied scan input
failed, as they must), the bench in four states and the gate bench, then:

.. code-block:: text

   SIGNOFF PASS brotli_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS brotli_encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat-timing: PASS
   flat-clocks: PASS
   slvt-share: PASS
   PASS  worst clock cells: 1.369% at clkbuf_leaf_179_clock_top_out (at most 1.60%), 0 of 2219 over
   liberty-flat: PASS

- Run 123 (engine): every figure equal to run 112's (setup +28.8 ps, hold
  +8.0 ps, IR 0.680% and 0.653%, 99.5 mW); its layout is release 1.0's.
- Run 124 (top): its ECO database is byte-identical to run 122's, and
  every figure in the table above equal;
  goals 226,333 um2 against 235,000 um2 and encode rate 0.983; DRC on the
  same 462 windows as the release, LVS, equivalence, gate-level simulation
  with memory BIST, coverage (99.3% lines, 98.6% branches) and mutants (28
  of 30 and 18 of 20) pass.
- The flat checks, SLVT share and clock-cell IR give run 122's figures;
  the drop maps give 1.711% (VDD) and 1.555% (VSS) at 1.25 times the
  virus power, against 2.0%.
- ``make handoff`` wrote 33 files with ``manifest.tsv``, and ``make liberty-flat``
  passed at SS, FF and TT (0 of 2,346 slacks outside 5 ps optimistic or
  10 ps pessimistic).

``--record`` renewed the top's rows of ``runs/signoff.csv``: setup
0.015204 to 0.012035 ns, hold 0.017867 to 0.017271 ns, power 492.128 to
492.432 mW, cell area 10,016.6 to 10,233.1 um2 (2.2% more, the ECO's hold
buffers), wire length 1.40934 to 1.40576 mm.
The engine's rows did not change.

The settings are the defaults from commit 17cba34, whose clock
and ECO stages are otherwise unchanged but for comments; on a copy of the
trial build its default ECO wrote a ``6_eco.odb`` byte-identical to the
flagged one.
With ``TOP_BANK_GATES=band TOP_ECO_INGRESS_HOLD_MARGIN=`` the same commit
wrote a clock and ECO database byte-identical to release 1.0's.

Runs 125 and 126 are ``signoff run --release`` at both levels in the
build folder of runs 123 and 124, with the renewed record:

- run 125, engine: SIGNOFF PASS (28 passed, the record compared);
- run 126, top: the kernel ended it out of memory after 4 minutes (6
  checks had passed), while the whole run's two flat timing sessions and
  run 125 ran beside it; it was not run again in this session, so the top
  of main's build has no release run.
