.. ===========================================================================
.. top_layout.rst    Receiver strip clock trees, routing and ECO
.. ===========================================================================

=================================================
Run record: receiver strip to GDS (runs 10 to 17)
=================================================

1. Clock trees
==============

The top is placed and timed on the views of the routed partition. The tree
builder takes each partition's core and ring latency from its timing model
as insertion delay, so the partition pins are clocked that much ahead of the
top's own registers. The SRAM clock pins are taken off the core clock before
the tree and hung on the leaf of the nearest slice register after it, each
write clock through an inverter of its own. Synthesis had shared one
inverter between all 13 write clocks.

The arrivals below are from the router's report after the tree (run 12, SS,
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

2. MAC output hold (run 10)
===========================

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
   ECO on changed nets (10)   2,654    n/a              n/a
   signals from M1 (11)       1 to 5   +97 to +126 ps   -0.4 to +1.8 ps
   signals from M2 (12)       0        +107.2 ps        +2.9 ps
   ========================== ======== ================ ===============

Global routing left no overflow at either level. Between 21 and 213 gcell
edges exceeded the adjusted capacity, all with free tracks.

4. Static drop and clock slew (runs 12 to 17)
=============================================

The first whole sign-off of the routed top (run 12) failed the static drop
on both supplies, worst at the SRAM of slice 12 at the east end of the band.
The SRAMs draw their 4 mW each at one point. With the M7 straps every
10.8 um from an offset of 2.0 um, that macro had no pair above it and none
east of it, so its current ran along the M6 straps to the last pair.

.. code-block:: text

   fail drop/VDD: 2.2824 % (at most 2), 16 mV at u_slice12.u_sram.u_regfile (407.428, 63.888)
   fail drop/VSS: 2.8779 % (at most 2), 20.1 mV at u_slice12.u_sram.u_regfile (407.428, 63.888)

Every other SRAM stayed under 11.8 mV (1.7%). M7 straps every 5.4 um (run
13) cured the drop, but took enough M7 tracks to cost 68 ps of setup, and
in the whole run from the clean build (run 15) the clock nets, detoured off
M7, broke the slew limit.

.. code-block:: text

   fail slew/func/TT: 77.642 ps (at most 60), u_slice7.spec_data[56]$_DFF_P_/CLK; 119 of 4932 pins over

The straps are now every 10.8 um again, from an offset of 5.4 um, which
puts a pair over both end SRAMs (runs 16 and 17). The last row of the table
below is run 17, which also has the repair of section 5.

.. table:: static drop and slack of the top

   ================ ============ =========== ============ ============ ==========
   M7 straps        drop (VSS)   drop (mV)   setup at SS  hold at FF   clock slew
   ================ ============ =========== ============ ============ ==========
   10.8 from 2.0    2.88%        20.1        +113.3 ps    +1.3 ps      passed
   5.4 from 2.0     1.21%        8.5         +45.4 ps     +0.3 ps      77.6 ps
   10.8 from 5.4    1.69%        11.8        +78.0 ps     +2.1 ps      50.7 ps
   ================ ============ =========== ============ ============ ==========

5. Scan enable slew (runs 16 and 17)
====================================

With the straps moved, three scan flops at the west end of slice 0 broke
the slew limit of their SE pins. The scan enable tree had been sized by
the placement's wire estimate, and no later stage repaired slew.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_slice0.data_q[36]$_DFF_P_/SE 0.3447 ns (at most 0.32)

The top now runs ``repair_design`` on the global routes ahead of timing
repair, and again in the ECO on extracted wires. On the global routes it
found 8 slew violations, and also buffered 3,309 long nets with 4,701
buffers, which added 4.4% to the top's cell area (4,013 to 4,191 um2). The
route stayed clean.
