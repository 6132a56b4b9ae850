.. ===========================================================================
.. lane_layout.rst    Lane partition clock trees, routing and first sign-off
.. ===========================================================================

================================================
Run record: lane partition to GDS (runs 8 and 9)
================================================

1. Hold repair after the clock tree (run 8)
===========================================

The first clock tree of the partition was repaired at SS and FF together,
with a hold margin of 10 ps and buffers only. Hold repair stopped at its
buffer limit.

.. code-block:: text

   [INFO RSZ-0046] Found 2215 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2850 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2850 buffers

Two causes were found in the paths. The SerDes capture registers see the
lane tree's latency (165 to 172 ps at SS, 100 ps at FF) against a minimum
input delay of 50 ps at the pin, so each of the 200 inputs missed hold by
121 ps at SS. Larger tree buffers and looser slew aims left the latency
within 10 ps of that, so the tree was kept. The other 2,000 endpoints were
scan inputs fed straight from a neighbour's QN, which met hold by 0 to 5 ps
and were padded only to reach the margin.

Hold repair now may use the kit's delay cells (HB1 to HB4), which give
about twice the delay of a buffer for the area, and pads only the endpoints
that miss. The tree and the global routes get no margin, and the repair on
extracted wires after routing aims 2 ps past zero.

.. table:: hold repair of the partition

   =========================== ============ ============ =================
   repair                      hold buffers share of     hold at FF
                                            cell area
   =========================== ============ ============ =================
   buffers, 10 ps margin       2,850        8.0%         +2.6 ps
   delay cells, 2 ps margin    2,512        6.2%         +6.5 ps
   delay cells, misses only    885          2.7%         +0.1 ps
   final, after routing        1,615        4.3%         +2.0 ps
   =========================== ============ ============ =================

The budget is 8% of the partition's cell area.

2. First sign-off (run 9)
=========================

The routed partition passed placement, grid, routing, lvs, drc, ir, power,
electrical, clocks and the logic checks. Hold at FF failed by less than a
picosecond on scan inputs, where the router's own extraction had read
+0.1 ps.

.. code-block:: text

   fail hold/func/FF: -0.000584 ns (at least 0), u_eb_write.g_entry[6].storage[41]$_DFF_P_/QN
        to u_eb_write.g_entry[7].storage[41]$_DFF_P_/SI; 18 of 7488 endpoints miss, by 0.004113 ns in all

The repair on extracted wires now aims 2 ps past zero, which added 486 delay
cells. The crossings check also failed, because no crossing scheme is listed
yet, and the record check had no row to compare with. Neither depends on the
layout.
