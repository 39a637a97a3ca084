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

![The top level after placement (build of runs 099 and 100, drawn by make pictures): engines 3 to 0 from south to north, each engine's four staging banks in the east strip](doc/images/top_place.png)

Both levels are signed off. One `make signoff` call on a clean checkout
of commit 251300c built both levels from the committed files in one build
folder and gave SIGNOFF PASS for the engine (`brotli_engine`, run 099) and
for the top (`brotli_encoder`, run 100), in every mode, with the virus as
the power workload; the project's flat timing, flat clock, SLVT and
clock-cell IR checks then passed on the same outputs (record
`runs/099_clean_signoff_pass.rst`; the figures of both runs are in
`runs/signoff.csv`). The make call took 176 minutes on 8 threads.
The engine is fed at the top's M7 landings. The top is routed, repaired by
a scripted ECO stage on the routed database and merged into a GDS with the
engines.
An earlier top pass (run 092) ran on a stale netlist and did not rebuild
from the committed files (run 094 missed setup by 6.2 ps); record
`runs/093_clean_make_signoff.rst` gives the cause and the fixes.
The thinnest margins are the flat clock skew (117.4 ps against 120 ps), the
engine's hold (+3.2 ps) and the top's setup (+9.7 ps).
`signoff/pending` lists the one miss left, the engine's utilization at the
floorplan. The RTL is frozen (see the plan, section "RTL freeze"), with two
later changes listed there with their reasons.

![Top VDD drop at the virus power (run 100, drawn by make ir-maps)](doc/images/ir_top_vdd.png)

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | engine +36.6 ps; top +9.7 ps in the functional and memory BIST modes; flat +9.7 ps | runs 099, 100, `make flat-timing` |
| Hold, SS and FF | 10 ps uncertainty | engine +3.2 ps; top +10.7 ps at FF (functional), +11.0 ps (shift); flat +8.5 ps at FF, in every mode | runs 099, 100, `make flat-timing` |
| Cells, engine | 67,000 planned (134,000 ceiling) | 42,575 synthesized, 52,792 placed | run 099 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | 39,995 synthesized, 79,792 in the final netlist | run 100 |
| SRAMs | 88 | 88 (18 an engine at six lanes, 16 banks) | run 006 |
| SLVT share | at most 35% at each level and together | engine 4.37%, top 16.11%, both levels 7.59% | runs 099, 100, `make slvt-share` |
| Engine utilization at start | 62% | 48.8% (53.2% placed); missed, see the plan | runs 090, 099 |
| Outline | 1.3:1 portrait | 460.5 x 598.6 um (1.30) | run 100 |
| Scan chains | at most 800 flops | engine 16 of at most 641; top 11 of at most 756 on clk and 1 of 81 on axil_clk; every chain shifts in simulation on the routed netlists | `make scan-shift` |
| Throughput N/M | at most 1.0 | 2,728 / 2,775 = 0.983 | bench `test=workload,seed=9` |
| Clock insertion, flat | 650 ps | 492.8 ps on clk, 496.7 ps on axil_clk | runs 099, 100, `make flat-clocks` |
| Clock skew, flat | 120 ps | 117.4 ps between flop, latch and SRAM clock pins, 2.6 ps inside the limit since the banks' clocks were moved early (168.2 ps with clock gates counted, for information) | runs 099, 100, `make flat-clocks` |
| Static IR drop at the virus power | 1.68% top, 0.72% engine, 1.6% at clock cells | engine 0.695% (VDD) and 0.665% (VSS) fed at the landings; top 1.360% (VDD) and 1.263% (VSS) from the bumps, with the engines' power; both levels added at every clock cell 1.360% at worst (a top trunk buffer), 1.70% at 1.25 times the virus power against 2%; maps in `doc/images` | runs 099, 100, `make clock-ir`, `make ir-maps` |
| Power at the virus window | more than the sustained run | engine 98.7 mW; top 490.9 mW with the four engines' runs (SRAMs from Liberty, estimates) | runs 099, 100 |
| DRC and LVS | no error beyond a stock block's | engine and top clean on their merged GDS (SRAMs as black boxes, engines traced to their pins at the top) | runs 099, 100 |
| Memory BIST | passes on the final netlists | gate-level simulation with BIST passes at both levels | runs 099, 100 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | engine 99.1% lines, 98.3% branches, mutants 28 and 19; top 99.3% and 98.6%, mutants 28 and 18 | runs 099, 100 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's decode test, the length code unit test, the bench in four states, sign-off's lock, design, bench and mutants checks at both levels, both levels' flows through detailed routing and the top's ECO and GDS merge, their floorplan checks, equivalence proofs of the routed netlists, the scan shift simulation and `signoff run --early` on both placed layouts (35 minutes on a clean clone of commit 19436b3 with an empty home folder, run alone; its two scan runs on a wrong chain list and on a tied scan input must fail, and do) |
| `make brotli_engine-route` | Engine from synthesis through detailed routing |
| `make brotli_encoder-route` | Top level through detailed routing (builds the engine's views first) |
| `make brotli_encoder-eco` | The timing ECO on the routed top |
| `make length-codes` | The length code unit test over every 16-bit value |
| `make handoff` | Both levels' GDS, the engine's views, netlists and constraints in `build/handoff` |
| `make signoff` | Both whole sign-off runs, then the flat timing, flat clock, SLVT and clock-cell IR checks (176 minutes from an empty build folder, run 100) |
| `make model-test` | The reference model's decode test |
| `make scan-shift` | Scan shift through every chain of both levels' routed netlists (about 5 minutes) |
| `make flat-timing flat-clocks slvt-share clock-ir ir-maps` | The project's own checks on both sign-off outputs (`checks/README.rst`, `checks/ir_README.rst`) |
| `signoff run signoff/brotli_engine.toml` | The engine's whole sign-off run (about 15 to 19 minutes) |
| `signoff run signoff/brotli_encoder.toml` | The top's whole sign-off run (about 110 minutes) |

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
