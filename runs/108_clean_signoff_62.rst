Whole sign-off of the 62% floorplan
===================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
cecd61b with an empty home folder and a build folder that started empty,
on 8 threads.
A first call with ``--record --release`` stopped at the engine's run, since
sign-off refuses to record and release in one run, and the same make call
without ``--release`` was started again in the same build folder, where
every stage was already built.
It built both levels, ran the scan shift simulation, the four-state runs
and the gate bench, then the engine's whole run (108) and the top's (109).
The top's run took 128 minutes.
It failed on DRC, so the make call stopped there, and the flat timing,
flat clock, SLVT and clock-cell IR checks were then run by hand on the same
outputs.

Run 108, the engine
-------------------

.. code-block:: text

   SIGNOFF PASS brotli_engine: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.028844 ns, u_coder.u_command.u_insert_length.code[4] to extra[10]
   slack hold/func/FF  0.007958 ns, u_packer.shifted_q[651] to u_packer.row_data[156]/SI
   ir drop/VDD 0.67968 % (at most 0.8), 4.28 mV at lane[2].u_context_map.u_ram
   ir drop/VSS 0.65302 % (at most 0.8), 4.11 mV at lane[3].u_context_map.u_ram
   goals die_area_um2 34513 (at most 35000)

Power 99.51 mW in the virus window, 42,575 synthesized cells, 53,562
placed, 67.8% utilization after placement (62.1% at the start), die
281.556 x 122.58 um.
Run 110, ``signoff run signoff/brotli_engine.toml --release`` on the same
build after the record was written, gave ``SIGNOFF PASS brotli_engine: 28
passed`` with the record check comparing the figures.

Run 109, the top
----------------

.. code-block:: text

   PASS  power   total 492.1 mW on the run test=virus,seed=10, mode func, corner SS
   PASS  ir      drop/VDD 1.4046 % (at most 1.6), 8.85 mV at staging[10].u_bank.u_sram.u_clock_gate.u_icg
                 drop/VSS 1.2486 % (at most 1.6), 7.87 mV at u_egress.out_data[279]
   PASS  slack   setup/func/SS 0.015204 ns, staging[2].u_bank.u_sram.u_ram/rd_out[51] to staging[2].u_bank.fail
                 hold/func/FF 0.018388 ns, hold/shift/FF 0.017867 ns
   PASS  electrical 19 of 19 items passed
   PASS  goals   die_area_um2 2.2633e+05 (at most 2.35e+05), encode_rate 0.98306 (at most 1)
   PASS  levels  1 of 1 items passed
   FAIL  drc     rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm'
                   at (154.37, 90.74) in brotli_encoder and 21 more; stock blocks have none
   SIGNOFF FAIL brotli_encoder (not signed off): 27 passed; failed: drc

40,023 synthesized cells, 76,418 placed, 76.3% utilization, die 417.258 x
542.430 um (226,333 um2, 1.300:1), 0 router violations, coverage 99.3% and
98.6%, mutants 93.3% and 90%.
The slew violators of run 103 are gone, which the ECO's split of the loads
near the limit did.

The DRC markers
---------------

All 22 markers lie inside the mirrored engines 1 and 3, on the west pin
edge of lane 0's literal-code SRAM, every 2.304 um.
One of the context-map SRAMs' quarter-pitch M5 straps fell at x = 132.330
um, 50 nm inside that SRAM, whose pins lie on that edge.
Its vias onto the SRAM's M4 supply pins have their M4 enclosure from 56 to
102 nm inside the edge, and the signal wires that end on the pins stop 24 nm
inside, so the two are 32 nm apart against 40 nm.
The router keeps its own rules, which allow this; the kit's deck does not.
The engine's own run drew 76 of 377 windows, none of them there, and the
top's drew these 22.

Two fixes were tried.
Moving the added straps 0.2 um off every SRAM edge in the power grid
changed the engine's timing views, and the top built on them missed setup
by 48.4 ps after its ECO, so it was given up.
The route stage now removes the supply vias that stand within 0.2 um of an
SRAM's pin edge after detailed routing (110 vias, commit e8b1f0d); the other
straps over the SRAM still reach the same M4 supply pins.
The engine's views are byte for byte the same, and the top's layout is
unchanged.
Run 111 checked the result:

.. code-block:: text

   engine: PASS grid, routing, drc, lvs, power, ir
           ir drop/VDD 0.67968 % (at most 0.8), the same as run 108
   top:    PASS  lvs  7 of 7 items passed
           PASS  drc  3 of 3 items passed

The top's DRC in run 111 drew the same windows as run 109.
A whole run of commit e8b1f0d, which is needed for SIGNOFF PASS at the top,
was not made in this session.

Hand-off views
--------------

``make handoff`` and ``make -j2 liberty-flat`` then ran in the same build
folder at commit 0dd0560, whose design is that of cecd61b (the commits
between add the hand-off rules only).
The hand-off wrote 33 files for both levels with ``manifest.tsv``, which
marks 16 of them as estimates and notes that the top's run is FAIL.
The top's Liberty agrees with flat timing at its ports:

.. code-block:: text

   liberty: SS setup, largest difference -1.8 ps at s_axil_rdata[9]
   liberty: SS hold, largest difference -6.5 ps at s_axis_tvalid
   liberty: TT, 2346 slacks compared, 0 more than 5 ps above or 10 ps below flat
   liberty-flat: PASS

The views are those of run 109's layout, not of the via fix.

Not run: ``signoff run --release`` at the top, which compares its figures
with a record and so needs a whole run that passes first.
