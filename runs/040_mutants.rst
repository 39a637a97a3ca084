Mutants at both levels
======================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic and runs the bench's twelve runs on each.
Both levels pass its bars; the engine level draws only from the engine's
modules.
Every survivor was given a better test where the bench could reach it.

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
   * - Engine, first bench
     - 27 of 30
     - 19 of 20
     - 149 s

Survivors and what was done
---------------------------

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
   * - ``stitcher.v:453``, ``row_valid`` reset stuck at 1
     - Survives. The resets run now asserts ``rst_n`` while the stitcher is
       reading rows under back-pressure and checks the next stream byte for
       byte; a reset at other points of a stitch is the next test to try
   * - ``word_scheduler.v:132``, ``switch_pending`` stuck at 1 on a load
     - Survives. Command words without a switch now carry random values in
       the unused switch fields; the case that exposes it is not found yet
   * - ``piece_merge.v:36``, bit 269 of the last merge level stuck at 0
       (engine level)
     - Open. Only cycles of more than 269 bits reach it: a command switch,
       a literal switch, six 15-bit codes, long copy and distance extra bits
       and a distance switch in one cycle. A directed longest-cycle case is
       the next test
   * - ``clock_gate.v:10`` test enable stuck at 1, ``brotli_engine.v:54``
       ``gate_open`` stuck at 1, ``brotli_engine.v:55`` ``cfg_gate_open``
       inverted (engine level)
     - Survive by nature: they only hold a clock gate open, which changes
       power and not function
