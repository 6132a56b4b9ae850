.. ===========================================================================
.. top_layout.rst    Receiver strip clock trees, routing and ECO
.. ===========================================================================

==================================================
Run record: receiver strip to GDS (runs 9 to 11)
==================================================

1. Clock trees
==============

The top is placed and timed on the views of the routed partition. The tree
builder takes each partition's core and ring latency from its timing model
as insertion delay, so the partition pins are clocked that much ahead of the
top's own registers. The SRAM clock pins are taken off the core clock before
the tree and hung on the leaf of the nearest slice register after it, each
write clock through an inverter of its own. Synthesis had shared one
inverter between all 13 write clocks.

The arrivals below are from the router's report after the tree (run 11, SS,
early and late).

.. table:: clock arrivals at the top

   ============================= ===================
   sink                          arrival at SS (ps)
   ============================= ===================
   top core registers, mean      252.7
   partition ``core_clk`` pins   107 to 131
   SRAM ``rclk`` pins            245 to 296
   top ring registers, mean      279.5
   partition ``ring_clk`` pins   119 to 182
   partition ``lane_clk`` pins   37 to 43
   ============================= ===================

2. MAC output hold (run 9)
==========================

With ``HB1xp67`` as the MAC port delay cell, 985 of the 1,606 MAC outputs
still missed their 40 ps of hold at FF, by up to 15 ps, and took chains of
delay cells. These chains crowded the rows under the output registers. The
port cell is now ``HB4xp67``, which carries the whole hold margin, and the
top's hold cells fell from 1,706 (3.8% of cell area) to 255 (0.5%).

3. Routing
==========

Three faults were met on the way to a clean route.

The ECO on extracted wires first routed only the nets that it had changed.
Even for 23 new hold cells, the router then found dozens of MAC pins walled
in on M5 and ended with thousands of markers, where the stage before had
routed clean.

.. code-block:: text

   [WARNING DRT-9911] 131 pins are walled in by obstructions, supply wires or fixed wires: mac_chk_data[0] ...
   Violations left: 2129 Metal Spacing on M1, 415 Corner Spacing on M1, ...

The top's ECO now routes every signal net again from a fresh global route,
as the route stage does, which takes under a minute. Hold moves by up to
3 ps against the extraction that was repaired, so that repair aims 3 ps
past zero.

The route then left one to five M1 corner-spacing markers, each beside the
top corner of an SRAM and each reported as more nets than tracks. One and
two free sites of padding beside every cell moved the markers but did not
clear them. Signal wires now start on M2, and M1 carries only the rails
and the cell pins. The same layout then routed with no marker, and detailed
routing took 14 s instead of 60.

.. table:: routing of the top

   ========================== ======== ================ ===============
   route                      markers  setup at SS      hold at FF
   ========================== ======== ================ ===============
   ECO on changed nets (9)    2,654    n/a              n/a
   signals from M1 (10)       1 to 5   +97 to +126 ps   -0.4 to +1.8 ps
   signals from M2 (11)       0        +107.2 ps        +2.9 ps
   ========================== ======== ================ ===============

Global routing left no overflow at either level. Between 21 and 213 gcell
edges exceeded the adjusted capacity, all with free tracks.
