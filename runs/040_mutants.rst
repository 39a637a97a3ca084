Mutants at both levels
======================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic and runs the bench's twelve runs on each.
Both levels pass its bars; the engine level draws only from the engine's
modules.
Every survivor was given a better test where the bench could reach it.
The last rows of the first table come from
``signoff run signoff/brotli_encoder.toml --only mutants`` and the same run of
``signoff/brotli_engine.toml``, after the bench changes of run 072.
At the top the two remaining control survivors are ones that no port can
observe, and at the engine only the clock-gate survivors remain.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All modules
     - Control logic
     - Time
   * - Top, first bench
     - 27 of 30
     - 18 of 20
     - 456 s
   * - Top, bench with the new runs
     - 28 of 30
     - 18 of 20
     - 464 s
   * - Top, bench with the stitch resets and the widest cycles
     - 28 of 30
     - 18 of 20
     - 511 s
   * - Engine, first bench
     - 27 of 30
     - 19 of 20
     - 149 s
   * - Engine, bench with the widest cycles
     - 28 of 30
     - 19 of 20
     - 255 s

Survivors and what was done
---------------------------

The last three mutants below were also put by hand into a copy of the RTL
and run through all twelve runs.
The stitcher and scheduler mutants pass every run, with zero and with random
initial values, and the merge mutant fails the switches run at bit 269 of the
first command's cycle.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``ingress_distributor.v:120``, ``busy[0]`` inverted in the search
       for the next idle engine
     - Survives. The registers run now reads the STATUS busy bits after each
       descriptor and checks the round-robin choice. Engines are freed in the
       order they were chosen, so the engine after the last one chosen is
       always idle when any is, and only the search's first step decides.
       The bench's analysis finds no port-visible difference
   * - ``table_loader.v:149``, ``tail_beat`` stuck at 0 in the header row
       write
     - Survives. Random traffic now has short meta-blocks whose output ends
       inside the header's last row. The row is written again from the
       packer's window at the final flush, so the extra write is overwritten
   * - ``status_registers.v:127``, ``engine_fail[0]`` stuck at 0
     - Caught by the new fault run that injects into engine 0 alone
   * - ``stitcher.v:453``, ``row_valid`` stuck at 1 whenever ``rst_n`` is
       not asserted
     - Survives, and no port can observe it. The resets run now also asserts
       ``rst_n`` between two rows with the egress stalled, at the last row of
       a meta-block and just after a stream ends, and checks the streams that
       follow bit for bit. The mutant passes all of them, as expected: a
       bubble in the stitcher's pipeline carries the idle sequencer's
       operation, whose emit, update and release flags are 0, because the
       sequencer sets them only together with its valid flag and every stage
       loads them under the same ``advance``. A bubble marked valid therefore
       sends no beat and leaves the held bits alone. The engine release
       reads the memory stage's own valid flag, and during the 16-cycle
       minimum reset the egress skid register is cleared, so ``advance``
       stays high and the pipeline fills with the idle operation
   * - ``word_scheduler.v:132``, ``switch_pending`` stuck at 1 on every slot
       after the first of a word
     - Survives, and no port can observe it. A word with a literal switch
       already holds the flag on all its slots. In a word without one, the
       literal switch coder takes its emit flag only at the word's first slot,
       so the types it gives the lanes before and after the switch are the
       same and its switch bits have length 0. A lane that sees the flag on a
       later slot therefore keeps its type and prepends no bits. The switches
       run now sends words without a switch over two and three cycles, with
       unused switch fields that name a literal of a later cycle, and they
       pass on the mutant as expected
   * - ``word_scheduler.v:167``, ``rst_n`` stuck at 1 in the reset of the
       slot registers (``slot_valid``, ``slot_start``, ``slot_count``,
       ``slot_switch``), drawn in the top's runs after the RTL freeze
       (runs 092 and later)
     - Survives, and no port can observe it. Each of the four registers
       loads a function of ``running`` that is 0 while ``running`` is 0
       (``count`` is 0 when not running), and ``running`` itself is reset.
       From the second clock edge of a reset the registers therefore hold
       the values that the reset gives them, and every reset lasts at least
       16 cycles after its synchronizer. Put by hand into a copy of the RTL,
       the mutant passes all twelve runs in four states, as expected
   * - ``piece_merge.v:36``, bit 269 of the last merge level stuck at 0
       (engine level)
     - Caught by the switches run (``test=switches,seed=4``). Its first
       meta-block, which engine 0
       takes, has 256 commands of six literals with a 15-bit code for every
       symbol, a literal switch, a command switch and a distance switch with
       the longest counts, a copy of at least 2,118 and a distance of at least
       2,097,152. Each command fills one cycle with about 282 bits, and the
       mutant changes bit 269 of that cycle in the distance's extra bits
   * - ``clock_gate.v:10`` test enable stuck at 1, ``brotli_engine.v:54``
       ``gate_open`` stuck at 1, ``brotli_engine.v:55`` ``cfg_gate_open``
       inverted (engine level)
     - Survive by nature: they only hold a clock gate open, which changes
       power and not function
