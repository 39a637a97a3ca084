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

![The top level after placement (run 023, drawn by make pictures): engines 3 to 0 from south to north, each engine's four staging banks in the east strip](doc/images/top_place.png)

**The block is not signed off.** The engine (`brotli_engine`) passes a whole
sign-off run (SIGNOFF PASS, run 060, record `runs/042_engine_signoff_pass.rst`),
with its IR drop fed over its own pins rather than at the top's landings. The
top is placed, and its clock tree and routing stages exist but miss their
budgets; it has no GDS yet. `signoff/pending` lists every known miss.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | engine +40.7 ps routed, on extracted parasitics (sign-off); top +3.5 ps at placement with ideal clocks | runs 060, 023 |
| Hold, SS and FF | 10 ps uncertainty | engine +8.2 ps, worst of every mode and corner (sign-off); top +26.9 ps at SS, ideal clocks | runs 060, 023 |
| Cells, engine | 67,000 planned (134,000 ceiling) | 42,828 synthesized, 48,881 placed | run 008 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | 39,254 synthesized, 71,222 placed | runs 016, 023 |
| SRAMs | 88 | 88 (18 an engine at six lanes, 16 banks) | run 006 |
| SLVT share | at most 35% | engine 7.9% at placement, top 3.0% at synthesis | runs 008, 016 |
| Engine utilization at start | 62% | 48.8% (52.3% placed); missed, see the plan | run 008 |
| Outline | 1.3:1 portrait | 460.5 x 598.6 um (1.30) | run 023 |
| Channels between engines | at most 12 um | 9.96 to 10.06 um | run 023 |
| Scan chains | at most 800 flops | engine 16 of at most 641; top 11 of at most 756 on clk and 1 of 81 on axil_clk | runs 007, 023 |
| Throughput N/M | at most 1.0 | 2,728 / 2,772 = 0.984 | bench `test=workload,seed=9` |
| Clock insertion and skew | 650 ps, 120 ps flat | engine alone 228 ps and 27 ps; top trial tree 398 ps to the engine pins against 230, skew 193 ps (missed) | runs 031, 050 |
| Static IR drop at the virus power | 1.68% top, 0.72% engine, 1.6% at clock cells | engine 0.707% (VDD) and 0.698% (VSS), fed over its M6 pins; top and clock cells not run | run 060 |
| Power at the virus window | more than the sustained run | engine 98.5 mW at the virus window against 45.0 mW over the whole sustained run (SRAMs from Liberty, estimates) | run 060 |
| DRC and LVS | no error beyond a stock block's | engine clean on its merged GDS (SRAMs as black boxes); top has no GDS | run 060 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | engine 99.1% lines, 98.3% branches, mutants 90% and 95%; top 28 of 30 and 18 of 20 | runs 060, 040 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's decode test, the bench in four states, sign-off's lock, design, bench and mutants checks at both levels, the engine's flow through detailed routing and the top's through placement, with their floorplan checks and equivalence proofs of the last netlists, and `signoff run --early` on both placed layouts |
| `make brotli_engine-route` | Engine from synthesis through detailed routing |
| `make brotli_encoder-place` | Top level through placement (builds the engine's views first) |
| `make model-test` | The reference model's decode test |
| `make scan-shift` | Scan shift through every chain of both levels' netlists (about 10 minutes) |
| `signoff run signoff/brotli_engine.toml` | The engine's whole sign-off run (about 12 minutes) |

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
| `flow/` | Floorplan, power grid, scan and placement scripts of each level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `runs/` | The run table and the records of the runs that decided something |
| `tools/` | Everything that names the team's tools |
