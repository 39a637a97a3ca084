Flat timing, flat clock and SLVT checks
=======================================

Run 070 brings up the project's three checks of the targets that sign-off
does not judge across the levels (``make flat-timing``, ``make flat-clocks``
and ``make slvt-share``). The top had no routed sign-off output yet, so the
checks ran on the routed engine of run 042 (its final netlist and SPEF) and
on the placed top (``build/brotli_encoder/3_place.v``) with no parasitics in
the top and no clock tree. Every timing and clock figure below is therefore
meaningless as a result, and the run only shows that the scripts load the
flat design, time it and fail. The SLVT figures count the placed top, not
its final netlist.

Loading the flat design
-----------------------

One session links the top with four engine netlists, reads the engine SPEF
into each of ``u_engine0`` to ``u_engine3``, and reads the top's SDC with the
tree marked as built. It takes about 4 minutes with 4 threads, and about
9 minutes with 2 threads on a busy machine, in about 4.4 GB::

   flat: linked brotli_encoder with 4 engines: u_engine0 u_engine1 u_engine2 u_engine3
   flat: WARNING no parasitics for the top's own nets, development run only
   Found 71937 unannotated drivers.

Every register has a clock in the functional mode. The only warning is that
``axil_clk`` is defined on its own port with ``clk`` as its master, with no
path between the two ports, which the SDC intends.

Failing runs
------------

The functional mode at SS fails, as it must on a top without a clock tree.
The ``clk`` net of the placed top is one unbuffered net from the port, so
the engines' registers are clocked at about 4 ns::

   flat: func   SS  setup  WNS   -3873.1 ps  TNS  -26166668.4 ps  boundary   -2338.2 ps  u_engine3/u_packer.stage_we$_SDFF_PP0_/QN -> staging[12].u_bank.u_sram.u_clock_gate.u_icg/ENA
   flat: func   SS  hold   WNS   -3973.2 ps  TNS  -26415511.6 ps  boundary   -1589.6 ps  u_ingress.engine_data[2][136]$_DFFE_PP_/QN -> u_engine2/in_data_q[136]$_DFF_P_/D
   flat: FAIL func SS, no parasitics for the top, setup WNS -3873.08009435161 ps, hold WNS -3973.1627036185896 ps

The failure line now rounds the slack to 0.1 ps.

Without ``FLAT_NO_TOP_SPEF=1`` the session stops at once, before any read,
because the top has no SPEF yet::

   flat: ERROR FLAT_TOP_SPEF: build/signoff/brotli_encoder/parasitics/FF.spef can't be read
   func-FF: no summary
   func-FF: FAIL
   flat-timing: FAIL

The clock check fails for the same reason. It finds 49,515 sinks of
``clk`` (the registers of both levels and the 88 SRAM clock pins) and 83 of
``axil_clk``::

   flat: clk      sinks  49515  insertion  3987.1 ps (limit 650)  skew 1835.4 ps (limit 120), u_engine0/stage_end$_SDFF_PP0_/CLK -> report_end[0]$_DFF_P_/CLK (setup)  spread  1839.4 ps
   flat: axil_clk sinks     83  insertion    38.1 ps (limit 650)  skew   12.5 ps (limit 120), u_axil_regs.ar_address[0]$_DFFE_PP_/CLK -> u_axil_regs.ar_address[3]$_DFFE_PP_/CLK (setup)  spread    12.5 ps
   flat: FAIL clocks, no parasitics for the top, clk insertion 3987.1 ps, clk skew 1835.4 ps

The first version took the skew straight from the timer's hold report and
gave 2,618 ps for two registers of one engine, more than the 1,839 ps spread
of all sinks, which bounds every pair. The hold report prints the credit for
the shared tree (1,308 ps on that pair) with the sign that widens the gap,
so the script now takes the gap from the two latencies and subtracts the
credit, which gives 2 ps for that pair.

The SLVT check passes on the real netlists and fails on two bad inputs: a
limit lowered to 6% with ``SLVT_LIMIT_PCT=6``, and a copy of the engine
netlist in which every RVT cell was renamed to its SLVT twin.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
     - Engine made SLVT
   * - ``brotli_engine``
     - 50,002
     - 2,747
     - 5.49%
     - 90.94%, FAIL
   * - ``brotli_encoder``, placed, own cells
     - 71,222
     - 6,094
     - 8.56%
     - 8.56%
   * - Both levels, top plus four engines
     - 271,230
     - 17,082
     - 6.30%
     - 69.31%, FAIL

An engine netlist with an unknown cell name (``BUFx2_ASAP7_75t_Q``) also
fails, since the script does not know its flavour.

What is not checked yet
-----------------------

No check has passed on real inputs with a clock tree. When the top's routed
sign-off output is in ``build/signoff/brotli_encoder``, run
``make -j2 flat-timing flat-clocks slvt-share``, then the flat timing once
with the functional period tightened through ``FLAT_SDC_func``, to see it
fail from a passing run. The modes ``mbist`` and ``shift`` and the FF corner
have not been timed flat yet, and the number of drivers without parasitics
on a routed top (the checks accept at most 100) is not known.
