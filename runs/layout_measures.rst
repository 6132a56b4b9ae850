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

4. Not measured
===============

The elastic buffer's need against its depth and the lane skew that it
holds were not measured. No existing testbench run reports a buffer's
greatest fill or the greatest skew held, and the testbench is locked.
