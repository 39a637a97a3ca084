# Brotli block encoder

`brotli_encoder` is the Brotli (RFC 7932) block encoder of a CDN offload chip,
in ASAP7 at 1.4 GHz.
It takes meta-blocks from the match finder on a 512-bit AXI4-Stream, with
their prefix codes built and their header coded, hands each one to one of four
hardened engines (`brotli_engine`), and joins the engines' bit streams in
order onto a 512-bit AXI4-Stream to the stream DMA.
Each engine codes one command word and up to six of its literals a cycle: block switches,
the distance cache, insert-and-copy and distance codes, and the literals'
context-modeled codes from per-lane SRAMs.
AXI4-Lite at half the core clock configures the block.
The chip carries two such blocks.

![The top level after placement (main's build of runs 138 and 139, drawn by make pictures): engines 3 to 0 from south to north, each engine's four staging banks in the east strip](doc/images/top_place.png)

**Release 1.0** is the commit tagged `v1.0`; its design files
are those of commit 1b78b58, and its record is `runs/112_release_1_0.rst`
(SIGNOFF PASS at both levels, and at `signoff run --release`).

**Main** changes the RTL and the checks after release 1.0 (record
`runs/133_fixes_and_checks.rst`, the plan's section "RTL freeze"):

- the stitcher sends a beat as soon as its 512 bits are complete, so a
  meta-block that ends on a beat boundary no longer holds its last beat
  until the next meta-block;
- a meta-block without command words adds nothing to `ENCODE_CYCLES`;
- the bench counts the throughput goal's M as the specification does, with
  no cycle for a switch word, and the sustained run carries literal
  switches between lanes;
- the `mbist` mode times the synchronized BIST enable at both levels, in
  sign-off and in the flat timing, and the engine's views carry
  `mbist_en`'s check;
- the top's power window is a stitch at full rate while an engine encodes
  and the ingress loads, with a VSS strap added at the top's east edge, and
  `make sustained-power` holds each level's window above its sustained run;
- the flow stops on negative slack in any mode after routing and after the
  top's ECO unless `signoff/pending` lists it, and the hand-off SDC files
  stand alone;
- each staging bank's clock gate stands beside its bank, and the top's ECO
  repairs the ingress data inputs' hold on their own branches, for the flat
  skew aim (`runs/122_ingress_hold_branches.rst`).

One `make signoff SIGNOFF_RECORD=--record` on a clean clone of commit
b4633b9, with an empty home and build folder, gave SIGNOFF PASS for the engine (run 138, 27 checks) and
SIGNOFF OPEN for the top (run 139): 26 checks pass, and the two that fail, the throughput
goal and the top's VSS drop, are the rows of `signoff/pending`, so the top
is not signed off.
Before the top's run began, the clone's `signoff/pending` and
`checks/ir.mk` were brought to commit 1d1735a, which changes only those
two files (the top's drop rows, measured on the byte-identical layout of
run 137, and `make clock-ir` passing over a listed miss).
The command ended with exit 0 after 3 hours 7 minutes. Inside it the scan
shift simulation, the four-state bench, the gate bench, `make
sustained-power` (each level's virus window above its sustained run), flat
timing (setup +13.3 ps, hold +12.0 ps in every mode), flat clocks (skew
84.4 ps), SLVT share, `make clock-ir` (open on its listed row), `make
handoff` (45 files, with each SDC file read alone and equal to sign-off's
session) and `make liberty-flat` (SS, FF and TT) passed.

The engines start at the specification's 62% utilization (die 281.5 x
122.6 um) and the top is drawn around them (417.3 x 542.4 um,
226,333 um2), inside the outline goals of 35,000 and 235,000 um2.

To rebuild the hand-off views, run `make signoff` on a clean checkout (about
3.5 hours on 8 threads; it ends with `make handoff` and `make liberty-flat`),
or `make handoff` in a build folder that holds both sign-off runs; the views
and `manifest.tsv` land in `build/handoff`.

Open, and where main falls short of the specification or the aims:

- Throughput: N/M is 1.123 on the sustained run (3,063 cycles against
  2,728 slots) and 1.500 on the lane switch run (1,152 against 768),
  against at most 1.0. The engine takes one word a cycle, a command word or
  a switch word, so a switch word that starts between two lanes costs a
  cycle of its own. Meeting the rule changes the word scheduler, the
  literal switch coder, each lane's type select and the packer's merged
  width; it is listed in `signoff/pending`.
- The top's static drop on VSS over its own virus window is 1.668%
  (10.5 mV) against 1.60%, in one row of 34 cells at the east edge (y =
  324.0 um, x 413.1 to 416.1 um) around an egress output buffer, and one
  leaf clock buffer there reads 1.636% against the 1.6% for clock cells.
  The VSS strap added at the east edge took the worst point from 2.054%
  (run 132); VDD reads 1.58%. Both rows are in `signoff/pending`.
  A trial with that strap 0.6 um inside the core's edge (run 140) still
  read 1.602% on VSS, and without the engines' power, which that run
  failed to count, so it was not kept.
- Setup at the top is +5.9 ps at sign-off against the aim of +10 ps,
  and the top's routing stage reads -1.2 ps before the ECO repairs it (a
  row in `signoff/pending`, so that CI passes over it).
- `GATE_OPEN` does not reach each engine's switch-code and row clock gates
  (see `tb/README.rst`), so the virus runs with those two gates not held
  open.
- M5 over the literal-code SRAMs carries 440 to 1,320 um of signal wire
  each; keeping it free (run 104) upset the top's clock tree and was not
  kept.
- The sign-off mutant check cannot count the clock-gate mutants 19, 25 and
  99; the gate bench (`make clock-gates`) catches all three on hand-made
  copies (`runs/040_mutants.rst`).
- SRAM timing and power come from typical-only Liberty, so every figure
  through an SRAM, the power and the IR drop are estimates.

![Top VSS drop over the top's virus window (main's build, run 139, drawn by make ir-maps)](doc/images/ir_top_vss.png)

## Targets and results

Figures are from main's build: runs 138 (engine) and 139 (top), one
`make signoff` of commit b4633b9, and the project's checks on its outputs,
unless stated. Release 1.0's figures are in `runs/112_release_1_0.rst`.

| Target | Specification | Aim | Measured | Run |
| --- | --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C with 5% OCV | 714 ps | setup +10 ps | engine +39.9 ps; top +5.9 ps in the functional and memory BIST modes, on an ingress data register (aim missed); flat +13.3 ps | 138, 139, `make flat-timing` |
| Hold, SS and FF | 10 ps uncertainty | +5 ps | engine +7.7 ps; top +16.3 ps in every mode; flat +12.0 ps at FF, in every mode | 138, 139, `make flat-timing` |
| Memory BIST enable's edge | timed in a sign-off mode | | timed in the `mbist` mode at SS and FF at both levels and in the flat timing; from the second synchronizer flop, setup +97.7 ps and hold +136.3 ps at SS, +323.5 ps and +68.9 ps at FF (a timing session on run 139's layout and parasitics, whose worst slacks equal sign-off's) | 138, 139, `make flat-timing` |
| Engine utilization at start | 62% | | 62.1% (67.7% placed) | 138, `make brotli_engine-check` |
| Engine die | at most 35,000 um2 | | 34,507 um2 (281.5 x 122.6 um) | 138 |
| Top die | at most 235,000 um2, 1.3:1 portrait | | 226,333 um2 (417.3 x 542.4 um, 1.300) | 139 |
| Cells, engine | 67,000 planned (134,000 ceiling) | | 42,324 synthesized, 52,997 placed | 138 |
| Cells, top's own | 30,000 planned (60,000 ceiling) | | 39,910 synthesized, 78,790 placed | 139 |
| SRAMs | 88 | | 88 (18 an engine at six lanes, 16 banks) | 138, 139 |
| SLVT share | at most 35% at each level and together | | engine 6.14%, top 14.75%, both levels 8.47% | `make slvt-share` |
| Scan chains | at most 800 flops | | engine 16 of at most 641; top 11 on clk and 1 of 81 on axil_clk; every chain shifts in simulation on the routed netlists | `make scan-shift` |
| Throughput N/M | at most 1.0 | | **1.123, a miss**: 3,063 cycles against 2,728 slots on the sustained run; the lane switch run gives 1,152 against 768 (1.500) | bench `test=workload,seed=9` and `test=lane_switches,seed=12`, 139 |
| Clock insertion, flat | 650 ps | | 461.1 ps on clk, 462.6 ps on axil_clk | `make flat-clocks` |
| Clock skew, flat | 120 ps | 110 ps | 84.4 ps between flop, latch and SRAM clock pins, from an ingress register to engine 1's input register (166.9 ps with clock gates counted, for information) | `make flat-clocks` |
| Static IR drop at the virus power | 1.60% top, 0.80% engine, 1.6% at clock cells | 5% under each | engine 0.680% (VDD) and 0.653% (VSS) fed at the landings; top over its own window 1.58% (VDD) and **1.668% (VSS), a miss**, from the bumps with the engines' power; both levels added at every clock cell **1.636%, a miss** at one leaf buffer of the top's tree, every other clock cell 1.582% or less; the top drops 0.49% to 0.56% at the engines' pins; maps in `doc/images` | 138, 139, `make clock-ir` |
| Power at the virus window | more than the sustained run | | engine 100.5 mW against 47.2 mW sustained; block 510.8 mW in the top's window, a stitch at full rate, against 224.9 mW sustained (SRAMs from Liberty, estimates) | 138, 139, `make sustained-power` |
| DRC and LVS | no error beyond a stock block's | | engine and top clean (the top's DRC on 462 of its 2,310 windows) | 138, 139 |
| Memory BIST | passes on the final netlists | | gate-level simulation with BIST passes at both levels | 138, 139 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | | engine 99.1% lines, 98.3% branches, mutants 28 and 19; top 99.3% and 98.6%, mutants 28 and 18 | 138, 139 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the model's decode test, the length code unit test, the bench in four states, the gate bench, sign-off's lock, design, bench and mutants checks at both levels, both levels' flows through detailed routing and the top's ECO and GDS merge, each stopping on negative setup or hold slack in any mode that `signoff/pending` does not list, their floorplan checks, equivalence proofs of the routed netlists, the scan shift simulation and `signoff run --early` on both placed layouts (56 minutes on a clean clone of commit 1d1735a with an empty home folder, beside a whole sign-off run; its two scan runs on a wrong chain list and on a tied scan input must fail, and do) |
| `make brotli_engine-route` | Engine from synthesis through detailed routing |
| `make brotli_encoder-route` | Top level through detailed routing (builds the engine's views first) |
| `make brotli_encoder-eco` | The timing ECO on the routed top |
| `make length-codes` | The length code unit test over every 16-bit value |
| `make handoff` | Both levels' GDS, LEF, Liberty and SDC at SS, FF and TT, netlist, SPEF and drop maps at 1 and 1.25 times the virus power, with a manifest, in `build/handoff` (needs the sign-off outputs) |
| `make clock-gates` | The gate bench: every clock gate closed while its unit idles and open with `GATE_OPEN` |
| `make liberty-flat` | The top's Liberty against flat timing at its ports |
| `make signoff` | Both whole sign-off runs, then the sustained power, flat timing, flat clock, SLVT and clock-cell IR checks, the hand-off views and the Liberty check (about 3.5 hours from an empty build folder on 8 threads; give it at least 32 GB of memory and run nothing else large beside it) |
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
