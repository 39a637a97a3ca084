Design review
=============

The plan was reviewed before any design work, against the requirements only,
by working concrete cases through it.
Each finding below names the failing case, its severity, the fix that the plan
now carries, and the test or run that shows the fix holds.
Runs named ``test=...`` are runs of the top-level testbench, and the case
files come from the reference model.
The second table holds the cases of a second review of the plan.
The results name the records in ``runs/`` of the runs that gave them.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 18 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Meta-block 1 goes to engine 1 while engine 0 still encodes meta-block
       0, and its first command repeats meta-block 0's last distance; and
       insert "xy", copy "PQRS", insert "z" takes z's context from 'y'
       instead of 'S'
     - High
     - The descriptor carries the four distances, and each command word
       carries the two bytes before its insert (the first word those before
       the meta-block)
     - Case file ``text`` (decoded by the Brotli decoder), ``test=cases``
     - Pass. The model's decode test (``make model-test``) decodes the case's
       streams, and ``test=cases`` matches the case file beat for beat
       (run 072)
   * - R2
     - Single-port FIFOs made a command beat take 4 cycles and a literal beat
       8, so receiving took about 512 cycles
     - High
     - A table beat carries one row of every table, one command word and one
       literal word, all written in one cycle, and a side-table beat one row
       of each small table: 321 + H cycles
     - ``test=workload``, whose ingress runs at one beat a cycle
     - Pass. ``test=workload`` holds ``s_axis_tready`` at 1 through every
       meta-block, so each takes 321 + H cycles (run 072)
   * - R3
     - Eight literal switches in one six-literal command need about 140 bits
       of command word
     - High
     - At most one switch of each category a word; a further literal switch
       takes a switch word and a cycle, counted in M
     - Case file ``switches``, ``test=switches``
     - Pass. ``test=cases`` and ``test=switches``, with a switch before each
       literal of two cycles and switch words of runs 1 to 13 (run 072)
   * - R4
     - The virus could not keep three engines encoding, and "lowest idle
       engine" never used engine 3
     - Medium
     - Round-robin over idle engines; the power window lies over
       ``u_engine0``'s encode phase and sign-off counts every engine copy at
       that power
     - ``test=virus`` and the engine's power figure
     - Pass. ``test=virus`` passes (run 072), and the engine draws 98.5 mW in
       its window against 45.0 mW on the sustained run (run 042)
   * - R5
     - Packing the header in the encode phase cost 10 to 16 cycles a
       meta-block
     - Medium
     - Header bits pass through the packer in the receive phase, and N counts
       from the first command taken
     - ``test=workload`` goal N/M ≤ 1.0
     - Pass. N/M = 2,728 / 2,777 = 0.98 (run 072)
   * - R6
     - The ingress brings about 8 literals a cycle for 24 lanes
     - High
     - As R4; a start bit that holds loaded engines was not taken
     - ``test=virus``
     - Pass, as R4
   * - R7
     - A meta-block over 131,072 bits wrapped the row address or stalled the
       order queue
     - Medium
     - The limit is part of the interface; the meta-block is truncated,
       completes and raises error bit 3 and the interrupt
     - Case file ``limits``, ``test=limits``
     - Pass. ``test=limits`` and the case file (run 072)
   * - R8
     - ``s_axis_tready`` stayed 1 at the edge after ``rst_n`` fell, and a beat
       was taken and dropped
     - Medium
     - Each ready and valid output is gated by its domain's synchronized
       reset; ``clk``-domain registers answer SLVERR while ``rst_n`` alone is
       asserted
     - ``test=resets``
     - Pass. ``test=resets`` on Verilator and in four states (run 072)
   * - R9
     - The start of memory BIST was neither timed nor synchronized
     - Medium
     - A two-flop synchronizer for ``mbist_en``, a crossing entry for the pin,
       and case analysis on the synchronized net
     - ``test=bist`` (random phase), ``test=bist_fault``, the crossings check
     - Pass. The runs pass (run 072), and the top's crossings check passes
       on its routed netlist (run 083) and on the netlist after the ECO
       (runs 094, 097 and 100)
   * - R10
     - A 1.5% top and 0.7% engine split passes each level but gives 2.2% at a
       clock gate against 1.6%, and the engine fed over all its pins left out
       the drop along its M6 straps
     - High
     - The levels share 2.4% as 1.68% and 0.72%; a project script adds both
       levels at every clock cell; the engine is fed at the M7 landings
     - Sign-off IR at both levels and the clock-cell IR script
     - Pass. Fed at the top's M7 landings every 5.4 um, the engine drops
       0.695% on VDD and 0.665% on VSS against 0.72% (run 099); the top,
       with the four engines' power, drops 1.360% and 1.263% against 1.68%
       (run 100); both levels added reach 1.360% at the worst clock cell, a
       top trunk buffer, against 1.6%, and 1.360% at the worst cell of any
       kind against 2.4% (``make clock-ir`` on runs 099 and 100)
   * - R11
     - One 2 um strap a bump row drops about 3.1% in M8 and M9 alone
     - High
     - 2 um VDD and VSS straps 7 to 8 um apart on M8 and M9, two M9 straps
       under each bump, M7 over the engines at most 15 um apart
     - The top's first IR run on the placed grid
     - Pass. Fed at the bumps, the top drops 1.360% on VDD and 1.263% on
       VSS against 1.68% on its database after the ECO (run 100, from a
       clean checkout; maps by ``make ir-maps``)
   * - R12
     - At 115,000 cells no lane count in range came within 15%, so six stayed
       and the level could not be signed off
     - High
     - The lane rule steps down until the engine fits sign-off, and
       ``command_slots`` uses ⌈n/LANES⌉
     - Cell count of the first synthesis (plan, size at first synthesis)
     - Pass. Six lanes give 42,285 cells at the first synthesis of the
       present RTL (run 004), and sign-off's size check passes at 42,743
       (run 042)
   * - R13
     - SRAM columns did not fit a 93 um engine and walled off its routing
     - Medium
     - Portrait outline of about 440 × 572 um, engines about 310 × 130 um,
       SRAMs in one row with a logic band beside it
     - The engine's placement and its global-route congestion map
     - Pass. The engine is placed at 52.9% and routed with no overflow and
       no DRC error (runs 003, 030 and 042)
   * - R14
     - 580 ps of insertion is 609 ps late with 5% OCV, and the skew between
       the top's and an engine's registers took 56 ps of OCV
     - Medium
     - Budget lines for OCV, the top's tree branched from the H-tree root,
       LVT trunk buffers
     - The flat insertion and skew script after clock tree synthesis
     - Pass. Flat insertion is 492.8 ps against 650 ps and flat skew 117.4 ps
       against 120 ps between flop, latch and SRAM clock pins, with the 5%
       derates (``make flat-clocks`` on runs 099 and 100); counted with clock gates as
       sinks the skew is 168.2 ps. The margin is thin since the banks'
       clocks were moved early

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 18 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - S1
     - ``rst_n`` falls 10 ps before an ``axil_clk`` edge while a read of a
       ``clk``-domain register is in flight; a synchronizer with an
       asynchronous clear drops at once into ``axil_clk`` flops that are not
       in reset, and the response can be lost
     - High
     - Both edges of each reset are synchronized by flops of its own clock,
       and only that registered signal resets logic, gates the handshakes and
       goes to the other domain; the minimum lengths include its delay
     - ``test=resets`` (reset in each ``clk`` phase of an ``axil_clk``
       cycle), the crossings check
     - Pass. The runs pass (run 072), and the top's crossings check passes
       with the reset synchronizer's first flop feeding one flop (runs 083,
       094, 097 and 100)
   * - S2
     - The cache holds 10, 50, 12, 90 and the next distance is 12; hardware
       that compares the four entries first emits symbol 2, which a match
       finder that counted symbol 7 left without a code
     - High
     - The interface states one precedence for the short codes (the order of
       the reference encoder) and when the implicit form is used, as an
       ingress rule by which the match finder counts symbols
     - Case file ``distances``, ``test=cases`` and the model's decode test
     - Pass. ``test=cases`` and the model's decode test (run 072)
