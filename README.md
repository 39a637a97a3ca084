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

![The top level after placement: four engines stacked south to north, the staging banks in the east strip](doc/images/top_place.png)

**The design is not signed off.** It has been synthesized and placed at full
size at both levels; clock trees, routing, GDS and a whole sign-off run are
still to come, and `signoff/pending` lists every known miss.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | engine WNS +33.6 ps at placement; top WNS -51.8 ps at placement | runs 006, 018 |
| Hold uncertainty, ideal clocks | 10 ps | engine +23.0 ps, top +32.6 ps at placement | runs 006, 018 |
| Cells, engine | 67,000 planned (134,000 ceiling) | 42,285 synthesized, 48,041 placed | runs 004, 006 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | 39,254 synthesized | run 016 |
| SRAMs | 88 | 88 (18 an engine at six lanes, 16 banks) | run 006 |
| SLVT share | at most 35% | engine 4.7%, top 6.3% at placement | runs 006, 018 |
| Engine utilization at start | 62% | 48.8% (52.0% placed) | run 006 |
| Outline | 1.3:1 portrait | 460.5 x 598.6 um (1.30) | run 018 |
| Channels between engines | at most 12 um | 10 um | run 018 |
| Scan chains | at most 800 flops | engine 16 of at most 636 | run 006 |
| Throughput N/M | at most 1.0 | not measured yet (bench fails on data) | |
| Clock insertion and skew | 650 ps, 120 ps | no clock tree yet | |
| Static IR drop | 1.68% top, 0.72% engine, 1.6% at clock cells | not run yet | |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model decode test, sign-off's lock, design and bench checks at both levels, both levels' flow through placement, the engine's floorplan check and `signoff run --early` on both placed layouts |
| `make brotli_engine-place` | Engine from synthesis through placement |
| `make brotli_encoder-place` | Top level through placement (builds the engine's views first) |
| `make model-test` | The reference model's decode test |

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
