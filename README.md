# Brotli block encoder

`brotli_encoder` is the Brotli (RFC 7932) block encoder of a CDN offload chip,
in ASAP7 at 1.4 GHz.
It takes meta-blocks from the match finder on a 512-bit AXI4-Stream, with
their prefix codes built and their header coded, hands each one to one of four
hardened engines (`brotli_engine`), and joins the engines' bit streams in
order onto a 512-bit AXI4-Stream to the stream DMA.
Each engine codes a command and up to six literals a cycle: block switches,
the distance cache, insert-and-copy and distance codes, and the literals'
context-modeled codes from per-lane SRAMs.
AXI4-Lite at half the core clock configures the block.
The chip carries two such blocks.

![The top level after placement (build of runs 108 and 109, drawn by make pictures): engines 3 to 0 from south to north, each engine's four staging banks in the east strip](doc/images/top_place.png)

The engines now start at the specification's 62% utilization (die 281.6 x
122.6 um, 34,513 um2) and the top is drawn around them (417.3 x 542.4 um,
226,333 um2), inside the outline goals of 35,000 and 235,000 um2 (record
`runs/101_engine_floorplan_62.rst`).
One `make signoff` on a clean checkout of commit cecd61b gave SIGNOFF PASS
for the engine (run 108, and run 110 with `--release`) and SIGNOFF FAIL for
the top (run 109), whose only failed check is DRC: 22 markers of one M4
spacing rule where supply vias sit on an SRAM's pin edge inside the
engines (record `runs/108_clean_signoff_62.rst`).
Commit e8b1f0d removes those vias after engine routing, which leaves the
engine's views and the top's layout unchanged; the engine's layout checks
and IR and the top's DRC and LVS pass on it (run 111), but no whole run of
that commit has been made, so **the top is not signed off on the new
floorplan**.
The last build signed off at both levels is commit 251300c (runs 099 and
100, record `runs/099_clean_signoff_pass.rst`), on the old floorplan, whose
engine started at 48.8%.
The RTL is frozen (see the plan, section "RTL freeze").

Open:

- A whole sign-off run of commit e8b1f0d or later (about 2.5 hours), then
  `signoff run --release` at the top; release 1.0 is not tagged.
- `make handoff` (33 files with a manifest) and `make liberty-flat`
  (pass) ran on run 109's build; the views of the via fix are not built.
- Flat clock skew, 114.9 ps against the limit of 120 ps and the aim of 110 ps.
- `GATE_OPEN` does not reach each engine's switch-code and row clock gates
  (see `tb/README.rst`), so the virus runs with those two gates not held
  open; the RTL is frozen.
- M5 over the literal-code SRAMs carries 440 to 1,320 um of signal wire
  each; keeping it free (run 104) upset the top's clock tree and was not
  kept.
- The sign-off mutant check cannot count the clock-gate mutants 19, 25 and
  99; the gate bench (`make clock-gates`) catches all three on hand-made
  copies (`runs/040_mutants.rst`).

![Top VDD drop at the virus power (run 109, drawn by make ir-maps)](doc/images/ir_top_vdd.png)

## Targets and results

Figures are from runs 108 (engine) and 109 (top) of commit cecd61b unless
stated.

| Target | Specification | Aim | Measured | Run |
| --- | --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | setup +10 ps | engine +28.8 ps; top +15.2 ps in the functional and memory BIST modes; flat +15.2 ps | 108, 109, `make flat-timing` |
| Hold, SS and FF | 10 ps uncertainty | +5 ps | engine +8.0 ps; top +18.4 ps (functional), +17.9 ps (shift); flat +8.0 ps at FF, in every mode | 108, 109, `make flat-timing` |
| Engine utilization at start | 62% | | 62.1% (67.8% placed) | 108, `make brotli_engine-check` |
| Engine die | at most 35,000 um2 | | 34,513 um2 (281.6 x 122.6 um) | 108 |
| Top die | at most 235,000 um2, 1.3:1 portrait | | 226,333 um2 (417.3 x 542.4 um, 1.300) | 109 |
| Cells, engine | 67,000 planned (134,000 ceiling) | | 42,575 synthesized, 53,562 placed | 108 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | | 40,023 synthesized, 76,418 placed | 109 |
| SRAMs | 88 | | 88 (18 an engine at six lanes, 16 banks) | 108, 109 |
| SLVT share | at most 35% at each level and together | | engine 5.32%, top 13.53%, both levels 7.48% | `make slvt-share` |
| Scan chains | at most 800 flops | | engine 16 of at most 641; top 11 on clk and 1 of 81 on axil_clk; every chain shifts in simulation on the routed netlists | `make scan-shift` |
| Throughput N/M | at most 1.0 | | 2,728 / 2,775 = 0.983 | bench `test=workload,seed=9` |
| Clock insertion, flat | 650 ps | | 456.2 ps on clk, 463.9 ps on axil_clk | `make flat-clocks` |
| Clock skew, flat | 120 ps | 110 ps | 114.9 ps between flop, latch and SRAM clock pins, 4.9 ps over the aim, from an engine 1 packer flop to a staging bank SRAM (176.0 ps with clock gates counted, for information) | `make flat-clocks` |
| Static IR drop at the virus power | 1.60% top, 0.80% engine, 1.6% at clock cells | 5% under each | engine 0.680% (VDD) and 0.653% (VSS) fed at the landings; top 1.405% (VDD) and 1.249% (VSS) from the bumps, with the engines' power; both levels added at every clock cell 1.405% at worst (a bank clock gate), 1.756% at 1.25 times the virus power against 2%; the top drops 0.49% to 0.54% at the engines' pins; maps in `doc/images` | 108, 109, `make clock-ir` |
| Power at the virus window | more than the sustained run | | engine 99.5 mW; top 492.1 mW with the four engines' runs (SRAMs from Liberty, estimates) | 108, 109 |
| DRC and LVS | no error beyond a stock block's | | engine clean; top LVS clean, DRC 22 markers of M4.S.2, cleared by commit e8b1f0d in the same windows (run 111) | 108, 109, 111 |
| Memory BIST | passes on the final netlists | | gate-level simulation with BIST passes at both levels | 108, 109 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | | engine 99.1% lines, 98.3% branches, mutants 28 and 19; top 99.3% and 98.6%, mutants 28 and 18 | 108, 109 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's decode test, the length code unit test, the bench in four states, the gate bench, sign-off's lock, design, bench and mutants checks at both levels, both levels' flows through detailed routing and the top's ECO and GDS merge, their floorplan checks, equivalence proofs of the routed netlists, the scan shift simulation and `signoff run --early` on both placed layouts (38 minutes on a clean clone of commit cecd61b with an empty home folder, beside a sign-off run; its two scan runs on a wrong chain list and on a tied scan input must fail, and do) |
| `make brotli_engine-route` | Engine from synthesis through detailed routing |
| `make brotli_encoder-route` | Top level through detailed routing (builds the engine's views first) |
| `make brotli_encoder-eco` | The timing ECO on the routed top |
| `make length-codes` | The length code unit test over every 16-bit value |
| `make handoff` | Both levels' GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC and drop maps at 1 and 1.25 times the virus power, with a manifest, in `build/handoff` (needs the sign-off outputs) |
| `make clock-gates` | The gate bench: every clock gate closed while its unit idles and open with `GATE_OPEN` |
| `make liberty-flat` | The top's Liberty against flat timing at its ports |
| `make signoff` | Both whole sign-off runs, then the flat timing, flat clock, SLVT and clock-cell IR checks, the hand-off views and the Liberty check (about 2.5 hours from an empty build folder) |
| `make model-test` | The reference model's decode test |
| `make scan-shift` | Scan shift through every chain of both levels' routed netlists (about 5 minutes) |
| `make flat-timing flat-clocks slvt-share clock-ir ir-maps` | The project's own checks on both sign-off outputs (`checks/README.rst`, `checks/ir_README.rst`) |
| `signoff run signoff/brotli_engine.toml` | The engine's whole sign-off run (about 15 to 19 minutes) |
| `signoff run signoff/brotli_encoder.toml` | The top's whole sign-off run (about 130 minutes) |

The required tools are the installed `signoff` command, which is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and steps are listed in `tools/README.rst`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.
`make ci` installs the one Python package that it imports (`brotli`, for
the model's decode test).

## Where things are

| Folder | Content |
| --- | --- |
| `doc/` | The plan, the interface, the design review and the integration notes |
| `rtl/` | Synthesizable Verilog, one module a file |
| `sim/models/` | Behavioural models of the four SRAM macros |
| `model/` | The Python reference model and the match-finder stand-in that writes the case files |
| `tb/` | The self-checking top-level testbench |
| `tests/` | The model's decode test, the case files and the units' own tests |
| `constraints/` | SDC of each level by mode |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and GDS scripts of each level |
| `checks/` | The project's own checks: flat timing and clocks, SLVT share, clock-cell IR and drop maps |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `runs/` | The run table and the records of the runs that decided something |
| `tools/` | Everything that names the team's tools |
