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

![The top level after placement (release 1.0, whose placement main's build keeps, drawn by make pictures): engines 3 to 0 from south to north, each engine's four staging banks in the east strip](doc/images/top_place.png)

**Release 1.0** is the commit tagged `v1.0`; its design files
are those of commit 1b78b58.
One `make signoff` on a clean clone of 1b78b58, with an empty home and build
folder, gave SIGNOFF PASS for the engine (run 112) and, for the top, the
same command re-run in that build folder after the first was ended out of
memory, SIGNOFF PASS (run 118).
`signoff run --release` then gave SIGNOFF PASS at both levels (run 117 for
the engine, run 119 for the top), with every figure within the record's 2%
(record `runs/112_release_1_0.rst`).
The engines start at the specification's 62% utilization (die 281.6 x
122.6 um, 34,513 um2) and the top is drawn around them (417.3 x 542.4 um,
226,333 um2), inside the outline goals of 35,000 and 235,000 um2.
`signoff/pending` lists two misses: over the top's own virus window, a
stitch while an engine encodes and the ingress loads, the top's static drop
on VSS is 2.054% against its 1.60%, and 1.950% at a clock buffer against
1.6% (run 132), so main's top does not sign off with that window.
The RTL is frozen (see the plan, section "RTL freeze").

**Main after release 1.0** changes only the top's clock stage and ECO, for
the flat clock skew aim of 110 ps (record
`runs/122_ingress_hold_branches.rst`): each staging bank's clock gate
stands beside its bank, and the ECO repairs the ingress data inputs' hold
on their own branches.
One `make signoff TOP_BANK_GATES=beside TOP_ECO_INGRESS_HOLD_MARGIN=18
SIGNOFF_RECORD=--record` on a clean clone of commit 3c71e7b, with an empty
home and build folder, gave SIGNOFF PASS for the engine (run 123) and the
top (run 124), and the project's checks passed on its outputs, flat skew
94.3 ps.
Commit 17cba34 makes these settings the defaults; on a copy of the
trial build its ECO wrote a database byte-identical to the flagged one.
In that build folder `signoff run --release` passed for the engine (run
125); the kernel ended the top's release run (126) out of memory after 4
minutes, beside the flat checks of the same build, and it was not run
again, so release 1.0 stays the release. `make signoff TOP_BANK_GATES=band
TOP_ECO_INGRESS_HOLD_MARGIN=` builds release 1.0's design.

To rebuild the hand-off views, run `make signoff` on a clean checkout (about
3 hours on 8 threads; it ends with `make handoff` and `make liberty-flat`),
or `make handoff` in a build folder that holds both sign-off runs; the views
and `manifest.tsv` land in `build/handoff`.

Open, and where the release falls short of the aims:

- Flat clock skew is 114.9 ps in release 1.0, against the limit of 120 ps
  and the aim of 110 ps; main's build meets the aim at 94.3 ps (runs 123
  and 124). Four attempts are recorded:
  1. Delay buffers in front of each staging bank's clock gate: 102.6 ps
     (run 114), but the whole run failed IR, VSS 1.657% against 1.60%,
     beside eight bank clock gates that the placement had put together
     (run 116); taken back.
  2. Each bank's clock gate beside its bank: 94.3 ps, but sign-off setup
     fell to +7.3 ps on ingress registers that the ECO's hold repair had
     padded (run 120).
  3. The same with the ECO's hold margin at 10 ps: 94.2 ps, but the flat
     timing failed hold by 0.4 ps on two ingress data inputs (run 121).
  4. The same with the ingress data inputs' hold repaired on their own
     branches: 94.3 ps, setup +12.0 ps at sign-off and +18.6 ps flat, hold
     +17.3 ps at sign-off and +8.0 ps flat (runs 122 to 124).
- The top's static drop on VSS over its own virus window is 2.054%
  (12.9 mV) against 1.60%, and 2.57% against 2.0% at 1.25 times the virus
  power, at the east edge (x 403 to 416 um), where 2,179 cells of the egress
  register, its output buffers, the stitcher and their repair buffers lie
  over the limit (1,875 cells, run 132, `runs/127_top_virus_window.rst`). That window, a stitch while an
  engine encodes and the ingress loads, draws 16.0 mW more east of
  x = 300 um than the engine's window, in which the drop was 1.244%.
  The M7 straps stand 10.8 um apart in the east strip, and no strap was
  added. VDD passes at 1.487%. Over this window the top's own drop at its
  clock buffers reaches 1.950% on VSS (`clkbuf_leaf_44_clock_top_out`),
  over the 1.6% for clock cells, and `make clock-ir` was not run on it.
- `GATE_OPEN` does not reach each engine's switch-code and row clock gates
  (see `tb/README.rst`), so the virus runs with those two gates not held
  open; the RTL is frozen.
- M5 over the literal-code SRAMs carries 440 to 1,320 um of signal wire
  each; keeping it free (run 104) upset the top's clock tree and was not
  kept.
- The sign-off mutant check cannot count the clock-gate mutants 19, 25 and
  99; the gate bench (`make clock-gates`) catches all three on hand-made
  copies (`runs/040_mutants.rst`).
- SRAM timing and power come from typical-only Liberty, so every figure
  through an SRAM, the power and the IR drop are estimates.

![Top VDD drop at the virus power (main's build, run 124, drawn by make ir-maps)](doc/images/ir_top_vdd.png)

## Targets and results

Figures are from main's build: runs 123 (engine) and 124 (top), one
`make signoff` of commit 3c71e7b with the settings that are now the
defaults, and the project's checks on its outputs, unless stated.
The engine's figures equal release 1.0's (run 112); the top's release
figures are in `runs/112_release_1_0.rst`.

| Target | Specification | Aim | Measured | Run |
| --- | --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | setup +10 ps | engine +28.8 ps; top +12.0 ps in the functional and memory BIST modes (release 1.0: +15.2 ps); flat +18.6 ps | 123, 124, `make flat-timing` |
| Hold, SS and FF | 10 ps uncertainty | +5 ps | engine +8.0 ps; top +17.3 ps (functional), +17.3 ps (shift); flat +8.0 ps at FF, in every mode | 123, 124, `make flat-timing` |
| Engine utilization at start | 62% | | 62.1% (67.8% placed) | 123, `make brotli_engine-check` |
| Engine die | at most 35,000 um2 | | 34,513 um2 (281.6 x 122.6 um) | 123 |
| Top die | at most 235,000 um2, 1.3:1 portrait | | 226,333 um2 (417.3 x 542.4 um, 1.300) | 124 |
| Cells, engine | 67,000 planned (134,000 ceiling) | | 42,575 synthesized, 53,562 placed | 123 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | | 40,023 synthesized, 78,409 placed | 124 |
| SRAMs | 88 | | 88 (18 an engine at six lanes, 16 banks) | 123, 124 |
| SLVT share | at most 35% at each level and together | | engine 5.32%, top 14.53%, both levels 7.79% | `make slvt-share` |
| Scan chains | at most 800 flops | | engine 16 of at most 641; top 11 on clk and 1 of 81 on axil_clk; every chain shifts in simulation on the routed netlists | `make scan-shift` |
| Throughput N/M | at most 1.0 | | 2,728 / 2,775 = 0.983 | bench `test=workload,seed=9` |
| Clock insertion, flat | 650 ps | | 463.0 ps on clk, 466.0 ps on axil_clk | `make flat-clocks` |
| Clock skew, flat | 120 ps | 110 ps | 94.3 ps between flop, latch and SRAM clock pins, from an ingress register to engine 0's input register (176.0 ps with clock gates counted, for information); release 1.0: 114.9 ps | `make flat-clocks` |
| Static IR drop at the virus power | 1.60% top, 0.80% engine, 1.6% at clock cells | 5% under each | engine 0.680% (VDD) and 0.653% (VSS) fed at the landings; top over its own window (run 132) 1.487% (VDD) and **2.054% (VSS), a miss**, and over the engine's window 1.369% (VDD) and 1.244% (VSS) from the bumps, with the engines' power; over the engine's window both levels added at every clock cell 1.369% at worst (a leaf buffer of the top's tree), 1.711% at 1.25 times the virus power against 2%; the top drops 0.49% to 0.56% at the engines' pins; maps in `doc/images` | 123, 124, 132, `make clock-ir` |
| Power at the virus window | more than the sustained run | | engine 99.5 mW against 45.0 mW sustained; block 506.3 mW in the top's window, over a stitch, against 216.1 mW sustained, of which the top's own cells 108.2 mW against 36.1 mW (SRAMs from Liberty, estimates) | 123, 127 to 131, `make sustained-power` |
| DRC and LVS | no error beyond a stock block's | | engine and top clean (the top's DRC on the 462 windows that found run 109's M4.S.2 markers, now cleared) | 123, 124 |
| Memory BIST | passes on the final netlists | | gate-level simulation with BIST passes at both levels | 123, 124 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | | engine 99.1% lines, 98.3% branches, mutants 28 and 19; top 99.3% and 98.6%, mutants 28 and 18 | 123, 124 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's decode test, the length code unit test, the bench in four states, the gate bench, sign-off's lock, design, bench and mutants checks at both levels, both levels' flows through detailed routing and the top's ECO and GDS merge, their floorplan checks, equivalence proofs of the routed netlists, the scan shift simulation and `signoff run --early` on both placed layouts (33 minutes on a clean clone of commit 7b7bad1, whose design files are the release's, 38 minutes on 93e6e58, 32 minutes on 5b1a481 and 38 minutes on dd65b78, each with an empty home folder and beside sign-off runs; its two scan runs on a wrong chain list and on a tied scan input must fail, and do) |
| `make brotli_engine-route` | Engine from synthesis through detailed routing |
| `make brotli_encoder-route` | Top level through detailed routing (builds the engine's views first) |
| `make brotli_encoder-eco` | The timing ECO on the routed top |
| `make signoff TOP_BANK_GATES=band TOP_ECO_INGRESS_HOLD_MARGIN=` | `make signoff` with release 1.0's top clock stage and ECO: the bank clock gates in the engine port bands and no separate ingress data hold repair (on a copy of the release build these settings wrote a clock and ECO database byte-identical to the release's) |
| `make length-codes` | The length code unit test over every 16-bit value |
| `make handoff` | Both levels' GDS, LEF, Liberty and SDC at SS, FF and TT, netlist, SPEF and drop maps at 1 and 1.25 times the virus power, with a manifest, in `build/handoff` (needs the sign-off outputs) |
| `make clock-gates` | The gate bench: every clock gate closed while its unit idles and open with `GATE_OPEN` |
| `make liberty-flat` | The top's Liberty against flat timing at its ports |
| `make signoff` | Both whole sign-off runs, then the flat timing, flat clock, SLVT and clock-cell IR checks, the hand-off views and the Liberty check (about 3 hours from an empty build folder on 8 threads; give it at least 32 GB of memory and run nothing else large beside it) |
| `make model-test` | The reference model's decode test |
| `make sustained-power` | Both levels' power on the sustained run, then `make virus-power`, which fails unless each level's virus window draws more (needs both sign-off runs in `build/signoff`) |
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
