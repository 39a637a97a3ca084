Engine sign-off timing and slew
===============================

Run 034 takes the engine of run 031 through the flow again, from the
floorplan to ``5_route.def``, and judges it with the sign-off's slack and
electrical checks (``signoff run signoff/brotli_engine.toml --only
slack,electrical``).
It clears three misses that the routed engine of run 031 had at sign-off.

Scan enable slew
----------------

The timing-driven placement and the repair after it had buffered scan_en
with 642 small inverters in up to sixteen levels.
The far scan flops saw a slew of up to 520 ps at SS, against the Liberty
limit of 320 ps, on 274 pins at SS and 26 at TT::

    u_coder.g_lane[4].u_lane.type_stage4[0]$_DFF_P_/SE  0.320000  0.520183  -0.200183 (VIOLATED)

The placement stage now removes that tree after the chains are stitched and
builds one by location with ``buffer_scan_enable`` in ``flow/common/scan.tcl``.
Each BUFx8 at the leaves drives at most 24 scan flops and each one above at
most 6 buffers, and a buffer beside the port drives the top level.
The tree has 683 buffers in six levels, counting the one at the port.
The repair that follows runs with the case analysis on scan_en lifted, so
that it sees the tree's nets.
A first tree with a fanout of 24 at every level still left 410 ps at the
inputs of its upper buffers, whose wires span half the engine.
No pin now exceeds its limit at any corner.

Hold at the fast corner
-----------------------

The clock and route stages loaded only the slow Liberty, so hold was
repaired at SS with a 20 ps margin, and three endpoints missed by 2.1 ps at
FF.
Both stages now time a slow and a fast corner in one session, and repair hold
at both with a 10 ps margin.
Worst hold slack at FF is now 8.2 ps in the functional and BIST modes.

Shift-mode input hold
---------------------

The shift constraints put a minimum input delay of 0 on every input, and
the input registers missed hold by 6.6 ps at TT and 11.4 ps at FF.
Every engine input comes from a register or a scan port buffer of the top
in shift as in the functional mode, so the shift constraints now take the
functional mode's 20 ps.
The flow repairs hold in the functional mode only, which now covers shift.
The sign-off configuration's shift entry has to allow a minimum of 20 ps
for the sdc check.

Results
-------

Worst slack at sign-off, in ps, before (run 031) and after (run 034).
Func and mbist read the same.

==========================  ===========  ===========
Figure                      Run 031      Run 034
==========================  ===========  ===========
Setup, func, SS             46.5         43.1
Hold, func, TT              9.7          12.3
Hold, func, FF              -2.1         8.2
Hold, shift, TT             -6.6         12.3
Hold, shift, FF             -11.4        8.2
Slew misses, SS             274          0
Slew misses, TT             26           0
==========================  ===========  ===========

Both checks now pass every item and fail only on their pending rows, which
expect the old misses.
The flow through routing took 42 s with 6 threads (placement 13 s, clock
tree 12 s, routing 15 s), and the two checks 325 s with 4 cores.
The routed netlist is still equivalent to the RTL.
The top's placement, which uses the same scan procedures, still completes.
