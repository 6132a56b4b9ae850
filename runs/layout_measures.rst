.. ===========================================================================
.. layout_measures.rst    Outline and cell counts of release 1.2
.. ===========================================================================

=======================================
Run record: release 1.2 layout measures
=======================================

1. Run
======

Run 99 measured the final layouts of release 1.2 for the rows of the
specification's sizes and margins that had not been measured. It read the
DEFs of the release 1.2.1 run, runs 95 (``fec_lane``, md5 6f12bdc2), 96
(``fec_rx``, md5 84a3676b) and 97 (ECO strip, md5 9a214d77), which are
byte for byte those of runs 79 to 81. Two scripts read the DEFs with the
kit's LEF, at commit 9090a4d:

.. code-block:: text

   python3 scripts/outline_measures.py --strip build/fec_rx/final.def \
     --lane build/fec_lane/final.def --sram-lef PLATFORM/lef/fakeregfile_64x64.lef
   python3 scripts/cell_census.py build/LEVEL/final.def --lef ... --blocks fakeregfile_64x64 fec_lane

2. Outline
==========

The band is taken as the full width of the die above the partition row,
and a pin pitch as the span between the outermost pin centres of an edge
divided by the number of gaps. The figures are given below, with lines of
the script's output.

.. code-block:: text

   band, die width x height above the row             413.208 x 34.290 um
   band area left beside the SRAMs                             11125.9 um2
   height above the SRAM row                                     4.652 um
   north pins                                                     1608
   north pitch, span / (pins - 1)                               0.2563 um
   north least and most centre spacing                     0.192 4.080 um
   south, under u_lane0 pitch, span / (pins - 1)                0.4320 um
   south of fec_lane pitch, span / (pins - 1)                   0.4320 um

.. table:: outline rows of the specification, release 1.2

   ============================= =============== ==================================
   row                           first cut       measured
   ============================= =============== ==================================
   band area beside the SRAMs    10,817 um2      11,126 um2, band 34.29 um high
   north pin pitch               0.26 um         0.256 um, 1,608 pins over
                                                 411.888 um
   south pin pitch               0.44 um         0.432 um, 226 pins over 97.2 um
                                                 under each partition
   ============================= =============== ==================================

The band so taken is 34.29 um high, against the band height of 33.21 um
that the floorplan script sets and reports (``band_um`` in the strip's
floorplan log). The 1.08 um between them are the lane gap of 0.54 um
between the partition row and the band's first row, and the core margin of
0.54 um above the band's last row, both of which the measure from the row's top to the die's top
takes in. The SRAMs and the logic rows of the band use the 33.21 um.

A copy of the partition's DEF with its PINS section removed stops
the script with ``FAIL outline_measures: no PINS section`` and status 1.

3. Cell counts
==============

The placed cells of each final layout, taps and fillers left out, are
given below.

.. table:: placed cells of the final layouts, release 1.2

   ============== ======== ========== ===========
   level          cells    area (um2) layout run
   ============== ======== ========== ===========
   ``fec_lane``   14,554   2,525.8    79
   ``fec_rx``     22,220   3,393.8    80
   ECO strip      23,078   3,517.1    81
   ============== ======== ========== ===========

The partition's and the strip's counts equal the placed cells that the
sign-off reports of runs 79 and 80 give.

4. Extraction totals
====================

Run 102, at commit 4bd67ef, set the flow's extraction of each final
layout beside sign-off's FF extraction of the same layout, from the
release 1.2.1 run (runs 95 to 97):

.. code-block:: text

   python3 scripts/spef_totals.py --name LEVEL build/LEVEL/final.spef \
     build/signoff/LEVEL/parasitics/FF.spef

Both files of each level hold the same nets. The script's lines are given
below.

.. code-block:: text

   fec_lane: nets flow 14868, sign-off 14868, both 14868
   fec_lane: capacitance flow 23.559 pF, sign-off 21.409 pF, flow +10.0%
   fec_lane: resistance flow 5910.6 kohm, sign-off 6020.0 kohm, flow -1.8%
   fec_rx: nets flow 25292, sign-off 25292, both 25292
   fec_rx: capacitance flow 58.632 pF, sign-off 55.542 pF, flow +5.6%
   fec_rx: resistance flow 10341.7 kohm, sign-off 10487.1 kohm, flow -1.4%
   eco: nets flow 26153, sign-off 26153, both 26153
   eco: capacitance flow 62.098 pF, sign-off 58.718 pF, flow +5.8%
   eco: resistance flow 10900.5 kohm, sign-off 11057.4 kohm, flow -1.4%

The flow's extraction carries 10.0% more capacitance than sign-off's in
the partition and 5.6% and 5.8% more at the strip and the ECO strip, with
1.4 to 1.8% less resistance. Release 1.0 gave 9.8% and 5.7% more
capacitance and 1.4 to 1.9% less resistance (Run record: hand-off views
timed on their own, run 44). Slacks were not timed on the flow's
extraction in this run. A copy of the partition's flow SPEF without its
``*C_UNIT`` line stops the script with ``FAIL spef_totals bad: ... net
before *C_UNIT and *R_UNIT`` and status 1, and a copy with one resistor
line cut short with ``resistor line not read``.

5. Not measured
===============

The elastic buffer's need against its depth and the lane skew that it
holds were not measured. No existing testbench run reports a buffer's
greatest fill or the greatest skew held, and the testbench is locked.
