Timing ECO on the routed top
============================

Run 085 adds the ECO stage ``6_eco`` after routing and applies it to the
routed top of run 081.
The stage reads ``5_route.odb``, repairs the functional and shift timing on
extracted wires, restores the port buffers, reroutes the changed nets
incrementally and writes ``6_eco.odb``, ``6_eco.def`` and ``6_eco.v``.
You run it with ``make brotli_encoder-eco``, and the GDS and the equivalence
netlist now start from its outputs.

Misses before
-------------

Sign-off run 083 left these misses in the layout of run 081, apart from the
memory BIST mode, which the change of run 084 redesigns:

::

   setup/func/SS    -0.032177 ns, u_ingress.forward_data[69]$_DFFE_PP_/QN
                    to u_ingress.engine_data[0][69]$_DFFE_PP_/D; 21 of 21036 endpoints miss
   hold/func/FF     -0.000751 ns, s_axis_tdata[466] to u_ingress.ingress_data[466]$_DFFE_PP_/D;
                    12 of 21033 endpoints miss
   hold/shift/SS    -0.050537 ns, scan_in[64] to u_ingress.engine_data[3][241]$_DFFE_PP_/SI
   port_buffers     fail, 2 ports meet logic with no buffer or pad between: m_axis_tready, mbist_en

The flow's own extracted timing of run 081 read -43.4 ps setup and +8.7 ps
hold, and never timed the shift mode.

Differences between the flow's timing and sign-off's
------------------------------------------------------

The port delays of the constraints count from a register chosen near the
mean clock arrival.
The flow chooses that register once for both corners, and when it reads the
constraints, while sign-off chooses one for each corner on its own
parasitics.
On this layout the two choices put the ingress inputs' hold 12.4 ps better in
the flow than at sign-off's FF corner, and the input paths' setup about
19 ps worse than at SS.
On the ingress fan-out the flow read setup 1 to 17 ps worse than sign-off.
The constraints read again after extraction come within 2 to 4 ps of
sign-off for hold, but then put the egress outputs 37 ps and one staging
bank path 30 ps worse than sign-off, so the functional repair keeps the
first reading, as the route stage does.
The shift mode is read after extraction, and its figures came within 3.4 ps
of sign-off.

What the ECO does
-----------------

The stage removes the fillers, extracts the routed wires with the kit's
rules and then works in this order:

#. It finds every port whose net reaches a cell other than a buffer and
   puts a buffer between the port and that logic.
   Here that was ``m_axis_tready``, which drove a NOR gate beside its
   rebuffered tree, and ``mbist_en``, which drove the first synchronizer
   flop.
   Every port net is then kept from later repair.
#. It repairs functional setup at SS with a 5 ps margin and hold at FF with
   a 16 ps margin, which covers the 12.4 ps gap above.
#. It legalizes, closes the incremental global route and routes in detail.
#. It reports the functional and BIST modes on extracted wires.
#. It switches to the shift mode and repairs its hold with a 5 ps margin.
   For this repair every cell and every net except the 76 nets behind the
   scan inputs' port buffers are held.
   A first try without that hold padded about 150 ingress registers behind
   the ``s_axis_tvalid`` select and cost those paths 94 ps of functional
   setup at sign-off.
#. It routes again, fills the rows, writes the outputs and reports the shift
   mode.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Port buffers added
     - 2
   * - Cells resized by the setup repair (21 up, 8 down, 25 to another
       threshold voltage)
     - 54
   * - Hold buffers added in the functional mode, at 147 endpoints
     - 981
   * - Hold buffers added in the shift mode, all on ``scan_in[64]``
     - 5
   * - Cells added, resized and moved in all
     - 989, 200 and 22
   * - Nets whose wires the incremental routes took off and rerouted
     - 2,461 and 24
   * - Router violations after each detailed route
     - 0 and 0

Both detailed routes together took about 13 s, and the whole stage under a
minute on four threads.

Figures after
-------------

The flow's figures are on its own extraction, in the functional reading
described above.
The sign-off figures come from ``signoff run --only slack,electrical`` on
``6_eco.def``, with the engine views of run 083.
Every hold item of the check passes in all three modes and corners.
The slew misses on the BIST select stay as in run 083, since the ECO leaves
the memory BIST mode to run 084's change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 083 sign-off
     - Flow after the ECO
     - Sign-off after the ECO
   * - Functional setup at SS (ps)
     - -32.2, 21 endpoints
     - -21.1
     - -9.1, 27 endpoints
   * - Functional hold at FF (ps)
     - -0.75, 12 endpoints
     - +15.8
     - +3.2, no endpoint
   * - Shift hold at SS (ps)
     - -50.5
     - +5.5, both corners
     - +37.4, and +106.3 on ``scan_in[64]``
   * - Shift hold at FF (ps)
     - -41.8
     - +5.5, both corners
     - +3.1, and +31.3 on ``scan_in[64]``
   * - Memory BIST setup at SS (ps)
     - -1,187
     - -1,209.2
     - -1,187.4, as before
   * - Port buffers
     - 2 ports without
     - none without
     - pass

The sign-off check still misses functional setup at SS at 27 endpoints, by
64 ps in all:

::

   -9.1 ps  u_engine1/stage_wdata[422] to staging[7].u_bank.u_sram.u_ram/wd_in[38]
   -8.1 ps  u_ingress.forward_data[490] to u_ingress.engine_data[3][490], and 6 more
            of the ingress fan-out to engines 0 and 3, down to -1.7 ps
   -4.6 ps  m_axis_tready to u_egress.out_data[206], and 16 more to the egress
            output register, down to -0.2 ps
   -0.4 ps  u_engine2/stage_wdata[477] to staging[11].u_bank.u_sram.u_ram/wd_in[93]

The setup repair resized cells on the ingress fan-out and gained 22 to 30 ps
on the endpoints that missed most, while ``engine_data[3][490]`` lost 1.7 ps.
It rejected buffers on those 300 um wires as not worth their area and
stopped with the flow's worst endpoint at -21.1 ps.
The egress misses are new.
The buffer that now stands between ``m_axis_tready`` and its NOR gate adds
about 21 ps at SS in front of the gate's buffer tree of five levels, which
the repair did not shorten.
These misses are within the repair's reach only with more area per
picosecond than its default price, a setting of the router's own that
belongs in the tool hooks.

Port buffers upstream
---------------------

``place.tcl`` now marks each net between a port and its port buffers
``dont_touch`` right after ``repair_design``, so that no later repair can take
a port buffer out again.
To check that the flag holds, the top was placed, clocked and routed again
from the power grid of run 081 in a scratch folder.
All 1,330 port nets kept the flag through the clock and route stages, every
port met only buffers in the routed database, and the route ended with 0
violations.
With the nets marked before ``repair_design`` instead, 14 port nets kept a
slew miss at placement (``scan_in[0]`` among them), which is why the marking
follows that repair.

Open at the time
----------------

The engine was rebuilt in the shared build while this run was made, so the
ECO timed the engines with the views of run 083, whose Liberty files match
that sign-off, and sign-off read the engine abstract written from the
routed database itself.

Later changes
-------------

On the top with run 084's BIST change, the ECO repaired the functional mode
to +5.4 ps but left the memory BIST mode at -351.4 ps: the reset of the
controller's fail map, which the functional constraints hold constant, had
never been timed in any stage.
The top's layout now reads ``constraints/brotli_encoder/layout.sdc``, the
functional constraints with the BIST enable's case analysis lifted, so that
every stage times the functional and BIST paths together; the ECO reports
each mode by setting that case analysis again.
On run 089 sign-off missed 4 of the egress ready's paths, by up to 1.1 ps, where the
flow had +3.6 ps, so the setup margin went from 5 to 15 ps, and the shift
hold margin from 5 to 10 ps.
Run 091 records the result.
