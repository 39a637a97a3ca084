Mutants at both levels
======================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic and runs the bench's twelve runs on each.
Both levels pass its bars; the engine level draws only from the engine's
modules.
Every survivor was given a better test where the bench could reach it.
The rows of the bench with the widest cycles come from
``signoff run signoff/brotli_encoder.toml --only mutants`` and the same run of
``signoff/brotli_engine.toml``, after the bench changes of run 072.
The last two rows repeat them once the gates run was added, which leaves the
twelve sign-off runs as they were.
At the top the two remaining control survivors are ones that no port can
observe, and at the engine only the clock-gate survivors remain.
Those are caught by the clock-gate bench, which sign-off cannot run, as the
last section describes.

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
   * - Top, bench with the gates run
     - 28 of 30
     - 18 of 20
     - 1,162 s
   * - Engine, bench with the gates run
     - 28 of 30
     - 19 of 20
     - 216 s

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
   * - ``clock_gate.v:10`` test enable stuck at 1 at the distance table's
       gate, ``brotli_engine.v:54`` ``gate_open`` stuck at 1,
       ``brotli_engine.v:55`` ``cfg_gate_open`` inverted (engine level)
     - Survive in sign-off, because a gate held open or closed changes
       power and not function. Caught by the clock-gate bench when put by
       hand into a copy of the RTL

Clock-gate survivors
--------------------

The engine draw numbers the three clock-gate mutants 19, 25 and 99:

.. code-block:: text

   note: survivor 19 (all): rtl/clock_gate.v:10: insert_copy[0].u_insert_copy.u_clock_gate.test_enable stuck at 1 at pin SE of u_distance.u_clock_gate.u_icg
   note: survivor 25 (all): rtl/brotli_engine.v:54: gate_open stuck at 1
   note: survivor 99 (control): rtl/brotli_engine.v:55: cfg_gate_open inverted in 'if (!reset_n) begin', in the logic of gate_open

Mutant 19 holds the distance table's gate open, and mutants 25 and 99 hold
all 18 SRAM gates of the engine open while ``GATE_OPEN`` is clear.
Mutant 99 also keeps them closed, outside traffic, while it is set.
An SRAM whose clock runs with its enable low keeps its contents and its
read data, so no port can show any of them.

The clock-gate bench holds the top-level bench and reads the gated clock of
each of the 96 gates (20 in each engine and one in each staging bank)
through hierarchical references.
It counts the edges that each gate passes in the windows of the gates run,
which must show every gate closed while idle with ``GATE_OPEN`` clear,
opened by traffic through every engine, and passing every edge with
``GATE_OPEN`` set, idle and under traffic.
The section Clock gates of Top-level testbench gives the rules.
Each mutant was put by hand into a copy of the RTL (the distance wrapper's
test enable tied to 1, ``gate_open`` loaded with 1, and ``gate_open``
loaded with ``!cfg_gate_open``) and run through the gates run
(``+test=gates +seed=11``) in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - RTL
     - Gates run, Verilator
     - Gates run, simulator
     - Sign-off mutant check
   * - As frozen
     - ``BENCH PASS`` after 3,804 cycles
     - ``BENCH PASS`` after 3,482 cycles
     - 28 of 30, 19 of 20
   * - Mutant 19
     - 3 failures, 4 of 96 gates in each idle window
     - 3 failures, the same
     - Survives
   * - Mutant 25
     - 3 failures, 72 of 96 gates in each idle window
     - 3 failures, the same
     - Survives
   * - Mutant 99
     - 5 failures, 72 of 96 gates in each window but the one of traffic
       with ``GATE_OPEN`` clear
     - 5 failures, the same
     - Survives

The first failures of mutants 19 and 25, and the first failure of mutant 99
with ``GATE_OPEN`` set, read in Verilator:

.. code-block:: text

   BENCH FAIL [      63.4 ns] gates: 4 of 96 clock gates wrong over 65 cycles, expected closed; u_engine0 distance table passed 65; u_engine1 distance table passed 65; u_engine2 distance table passed 65; u_engine3 distance table passed 65
   BENCH FAIL [      63.4 ns] gates: 72 of 96 clock gates wrong over 65 cycles, expected closed; u_engine0 literal-code table 0 passed 65; ...
   BENCH FAIL [    1330.0 ns] gates: 72 of 96 clock gates wrong over 65 cycles, expected held open; u_engine0 literal-code table 0 passed 0; ...

Mutant 99 fails the closed windows as mutant 25 does.
Without the gate bench as its top, the gates run fails with
``0 of 6 clock-gate windows were judged``.

Sign-off still counts the three as survivors, and the engine's scores stay
at 28 of 30 and 19 of 20.
Its bench rules let no bench reach inside the design, and a trial
hierarchical reference in the top-level bench fails its design check:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/brotli_encoder_tb.sv:129 dut.u_engine0

Its mutant check also simulates each mutant on a flattened netlist of the
engine, where the gate bench's names do not resolve, so the gate bench
cannot serve as an extra bench either.
Listed as one in a trial copy of the engine's configuration, it stops the
mutant check:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 49 s
           error run: the bench does not build: %Error: tb/brotli_gate_tb.sv:23:53: Can't find definition of 'lane' in dotted scope/variable: 'bench.dut.u_engine0.lane'

Two things stay unchecked.
No make target or CI step runs the gate bench yet, so it runs only by the
commands in Top-level testbench, section Running.
``GATE_OPEN`` does not reach the switch-code gate of the table loader or
the row gate of the packer, although the register table of Interface
(section Registers) says that it holds every gate open, so the gate bench
judges those two gates only while ``GATE_OPEN`` is clear.
