.. ===========================================================================
.. placement.rst    First placement of both levels
.. ===========================================================================

=======================================
Run record: first placement (runs 3, 4)
=======================================

The partition was placed alone, with its flops swapped to scan twins after
the floorplan and twelve chains stitched by location after global
placement. The top was then placed on the abstract and timing view of the
placed partition. Figures are from the router's reports at commit 90d4db2,
at SS with placement-estimated wires.

.. table:: placement results

   ======== ======== ======== ======== ============ =========== ==========
   level    WNS (ps) TNS (ps) hold     utilization  instances   die (um)
   ======== ======== ======== ======== ============ =========== ==========
   fec_lane +29.9    0        +3.0 ps  61.0% placed 14,154      97.6 x 44.0
   fec_rx   +41.2    0        +16.0 ps 71.4% core   28,171      413.2 x 82.6
   ======== ======== ======== ======== ============ =========== ==========

Two failures of the stage checks decided changes before these figures.

The partition's placement stage stopped on its constraint check, which
listed ``lane_rst_n`` and ``node_id`` as ports missing an input delay. Those
ports are bounded by ``set_max_delay`` alone, as static and asynchronous
inputs must be for sign-off, and no endpoint was unconstrained. The check
now fails on unconstrained endpoints and on every other warning, but not on
that list.

The top's placement stage then stopped on 36 unconstrained endpoints: the
``node_id`` and ``lane_rst_n`` pins of the four partitions, reached only from
``port_id`` and the lane resets, which had no clocked arrival. Each of those
ports now has a nominal zero input delay on the clock that samples it. The
``set_max_delay`` bounds still set the required times, and the early
sign-off of the top passes its ``constrained`` and ``exceptions`` checks.

The floorplan check passed all seven items at both levels. Its damaged copy
of the placed partition failed five of seven, as it must.

The early sign-off (run 6) then passed its lock, placement (taps),
constrained, exceptions and sdc checks on both placed levels, from a clean
checkout of commit 2e2a755, which reproduced the figures above exactly.
