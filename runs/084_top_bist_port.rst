Top BIST port registered at each staging bank
=============================================

Run 083 missed setup in the memory BIST mode at every corner, worst at SS:

::

   setup/mbist/SS  -1.1874 ns (at least 0), u_top_bist.running$_DFFE_PP_/QN
                   to staging[0].u_bank.u_sram.u_ram/wd_in[65];
                   2254 of 21071 endpoints miss, by 1150 ns in all
   slew/mbist/SS   55 pins over; worst _46265_/C 0.9796 ns (at most 0.32)

Cause
-----

The top's BIST controller drove its port to the 16 staging banks from
combinational decodes of its state.
The mode was ``running & mbist_enable``, and that one net selected the port
multiplexer of every bank, about 2,300 select pins over the whole height of
the east strip, in the cycle after the state changed.
Write enable, address, data value and the fail clear were decodes of the same
state, sent to all 16 banks.
The functional constraints hold the synchronized BIST enable at 0 by case
analysis, so the flow saw a constant select and left the net unbuffered,
which gave the slew misses.
The 16 fail flags reached the status register's 20-input OR and the
AXI4-Lite read multiplexer directly, and the placer had pulled the flags to
the middle of the block, about 300 um from the read data of the northern
banks.

Fix
---

The top now follows the engine's BIST controller, so that every wire between
the controller and a bank runs from flop to flop:

* The controller registers its port (mode, chip enable, write enable,
  address, data value and fail clear).
  As in the engine, the mode is the registered enable and the chip enable
  carries the march, so the banks keep their BIST port and an open clock
  gate for as long as ``mbist_en`` is high, also after the march ends.
* Each bank registers that port again beside its macro, so each of the 16
  mode copies drives only its own bank's multiplexer and clock gate.
* The compare (check and expected value) passes two registers in the
  controller and one in the bank, and so meets the read data of the same
  operation.
* The controller waits four cycles after its last operation before it sets
  done, and collects the 16 fail flags in a register of its own in the same
  cycle.
  The status register and ``BIST_FAIL_TOP`` now read that register, so the
  wires from the east strip end at flops and the OR is local.

The change adds 244 flops: 36 in the controller and 13 in each bank.
The March C− sequence at each macro is unchanged.
The interface figures are unchanged, so the specification was not edited.

.. list-table::
   :header-rows: 1

   * - Figure, in ``clk`` cycles
     - Run 083
     - Run 084
   * - Controller state to the macro's port
     - 1
     - 3
   * - Controller state to the bank's fail flag
     - 2
     - 4
   * - Bank's fail flag to the status register
     - 1
     - 2
   * - Top controller's done after the synchronized enable
     - 2,562
     - 2,565
   * - ``mbist_done`` after ``mbist_en`` rises (bench)
     - 2,571
     - 2,571

The engines finish last, so ``mbist_done`` at the pin does not move, and it
stays well within the 3,000 cycles that the specification allows.

Verification
------------

* Lint with ``-Wall`` on the top gives the same 11 warnings as before, all
  in engine files.
* The top's unit test passes, with its injected fault found in the right
  bank.
* All 12 runs of the bench end in BENCH PASS at 0.714 ns.
  An extra ``bist_fault`` run with bit 77 of bank 11 stuck at 0 reads
  ``BIST_FAIL_TOP`` as ``00000800`` with ``mbist_fail`` set, and the same
  run with the wrong bank expected ends in BENCH FAIL.
* A harness in the build folder ran the top with the unit test's engine
  stub and a fault model that inverts one bit on a single read, or on the
  read data of a single write.
  The first and the last read of the march (in banks 3 and 15) are caught,
  and the fail map holds the bank when the controller's done rises.
  A corrupted output during a write is not reported, as it must not be.
  Bank 9's macro sees the same 2,560 operations as before, in March C− order.
  In the bench, with the real engines, the last-read fault in bank 15 and the
  first-read fault in bank 3 read ``BIST_FAIL_TOP`` as ``00008000`` and
  ``00000008``.
* The harness fails on two broken copies of the controller: with the
  compare one cycle early every bank fails, and with done set three cycles
  early the last-read fault is missed at ``mbist_done``.
* ``signoff run --only design,bench,coverage`` passes, with line and
  branch coverage at 99.3% and 98.6%, as before.
  No line or branch of the three changed files is left uncovered.
* The four-state runs (``registers`` and ``resets``) pass.

Not checked
-----------

Synthesis, layout and the timing of the ``mbist`` mode have not been rerun on
this change, and the mutants check was not run.
