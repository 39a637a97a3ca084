Engine, scan chains over the limit
==================================

The scan flops are swapped in after the floorplan and stitched into 16
chains after global placement.
At 19,361 flops (19,389 after later RTL changes) each chain holds 1,211
flops, over the limit of 800, and the floorplan check fails every chain::

   check: FAIL chain 0 has 1211 flops
   ...
   check: 0 chains of at most 800 over 19389 scan flops

Cause
-----

The table loader holds a delay line of 32 stages of 240 bits
(``distance_delay`` in ``table_loader``), which alone is 7,680 flops.
The other large groups are ``switch_group_load`` (1,867) and ``map_buffer``
(1,536).
Without the delay line the engine has about 11,700 flops, which 16 chains
of at most 731 would hold.

Fix
---

The count is set by the RTL, so the layout could only report it.
Either the delay line had to go, or the engine needed 25 chains
(25 x 800 = 20,000) and 25 scan ports.
The flow stitches chains over the limit all the same, so that placement goes
on, and the floorplan check fails them.

The next version of the RTL dropped the delay line.
It has 10,166 registers, stitched into 16 chains of at most 636 flops, and
the check passes (run 006).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 006
   * - Registers
     - 19,389
     - 10,166
   * - Longest chain
     - 1,211
     - 636
   * - Setup WNS at SS (ps)
     - +33.2
     - +33.6
