Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
d4278fb, with an empty home folder and its own build folder, to show that
the signed-off results of runs 090 and 092 rebuild from the committed files.
The flows, the hand-off views, the scan shift simulation and the four-state
bench passed, and the make call took 124 minutes in all.

Runs 093 and 094
----------------

Run 093, the engine's whole run, gave SIGNOFF PASS with the figures of run
090 to the last digit: setup +36.6 ps, hold +3.2 ps, 98.7 mW, 42,575
synthesized cells.

Run 094, the top's whole run, gave SIGNOFF FAIL on slack alone; the other
27 checks passed.

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.006206 ns (at least 0),
           staging[14].u_bank.u_sram.u_ram/rd_out[124] to
           staging[14].u_bank.fail$_DFFE_PP_/D; 2 of 21536 endpoints miss,
           by 0.01036 ns in all
           fail setup/mbist/SS: -0.006206 ns (the same path)

Its hold was +1.6 ps at FF in the shift mode and +2.3 ps at FF in the
functional mode, both from ``s_axis_tdata[54]`` to its ingress register.
IR drop was 1.33% (VDD) and 1.29% (VSS), power 491.0 mW, utilization
76.2%, and 83,316 cells were placed.

Diagnosis
---------

The clean build synthesized the top to 39,995 cells, where the build of run
092 had 40,045, from the same sources. The top's synthesis stamp held the
engine's Liberty by name, not by content, so the cached build had kept a
top netlist synthesized against the engine of before run 090. Runs 089 to
092 therefore rest on a netlist that the committed files no longer give.
The stamp now counts Liberty that the project builds by content. After
that fix, the cached build and the clean build give the same netlist and
the same routed DEF, byte for byte.

The top's own stages repaired setup with no margin before the ECO. On the
clean build, the ECO started at -21.9 ps on its own extracted wires and its
repair stopped at +2.7 ps: it found no move whose gain paid for its area.
Sign-off read the path 8.3 ps worse. Most of the gap lies in the staging
bank's clock: sign-off puts the SRAM's clock pin, behind its clock gate,
16 to 17 ps later than the layout's extraction does.

Fixes, one build each
---------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - ECO's view, setup and hold (ps)
     - Sign-off's view
   * - Clean build of run 094
     - none
     - +2.1, +16.6; shift hold +1.5
     - -6.2 setup (run 094)
   * - Route margin 15 ps
     - setup margin at global route
     - -5.2, +16.3
     - not run
   * - Clock 10 ps, route 15 ps (commit 63f9a4e)
     - setup margins in the clock and route stages
     - +12.7, +18.8; shift hold +1.2
     - -2.4 setup, from ``staging[0]``'s SRAM to its fail flag (run 096)
   * - Banks early, ingress data in the shift repair (commit 59e6703)
     - the banks' clock pins aim 20 ps before the registers' mean arrival;
       the shift hold repair also takes the ``s_axis_tdata`` nets
     - +15.2, +18.3; shift hold +8.6
     - run 097, below

Run 096 is a ``signoff run --only slack,electrical`` on the second build.
It was stopped before it ended, once its functional timing report at SS
showed the miss; the figure above is read from that report.

In the third build the bank balancing stopped after two delay buffers, at
468.8 ps against a target of 478.9 ps, where it had put four before (506.0
ps against 498.9 ps). The banks' read paths gained about 37 ps and their
write paths lost as much; the stage repairs then met both with margin.

A first try of the shift repair on every input let it pad
``s_axis_tvalid``, which selects every ingress register. That cost 84 ps of
functional setup on the ECO's own wires, so only the scan inputs and the
ingress data are open to that repair.

The make signoff of commit 63f9a4e passed the engine again (run 095, the
same figures as run 093) and was stopped in the top's run once run 096 had
shown the miss.

Run 097
-------

Run 097 is a whole ``signoff run signoff/brotli_encoder.toml --record`` on
the build of commit 59e6703, in a work tree whose build folder was copied
from the cached build and brought up to that commit. For lack of time it did
not come from a single ``make signoff`` call. It took 121 minutes.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  levels       0 of 1 items passed
           fail brotli_engine: no run of its own has judged this GDS
   SIGNOFF FAIL brotli_encoder (not signed off): 27 passed; failed: levels

Every check but ``levels`` passed. Setup is +9.7 ps at SS in the
functional and memory BIST modes, from ``staging[0]``'s SRAM to its fail
flag, and hold +10.7 ps at FF in the functional mode and +11.0 ps in the
shift mode, from ``s_axis_tuser`` and ``s_axis_tdata[367]``.
The engine's sign-off output in the work tree was that of run 095, copied
in after run 097 had started, from a build of its own. The engine's GDS was
rewritten in the work tree, and a GDS carries the date it was written, so
the two files differ from byte 18 on although the engine's layout is the
same. Sign-off therefore took no engine run as judging this GDS, and its
power check counted each engine at 0 mW: 96.0 mW against 491.0 mW in run
094. The top's IR drop of this run is then not a valid figure, and the
clock-cell IR check (``make clock-ir``) was not run on it. A
``--only power,ir`` run begun with the engine's output in place (run 098)
gave the same note and was stopped.

The project's checks on the outputs of runs 095 and 097:

.. code-block:: text

   flat: func   SS  setup  WNS  9.7 ps  staging[0].u_bank.u_sram.u_ram/rd_out[114] -> staging[0].u_bank.fail$_DFFE_PP_/D
   flat: shift  FF  hold   WNS  8.5 ps  s_axis_tuser -> u_ingress.ingress_user$_DFFE_PP_/D
   flat-timing: PASS
   clk      sinks  49760  insertion   492.8 ps (limit 650)  skew  117.4 ps (limit 120)
   axil_clk sinks     83  insertion   496.7 ps (limit 650)  skew   15.2 ps (limit 120)
   flat-clocks: PASS
   brotli_encoder, own cells    79792    12858  16.11%  35.00%
   both levels, top plus 4 engines  290960  22094  7.59%  35.00%
   slvt-share: PASS

The flat skew rose from 96.6 ps to 117.4 ps, between a bank's SRAM clock
pin and a stitcher register, because the banks' clocks now come early; it
passes with 2.6 ps to spare.

``make ci`` passed on a clean clone of commit 59e6703 with an empty home
folder in 38 minutes, beside run 097: the flows, equivalence of both routed
netlists, the scan shift simulation and ``signoff run --early`` at both
levels.

Open
----

- The top has no whole run that passes on the present commit. The next
  step is one ``make signoff`` call on a clean checkout, which builds both
  levels in one folder, so that the engine's run judges the very GDS that
  the top reads.
- The top's IR drop and the clock-cell IR sum on the present commit are
  not measured.
- Flat skew has 2.6 ps of margin, engine hold 3.2 ps.

These open items were closed by runs 099 and 100, one ``make signoff``
call on a clean checkout (record ``runs/099_clean_signoff_pass.rst``).
