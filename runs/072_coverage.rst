Coverage at both levels, and the bench runs behind the review
=============================================================

Sign-off's coverage check ran on the bench's twelve runs at both levels,
before and after the bench changes of this run
(``signoff run signoff/brotli_encoder.toml --only design,bench,coverage`` and
the same for ``signoff/brotli_engine.toml``, which measures the engine through
the top's bench).
Both levels were already well above the bar of 90% of lines and of branches.
The outputs are in ``build/signoff/verify_cov_top`` and
``build/signoff/verify_cov_engine``, and in the same folders with ``_after``
for the second runs.
The engine's figures do not move, because the new checks are in the top's
BIST registers and staging banks.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, before
     - Branches, before
     - Lines, after
     - Branches, after
   * - Top
     - 99.1% (1,507 of 1,520)
     - 98.4% (633 of 643)
     - 99.3% (1,509 of 1,520)
     - 98.6% (634 of 643)
   * - Engine
     - 99.1% (914 of 922)
     - 98.3% (404 of 411)
     - 99.1% (914 of 922)
     - 98.3% (404 of 411)

What was not reached
--------------------

Only one uncovered line could be reached from the ports.
Nothing failed a staging bank in BIST, so the bank's fail flag
(``staging_bank.v:74``) never rose and no run read ``BIST_FAIL_TOP`` as
anything but 0.
The second fault run now injects into every memory whose path contains
``[0].u_``, which is the first literal-code table, context map and
insert-and-copy table of every engine and staging bank 0.
The bench checks the exact registers that the interface gives for that fault:
``BIST_FAIL_E0`` to ``BIST_FAIL_E3`` at 0x1041 (bits 0, 6 and 12) and
``BIST_FAIL_TOP`` at 0x1.
The first fault run, on ``u_engine0``, now also checks that all 18 bits of
``BIST_FAIL_E0`` are set.
Both checks were seen to fail when given a wrong expected value, for example::

   BENCH FAIL [    1892.5 ns] bist_fault: BIST_FAIL_TOP reads 00000001, expected 00000401
   BENCH FAIL [    1869.7 ns] bist_fault: BIST_FAIL_E0 reads 0003ffff, expected 0001ffff

The other lines cannot be reached by any input that the interface allows.

.. list-table::
   :header-rows: 1

   * - Line
     - Why no input reaches it
   * - ``bit_packer.v:84``
     - Inside a constant function that sizes the merge tree
   * - ``command_unit.v:389``
     - The default of the insert-and-copy entry select, for command block
       type 3 or table 3; the interface allows three types and symbols up
       to 703
   * - ``length_code.v:127``, ``length_code.v:128``
     - Insert codes 22 and 23, for inserts of 6,210 and more; the insert
       field holds at most 4,095
   * - ``length_code.v:158`` to ``length_code.v:160``
     - Block count codes 23 to 25, for counts of 4,337 and more; the count
       fields hold at most 4,095
   * - ``stitcher.v:301``, ``stitcher.v:355``
     - The default of the sequencer's state, which never holds the fourth
       code

Note that the bases of block count codes 24 and 25 in ``length_code.v``
(8,465 and 16,657) differ from RFC 7932, section 6 (8,433 and 16,625).
Since no count field reaches those codes, the bits at the ports are not
affected.

The top's pending row for coverage no longer has anything to cover: the
check passes, and sign-off reports the row as one to remove.

Bench runs
----------

The bench was built with Verilator from the RTL and the SRAM models, and
every plusargs entry of ``design.json`` passed, with zero and with random
initial values.
The twelve runs take about 4 s of simulation together.
The registers and resets runs also pass on the four-state simulator.
The model's own tests (``make model-test``) pass, 8 of 8, and decode every
case file's streams with the reference decoder.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``test=workload,seed=9``
     - ``FIGURE encode_cycles 2728``, ``FIGURE command_slots 2777``, N/M =
       0.98
   * - ``test=virus,seed=10``
     - Window from 251 ns to 460 ns
   * - ``test=resets,seed=7``
     - 15,261 cycles with the three new reset points, against 8,071 before
   * - ``test=switches,seed=4``
     - The widest-cycle meta-block gives 72,202 bits for 256 commands

What was not run
----------------

The bench was not run on the netlists here; the gate-level runs belong to the
whole sign-off run.
