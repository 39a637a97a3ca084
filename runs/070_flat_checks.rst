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

Run 083 outputs, with the boundary nets joined
----------------------------------------------

On the sign-off outputs of run 083, the checks first counted 162 drivers
without parasitics and failed on them. Tracing each of them showed that
none has a load: 31 input ports of the top that reach no cell
(``s_axil_wdata[31:4]`` and ``s_axil_wstrb[3:1]``), 55 unused carry outputs
of full adders (3 in the top, 13 in each engine) and 76 buffers on a
tie-low cell whose outputs have no net (12 in the top and 16 in each
engine, one for each scan chain). No SPEF can hold a wire for them. No net
was lost to a name that the SPEF writes differently, and the final
netlists hold no ``assign`` statement.

The real gap was in the 4,478 drivers that the timer reported as partially
annotated, which the script did not count. Each of them drives a net
across an engine pin. The timer reads each level's part of such a net but
does not join the two parts, so the part on the far side of the pin has
no wire. The engine's output wire and the top's wire to the banks were
missing on every staging write, and the engine's clock pin wire was
missing on every engine register::

   Net u_engine1/stage_wdata[39]
    Pin capacitance: 0.3826-0.6485
    Wire capacitance: 0.0000

The load script now joins the two parts of every such net at the engine
pin and reads them again under the top's net name, which is the net that
the timer keys parasitics on. A net read under the engine's name is taken
but not used, which was tried first. The check now counts every driver
with loads that lacks full parasitics, with a limit of 0, and lists the
drivers without loads in ``annotation.rpt``::

   flat: joined 4478 nets across the engine pins
   flat: 162 drivers without parasitics, 162 of them with no load, 0 with loads
   flat: 0 drivers with a load that has no wire

With an engine SPEF from which 40 nets were removed, and the skew limit
lowered to 90 ps, the check fails on both::

   flat: 162 drivers without parasitics, 162 of them with no load, 0 with loads
   flat: 160 drivers with a load that has no wire
   flat: FAIL clocks, 160 drivers with loads but without full parasitics, clk skew 99.4 ps

The summary of ``make flat-timing`` now also names the worst path, since
the old line printed only the worst path through an engine pin next to
the WNS. The func hold miss of -15.5 ps at FF was on the ingress inputs
(``s_axis_tdata[466]`` into ``u_ingress.ingress_data[466]``), not on the
packer's writes, which had 0.6 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Before, WNS
     - Before, through an engine pin
     - After, WNS
     - After, through an engine pin
   * - func SS
     - setup
     - -32.2 ps
     - 47.4 ps
     - -32.2 ps
     - -20.6 ps
   * - func SS
     - hold
     - 13.5 ps
     - 67.4 ps
     - 27.4 ps
     - 106.5 ps
   * - func FF
     - setup
     - 163.7 ps
     - 322.9 ps
     - 144.9 ps
     - 266.2 ps
   * - func FF
     - hold
     - -15.5 ps
     - 0.6 ps
     - 0.6 ps
     - 37.3 ps

The worst setup path through an engine pin is now the packer of engine 1
into bank 7 (``row_data[422]`` to ``wd_in[38]``), at -20.6 ps flat. The
top's own sign-off has -29.7 ps on the same endpoint, so the two now
agree, where the flat session was 68 ps more optimistic before. The path
crosses eleven buffers in the top's east strip between the engine pin and
the bank.

Hold at FF on the staging writes
--------------------------------

Engine 1's ``row_data[39]`` into bank 4's ``wd_in[39]`` had 0.6 ps flat
before the join, 44.9 ps after it, and 49.4 ps in the top's own sign-off,
which times the engine by its Liberty view. With the 0.95 early derate at
FF, the flat launch reaches the engine's clock pin through the top's tree
at about 130 ps, the packer's register at 257.6 ps, and the engine's
output buffer at 340.8 ps (clock to Q 38.1 ps, two cells with the joined
wire 45.1 ps). That is about 211 ps from the pin to the output. The view's
early clock-to-output arc for ``stage_wdata[39]`` at 10 to 20 ps of clock
slew and 2 to 6 fF gives 207 to 214 ps, so view and flat agree within
about 5 ps here. The flat miss came from the missing wires, and the top's
flow needs no change for this path.

The ingress hold at FF moved from -15.5 ps to 0.6 ps with the join alone.
The SDC places the input budgets at the mean clock arrival, and the flat
session takes that mean over the registers of both levels. Without the
engine's clock pin wire, that mean was 247.2 ps, while the top's own
sign-off takes it over the top's registers at 261.9 ps, which gives its
-0.75 ps. With the wire, the flat mean is 263.2 ps.

Skew under the sink rule
------------------------

The skew is now judged between flops, latches and SRAMs, with the clock
gates taken as part of the tree. The figure with the gates is reported
for information. Switching the gates' enable checks off with
``set_disable_timing`` crashed the timer in ``report_clock_skew``, so the
judged figure comes from a session that reads a copy of the sequential
views without those checks, and the figure with the gates from a second
session with the usual copies.

.. list-table::
   :header-rows: 1

   * - Figure, ``clk`` at SS
     - Before
     - After
   * - Insertion (limit 650 ps)
     - 519.9 ps
     - 519.9 ps
   * - Skew between sinks (limit 120 ps)
     - not reported
     - 99.4 ps, ``u_engine2/u_packer.stage_addr[6]`` to bank 8
   * - Skew with clock gates, not judged
     - 159.4 ps
     - 159.4 ps, the same pair
   * - Spread of all sinks, not judged
     - 136.3 ps
     - 134.8 ps

``axil_clk`` keeps 507.4 ps of insertion, 14.9 ps of skew and 72.3 ps of
spread. The worst pair with the gates is a register in an engine's loader
and the clock gate that its enable drives, 159.4 ps apart in the setup
report. That gap is timed by the gate's own enable check. With the limit
lowered to 90 ps, the check fails, as shown above, and prints both clock
paths of the worst pair. Engine 2's register is reached late at 497.7 ps
through the south channel and six levels of the engine's tree, and bank
8's clock early at 385.1 ps through the banks' branch and the bank's
clock gate. The two share the tree down to ``clock_root``, worth 13.2 ps
of credit::

     26.7  241.9 ^ clock_engines_south/Y (BUFx16f_ASAP7_75t_L)
     49.9  291.8 ^ u_engine2/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
      2.6  497.7 ^ u_engine2/u_packer.stage_addr[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     49.4 1096.4 ^ staging[8].u_bank.u_sram.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
      2.6 1099.1 ^ staging[8].u_bank.u_sram.u_ram/clk (fakeram_256x128)
     13.2 1092.3   clock reconvergence pessimism

The other modes, with the joined nets:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Before, WNS
     - After, WNS
     - After, through an engine pin
   * - mbist SS
     - setup
     - -1,187.4 ps
     - -1,187.4 ps, the BIST select into bank 0
     - -20.6 ps
   * - shift SS
     - hold
     - -71.9 ps
     - -50.7 ps, ``scan_in[64]`` into the ingress chain
     - 106.5 ps
   * - shift FF
     - hold
     - -57.0 ps
     - -40.6 ps, ``scan_in[64]`` into the ingress chain
     - 37.3 ps

Both shift figures now match the top's own sign-off (-50.5 ps and
-41.8 ps), which is expected, since the path lies in the top alone and
only the mean clock arrival that places its input budget moved.

What was not run
----------------

``mbist`` at FF was not timed again with the joined nets. The figures
come from the outputs of run 083 alone. No newer sign-off output of either level was in the build folder
when these runs were made.
