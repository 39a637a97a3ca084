Both levels signed off from a clean checkout
============================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
251300c (the design of commit 59e6703; later commits changed records only),
with an empty home folder and a build folder that started empty. One make
call built both levels from the committed files, ran the scan shift
simulation and the four-state bench, then the engine's and the top's whole
sign-off runs in the same build folder, then the project's flat timing, flat
clock, SLVT and clock-cell IR checks. It took 176 minutes in all, on 8
threads.

Run 099, the engine
-------------------

.. code-block:: text

   SIGNOFF PASS brotli_engine: 26 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS  0.036587 ns  u_coder.u_command.u_insert_length.code[3] to extra[11]
   slack hold/func/SS   0.003184 ns  scan_in[4] to in_data_q[63]/SI
   ir drop/VDD 0.69524 % (at most 0.72), at lane[3].u_context_map.u_ram
   ir drop/VSS 0.6654 % (at most 0.72), at lane[4].u_context_map.u_ram

Power 98.74 mW in the virus window, 42,575 synthesized cells, 52,792
placed, 53.2% utilization after placement, die 319.3 x 136.6 um. The run
took 15 minutes. These are the figures of runs 090, 093 and 095.

Run 100, the top
----------------

.. code-block:: text

   PASS  levels       1 of 1 items passed
           brotli_engine: build/signoff/brotli_engine/report.json says PASS
   PASS  power        total 490.9 mW on the run test=virus,seed=10, mode func,
           corner SS; each brotli_engine counts with the 98.74 mW of its own run
   PASS  ir           drop/VDD 1.3598 % (at most 1.68), 8.57 mV at clkbuf_7_3__f_clock_top_out
                      drop/VSS 1.263 % (at most 1.68), 7.96 mV at clkbuf_leaf_28_clock_top_out
   PASS  slack        54 of 54 items passed
           setup/func/SS 0.009694 ns, staging[0].u_bank.u_sram.u_ram/rd_out[114]
             to staging[0].u_bank.fail$_DFFE_PP_/D
           hold/func/FF  0.010691 ns, s_axis_tuser to u_ingress.ingress_user$_DFFE_PP_/D
           hold/shift/FF 0.010968 ns (the same path)
   PASS  routing      0 of 84846 signal nets open, 0 violations, 0 shorts
   SIGNOFF PASS brotli_encoder: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record

39,995 synthesized cells, 79,792 placed, 76.0% utilization, die 460.5 x
598.6 um (1.30:1), wire length 1.437 m. The run took 112 minutes. The
mutants check kept survivors 2, 15, 104 and 111, each answered in
``runs/040_mutants.rst``. The lock check is not applicable in a clone
that has no locked limits beside it; ``signoff run --only lock`` at both
levels in the project's own work tree passed, 2 of 2 items each.

Timing, power and the layout are those of run 097 on the same design; what
changed is that the engine's run judged the very GDS that the top reads, so
the ``levels`` check passed and the power and IR checks counted the four
engines.

The project's checks on the same outputs
----------------------------------------

.. code-block:: text

   flat: func   SS  setup  WNS   9.7 ps  staging[0].u_bank.u_sram.u_ram/rd_out[114] -> staging[0].u_bank.fail$_DFFE_PP_/D
   flat: shift  FF  hold   WNS   8.5 ps  s_axis_tuser -> u_ingress.ingress_user$_DFFE_PP_/D
   flat-timing: PASS
   clk      sinks  49760  insertion   492.8 ps (limit 650)  skew  117.4 ps (limit 120)
   axil_clk sinks     83  insertion   496.7 ps (limit 650)  skew   15.2 ps (limit 120)
   flat-clocks: PASS
   brotli_engine                      52792   2309   4.37%  35.00%
   brotli_encoder, own cells          79792  12858  16.11%  35.00%
   both levels, top plus 4 engines   290960  22094   7.59%  35.00%
   slvt-share: PASS
   clock ir: top drop at u_engine0's to u_engine3's pins, VDD 0.404% to 0.421%, VSS 0.416% to 0.447%
   PASS  worst clock cells: 1.360% at clkbuf_7_3__f_clock_top_out (at most 1.60%), 0 of 1604 over
   PASS  worst cells: 1.360% at FILLER_1077_162 (at most 2.40%), 0 of 4611694 over

The worst clock cell is a top buffer on the west trunk, near the clock
port; the engines' clock cells, with both levels' drops added, stay below
it. Static drop scales with power, so 1.360% at the virus power is 1.70%
at 1.25 times that power, against the requirements' 2% at clock buffers
and gates; the general worst, 1.360%, is 1.70% against 3%.

``make ir-maps`` and ``make pictures`` then drew the drop maps of each rail
at both levels and the placement pictures into ``doc/images`` from this
build.

Margins
-------

- Flat clock skew: 117.4 ps against 120 ps, 2.6 ps to spare.
- Engine hold: +3.2 ps at SS, from a scan input to its first register.
- Top setup: +9.7 ps, from a staging bank's SRAM to its BIST fail flag.
