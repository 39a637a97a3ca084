Top sign-off after the BIST port and the ECO
============================================

The top was rebuilt from synthesis with the BIST port of run 084, the engine
of run 090 and the ECO stage of run 085, on the layout constraints that time
the functional and memory BIST paths together.
Run 089 was ``signoff run --only slack,electrical`` on the top of the
previous engine build, with the ECO's 5 ps setup margin.
It was stopped before it ended, since the engine's views were rebuilt under
it, but its func/SS report had already missed 4 of the egress ready's paths
by up to 1.1 ps where the flow had read +3.6 ps.
Every other timing report it wrote met setup and hold, with no slew
violator.
The ECO's setup margin then went to 15 ps.

Run 091 is a whole ``signoff run signoff/brotli_encoder.toml`` on the top
built that way.
Every check that ended passed its items, slack and electrical included, and
failed only on their ``signoff/pending`` rows, which named misses that no
longer exist:

::

   FAIL  electrical   19 of 20 items passed, 4120 s
           fail pending/*: nothing fails under the pending row brotli_encoder:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 4122 s
           fail pending/*: nothing fails under the pending row brotli_encoder:slack: remove the row

The two rows were removed and run 091 was stopped after 70 minutes, before
its clock, constraint, crossing and routing checks had ended, so that run
092 could start from the corrected pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 083
     - Run 091
   * - Setup at SS, functional and memory BIST (ps)
     - -32.2 and -1,187
     - +2.6 and +2.6 (``m_axis_tready`` to the egress output register)
   * - Hold at SS, TT and FF, every mode (ps)
     - -0.75 at FF, -50.5 in shift
     - +46.4, +29.0 and +18.9
   * - Slew over the 320 ps limit
     - 55 pins
     - none
   * - Ports without a buffer
     - 2
     - none
   * - IR drop, VDD and VSS, from the bumps
     - 1.27% and 1.35%
     - 1.32% and 1.33%
   * - Synthesized and placed cells of the top's own
     - 39,517 and 80,500
     - 40,045 and 82,243
   * - Utilization after placement
     - 76.0%
     - 76.1%

The flow's own figures after the ECO were +4.7 ps setup in both modes,
+19.3 ps hold and +17.2 ps shift hold, with 656 cells added, 296 resized and
0 router violations.
The ECO's repair moved the top's SLVT share from 10.3% to 19.3% of its own
cells.

The project's checks on run 091
-------------------------------

The project's own checks ran on the outputs of run 091 and of the engine's
run 090.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 083
     - Run 091
   * - ``make flat-timing``
     - Fail, -32.2 ps setup at SS, -1,187 ps in mbist, -71.9 ps shift hold
     - Pass in every mode at SS and FF: setup +0.0 ps at SS (``m_axis_tready``
       to the egress output register), hold +14.1 ps at FF, every driver
       with loads fully annotated
   * - ``make flat-clocks``
     - Fail, 159.4 ps with a clock gate counted as a sink
     - Pass: insertion 483.0 ps on ``clk`` and 459.2 ps on ``axil_clk``,
       skew 96.6 ps between sinks (163.4 ps with clock gates, for
       information), spread 121.3 ps
   * - ``make slvt-share``
     - Pass, 6.50% over both levels
     - Pass: engine 4.37%, top 19.28%, both levels 8.55%
   * - ``make clock-ir``
     - Pass, 1.349%
     - Pass: 1.332% at the worst clock cell (a top clock buffer), 0 of 1,637
       clock cells over 1.6%
   * - ``make scan-shift``
     - Pass
     - Pass: 16 engine chains and 12 top chains on the netlists after the
       engine's route and the top's ECO

The flat setup slack at SS is +0.0 ps on the egress ready, where the top's
own sign-off reads +2.6 ps: the flat session takes the mean clock arrival of
the input budgets over both levels' registers.
It passes with no margin.

Run 092
-------

Run 092 is a whole ``signoff run signoff/brotli_encoder.toml --record`` on
the same build, from a clean checkout of the corrected pending list.
It gave SIGNOFF PASS in about 105 minutes: 29 checks pass, with setup
+2.6 ps and hold +18.9 ps, IR drop 1.33%, power 492.1 mW at the virus window
(SRAMs from typical-only Liberty, so an estimate), line and branch coverage
99.3% and 98.6%, and mutants 93.3% and 90%.

Later finding: the build behind runs 089 to 092 was stale
---------------------------------------------------------

The top's synthesis stamp held the engine's Liberty by name and not by
content. The top netlist of these runs (40,045 cells) was therefore
synthesized against the engine's views of before run 090, and was kept when
the engine changed. A clean checkout synthesizes 39,995 cells against the
engine of run 090, and its whole sign-off (run 094, record
``runs/093_clean_make_signoff.rst``) missed setup by 6.2 ps. Runs 089 to
092 do not rebuild from the committed files, and their figures stand only
for that build.
