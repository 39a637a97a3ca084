Release 1.0: whole sign-off of commit 1b78b58 (runs 112 to 119)
=================================================================

Commit 1b78b58 carries the via fix of commit e8b1f0d (record
``runs/108_clean_signoff_62.rst``); its design files are those of the
release commit, and commit 90408e6 takes back the one change tried in
between (runs 114 to 116), so its design tree equals 1b78b58's.

What was run
------------

Every run below used a clean clone with an empty home folder, an empty
build folder, 8 threads, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``HOME``, ``QT_QPA_PLATFORM`` and ``TMPDIR`` set.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 62

   * - Run
     - Level
     - Commit
     - What and verdict
   * - 112
     - engine
     - 1b78b58
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS (27 passed),
       every recorded figure equal to run 108's
   * - 113
     - top
     - 1b78b58
     - the same make call went on to the top; the kernel ended it out of
       memory after about 40 minutes, while runs 116 and 117 and a first
       release run of the top of 93e6e58 ran beside it, with DRC (3 of 3
       on the 462 windows of run 109), grid, placement, macros and mutants
       passed; no verdict
   * - 114
     - top
     - trial
     - per-bank clock balancing on a copy of run 109's build, record
       ``runs/114_bank_clock_balance.rst``
   * - 115
     - engine
     - 93e6e58
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS, figures equal
       to runs 108 and 112
   * - 116
     - top
     - 93e6e58
     - the same make call: SIGNOFF FAIL on IR alone, VSS 1.657% against
       1.60% at the staging banks' clock gates (below)
   * - 117
     - engine
     - 93e6e58
     - ``signoff run signoff/brotli_engine.toml --release`` on run 115's
       build: SIGNOFF PASS (28 passed, the record compared)
   * - 118
     - top
     - 1b78b58
     - ``signoff run signoff/brotli_encoder.toml --record``, the make
       call's own command for the top, in run 112's build folder:
       SIGNOFF PASS (28 passed)
   * - 119
     - top
     - 1b78b58
     - ``signoff run signoff/brotli_encoder.toml --release`` in the same
       build folder, started four minutes after run 118: SIGNOFF PASS (29 passed, the record compared)

The engine's inputs to runs 112 and 115 are the same files: of the 45
input checksums that sign-off lists, only the engine GDS differs, and the
two GDS files differ only in 254 date records (checked record by record),
since commit 93e6e58 changed only the top's clock stage.
Run 117 therefore judged the engine of the release; it was not repeated
in run 112's build folder.

Run 116: the per-bank clock balancing fails IR
-----------------------------------------------

.. code-block:: text

   FAIL  ir  drop/VSS 1.6571 % (at most 1.6), 10.4 mV at report_bits[28] (305.478, 285.66)
             drop/VDD 1.4627 % (at most 1.6),  9.21 mV at report_bits[28] (305.478, 285.39)
   PASS  slack setup/func/SS 0.016099 ns, hold/func/FF 0.016966 ns, hold/shift/FF 0.017469 ns
   SIGNOFF FAIL brotli_encoder (not signed off): 27 passed; failed: ir

Eight of the sixteen bank clock gates (``staging[4]`` to ``staging[11]``)
stand together at x = 307 um, y = 274 to 287 um, where the middle channel
meets the east strip, and drive their banks over long wires; that is also
why the banks' clock pins came out 95 ps apart.
The same spot was the top's worst in run 109 (VDD 8.85 mV at
``staging[10]``'s gate, VSS 7.26 mV at ``report_bits[28]``).
The balancing put up to four delay buffers in front of each of these gates,
in the same rows, and the spot's VSS drop rose to 10.4 mV.
The change was taken back (commit 90408e6), and release 1.0 is built
without it; its flat skew stays at run 109's figure.
The cause points at the fix that was not made in this session: place each
bank's clock gate beside its bank before the tree is built, which both
spreads the gates' current and shortens the wires that set the banks'
spread.

Run 118, the top
----------------

.. code-block:: text

   PASS  power  total 492.1 mW on the run test=virus,seed=10, mode func, corner SS
   PASS  ir     drop/VDD 1.4046 % (at most 1.6), 8.85 mV at staging[10].u_bank.u_sram.u_clock_gate.u_icg
                drop/VSS 1.2486 % (at most 1.6), 7.87 mV at u_egress.out_data[279]
   PASS  slack  setup 0.015204 ns, hold/func/FF 0.018388 ns, hold/shift/FF 0.017867 ns
   PASS  drc    3 of 3 items passed
   SIGNOFF PASS brotli_encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its recorded figures equal run 109's: ``runs/signoff.csv`` came out
unchanged.
The top's sign-off netlist, DEF and SPEF equal run 109's apart from the
SPEF's date line; the via fix changed only the engine GDS merged into the
top's.

Run 119, the top with ``--release``
-----------------------------------

.. code-block:: text

   PASS  record  20 of 20 items passed
   SIGNOFF PASS brotli_encoder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no locked limits
beside it; the project's work tree holds the same limit files.

The project's checks
--------------------

Run in run 112's build folder on the outputs of runs 112 and 118:

.. code-block:: text

   flat-timing: PASS  setup +15.2 ps at SS, hold +8.0 ps at FF, every mode
   flat-clocks: PASS  clk insertion 456.2 ps, skew 114.9 ps (limit 120);
                      axil_clk insertion 463.9 ps, skew 18.0 ps
   slvt-share:  PASS  engine 5.32%, top 13.53%, both levels 7.48% (limit 35%)

   clock-ir:    PASS  1.405% at staging[10]'s bank clock gate (limit 1.60%),
                      0 of 2204 clock cells over

``make ir-maps`` redrew the drop maps in ``doc/images`` from runs 112 and
118.
``make handoff`` then wrote 38 files with ``manifest.tsv`` in that build
folder, and ``make -j2 liberty-flat`` passed at SS, FF and TT (0 of 2,346
slacks more than 5 ps above or 10 ps below flat).
