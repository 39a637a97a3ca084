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
       takes a switch word and a cycle
     - Case file ``switches``, ``test=switches``, ``test=lane_switches``
     - Coding passes: ``test=cases`` and ``test=switches``, with a switch
       before each literal of two cycles and switch words of runs 1 to 13
       (run 072). Throughput misses: the specification counts no cycle for a
       switch word, and N/M is 1.123 on the sustained run and 1.500 on
       ``test=lane_switches`` (run 139, in the pending list)
   * - R4
     - The virus could not keep three engines encoding, and "lowest idle
       engine" never used engine 3
     - Medium
     - Round-robin over idle engines; the engine's power window lies over
       ``u_engine0``'s encode phase, sign-off counts every engine copy at
       that power, and the top's window is a stitch at full rate while
       ``u_engine2`` encodes and the ingress loads
     - ``test=virus``, both levels' power figures and ``make
       sustained-power``
     - Pass. ``test=virus`` passes, and each level's window draws more than
       its sustained run (runs 138 and 139, ``runs/133_fixes_and_checks.rst``)
   * - R5
     - Packing the header in the encode phase cost 10 to 16 cycles a
       meta-block
     - Medium
     - Header bits pass through the packer in the receive phase, and N counts
       from the first command taken
     - ``test=workload`` goal N/M ≤ 1.0
     - The header costs no encode cycle. N/M = 3,063 / 2,728 = 1.123
       misses the goal because of switch words (R3, run 139)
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
     - A two-flop synchronizer for ``mbist_en`` and a crossing entry for the
       pin; the ``mbist`` mode times the synchronized enable into every load
       at both levels, and the engine's views carry ``mbist_en``'s check
     - ``test=bist`` (random phase), ``test=bist_fault``, the crossings check
     - Pass. The runs pass (run 072), the top's crossings check passes on
       the netlist after the ECO (runs 100 and 139), and the enable's paths
       meet setup and hold at SS and FF (run 139)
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

Outline at RTL freeze
---------------------

The third table holds the review of the outline goals that RTL freeze set
(O1 to O3), and the cases of a review of the plan's section "Floorplan at
RTL freeze" (P1 to P9), worked before the new floorplan was built.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 18 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - O1
     - With the strips measured die edge to die edge (141.2 um across, not
       140), a 280 um engine core gives a 423.5 by 550.5 um top, 233,160 um2
       against a first bound of 232,000 um2
     - High
     - The strips are taken as measured, the smallest 1.3:1 die (229,400
       um2) is derived, and the top's goal is 235,000 um2, which leaves an
       engine die 275 to 284 um wide
     - The first floorplan of the new top, against the goal
     - Pass. The top is 417.3 by 542.4 um (226,333 um2, 1.300:1) on an
       engine die 281.6 um wide; the goals check passes at both levels
       (runs 108 and 109, and in release 1.0, runs 112 and 118)
   * - O2
     - A 62% single-row engine has about 15,500 um2 for cells, less than
       the 18,230 um2 of run 004, which had 2,643 congested gcell edges; its
       five pin channels shrink to about 11 um
     - High
     - A 62% trial floorplan through placement, global route and IR comes
       first, with the two end columns facing the loader and packer strips
       so that four channels of 17.9 um remain
     - The trial's placement, global route and congestion map (runs 101,
       102 and 104)
     - Pass. Run 101 showed that rows under 14 um got no taps and stayed
       empty (14,419 congested edges); with taps in them, run 102 routes
       with no overflow and no violation (821 congested edges after
       placement), and run 104 with M5 kept over the literal-code SRAMs
       likewise (1,215 edges in the routing stage), though its top was not
       closed and the build keeps run 102
   * - O3
     - The engine stood at 0.695% of its 0.72% with about 27% more power
       density to come, while the top's drop at the engines' pins was only
       0.40% to 0.45% of its 1.68%; pin escape over the SRAMs would take the
       strap tracks
     - High
     - The split becomes 1.60% top and 0.80% engine; the literal-code
       SRAMs' pins escape in the channels
     - The engine's IR on the trial floorplan, the top's IR, and a count of
       signal wire over each SRAM
     - Pass on the split: the engine drops 0.680% (VDD) and 0.653% (VSS)
       against 0.80% (run 102). Open on the escape: M5 over each
       literal-code SRAM carries 440 to 1,320 um of signal wire in run 102;
       run 104 blocked it, but its top did not close in time
   * - P1
     - Channel 2 serves insert-and-copy table 2, the distance codes and
       lane 0: 992 signal pins against about 836 vertical M3 and M5 tracks
     - High
     - The plan gives the pins and tracks of each channel; the distance-code
       SRAM, which has no literal-code straps, lets its pins climb over its
       own column on M5
     - Detailed routing of the engine
     - Pass. Runs 102 and 104 route with no violation; 6,360 um of M5 lie
       over the distance-code SRAM
   * - P2
     - A 26.1 um band has about 910 M4 and M6 tracks against about 790
       bits that cross it at the command unit, and the 20 um band of run 004
       was congested
     - High
     - Taps in the channel rows let the lane and loader logic leave the
       band, and M6 over the SRAM row stays open to signals
     - Global route of the engine
     - Pass. No overflow in runs 102 and 104; the congested edges lie in
       the band above lanes 0 to 3
   * - P3
     - The literal-code SRAM's read data pins lie at the south end of its
       84 um edge, up to 94 um from the band, in the cycle of the lane's code
       select
     - Medium
     - None in the floorplan (flipping the SRAMs about the x axis was not
       tried); the path is timed
     - Engine setup at SS
     - Pass. Setup +28.8 ps at sign-off (run 102), +37.5 ps in the flow
       (run 104)
   * - P4
     - At a quarter more power density the old drop, 0.695%, would become
       about 0.88%, over the new 0.80%; the packer strip narrows from 21.6 to
       12 um
     - High
     - The added M5 straps over the literal-code SRAMs and the packer strip
       stay; the engine is fed at the new top's landings
     - The engine's IR on the new floorplan
     - Pass. 0.680% and 0.653% (run 102); the worst points are context-map
       SRAMs, not the packer
   * - P5
     - The two levels' limits add to 2.40% at an engine clock buffer against
       the 1.6% for clock cells
     - Medium
     - None needed in the limits: the project's clock-cell IR check adds the
       top's drop at each engine's pins to the engine's drop at every clock
       cell and holds the sum to 1.6%
     - ``make clock-ir`` on the whole runs
     - Pass. 1.369% at the worst clock cell, a leaf buffer of the top's
       tree, against 1.6%; the top drops 0.49% to 0.56% at the engines' pins
       (runs 123 and 124; release 1.0: 1.405% at a staging bank's clock gate)
   * - P6
     - The engine's ``clk`` pin stands in channel 2, the channel with most
       pins, and the longest clock arm is only 5% shorter
     - Medium
     - The pin stays in the channel nearest the middle; the budgets are
       judged on the built trees
     - Clock latencies at both levels, flat insertion and skew
     - Pass, aims included: flat insertion 463.0 ps against 650 ps and
       flat skew 94.3 ps against 120 ps and the 110 ps aimed at (runs 123
       and 124), with each staging bank's clock gate beside its bank and
       the ingress data inputs' hold repaired on their own branches.
       Release 1.0 had 114.9 ps (runs 108, 109 and 118); the attempts
       between are in runs 114, 116, 120 and 121
   * - P7
     - The 12 um packer strip has about 918 um2 of rows for the packer, lane
       5's 332 escapes and denser straps
     - Medium
     - The packer stands at the band's east end and in the strip
     - Placement, routing and IR of the engine
     - Pass. No violation, and the packer is not among the worst IR points
       (run 102)
   * - P8
     - The east strip's parts add to 112.5 um, not 113.6 um; the stitcher
       strip loses 16% of its tracks
     - Low
     - The plan's figures are corrected (113.7 um, 27.7 um to the die edge)
     - Routing of the top
     - Pass. The top routes with no violation (run 103)
   * - P9
     - The plan's widths add to 279.1 um, not 279.4 um, and the engine
       stands near 66% after placement
     - Low
     - The plan gives the east strip as taking the rounding and states the
       growth in placement
     - The floorplan log and the placed utilization
     - Pass. Core 279.40 by 120.42 um at 62.0%, 65.8% after placement (run
       102)
