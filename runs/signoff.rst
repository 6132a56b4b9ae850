.. ===========================================================================
.. signoff.rst    Whole sign-off of both levels from a clean build
.. ===========================================================================

=====================================================
Run record: sign-off of both levels (runs 14, 15, 17)
=====================================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt both levels from synthesis
to GDS in an empty build folder, at the Makefile's four threads, and then
ran the whole sign-off of the partition (run 14) and of the top (run 15).
The layouts came out equal to those of the trial runs at six threads. The
top failed its clock slew there (see the top's layout record), and after
two changes to its flow it was built and signed off again alone (run 17).
The figures of runs 14 and 17 are recorded in ``signoff.csv``.

1. Lane partition (run 14)
==========================

The partition ended SIGNOFF OPEN, with 25 checks passed and the crossings
check open. Slack by mode and corner is given below.

.. table:: slack of the partition (ps)

   ====== ====== ======= ======
   mode   corner setup   hold
   ====== ====== ======= ======
   func   SS     +79.0   +11.2
   func   TT     +132.8  +5.6
   func   FF     +147.8  +0.9
   shift  SS     +301.0  +11.2
   shift  TT     +369.1  +5.6
   shift  FF     +405.6  +0.9
   ====== ====== ======= ======

The other main figures are listed below.

.. table:: figures of the partition

   ========================== ============================
   figure                     value
   ========================== ============================
   cell area, utilization     2,578 um2, 64.9%
   hold cells                 1,615, 4.3% of cell area
   router markers             0
   static drop                0.21% (1.5 mV)
   power                      8.14 mW
   ``lane_clk`` latency, SS   156 ps (planned 150)
   ``core_clk`` latency, SS   133 ps
   clock skew, clock slew     11.3 ps, 24.5 ps
   ========================== ============================

The whole run took 17 minutes for the partition.

2. Receiver strip (run 17)
==========================

The top passed 26 checks. Crossings and placement are open on the pending
list, and levels failed. Slack by mode and corner is given below.

.. table:: slack of the top (ps)

   ====== ====== ======= ======
   mode   corner setup   hold
   ====== ====== ======= ======
   func   SS     +78.0   +9.5
   func   TT     +152.5  +5.9
   func   FF     +194.3  +2.1
   shift  SS     +211.1  +9.5
   shift  TT     +410.5  +5.9
   shift  FF     +520.8  +2.1
   ====== ====== ======= ======

The other main figures are listed below.

.. table:: figures of the top

   ========================== ============================
   figure                     value
   ========================== ============================
   cell area, utilization     4,102 um2, 72.7% with macros
   router markers             0
   static drop                1.69% (11.8 mV)
   power                      177.9 mW, of which macros 160.8
   ``core_clk`` latency, SS   252 ps
   clock skew, clock slew     34.5 ps, 50.7 ps
   cells at all levels        65,521
   ========================== ============================

The run took 12 minutes and at most 5.8 GB.

3. Open and failed items
========================

The crossings check is open at both levels, because no ``[[crossing]]``
entry lists the schemes yet (3,752 crossings in the partition, 1,258 at the
top). At the top, the placement check could not run its legality item:
OpenROAD's ``check_placement`` stops with a range error on this die, whose
rows stop under the lane row by design. The router's own placement check of
the final database is clean and stands in for it.

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 300) >= this->size() (which is 137)

The levels check failed because ``rtl/fec_aligner.sv`` was edited after the
partition's run, so that run no longer judges the RTL at hand. The
partition must be built and signed off again on the new RTL, and the top
after it, with ``make signoff``.

4. Rebuild after the last RTL change (runs 18 to 21)
====================================================

The aligner's lock flag became a flop of its own, and the scan stitch kept
synchronizer first stages off the end of every run of a chain, after the
crossing check found both faults. ``make signoff SIGNOFF_ARGS=--record``
then rebuilt both levels from synthesis at commit 497afad and ran the
sign-off and the project's own checks (runs 18 and 19). It took 35 minutes
at eight threads.

The partition failed one crossing item: its entry still named the state
register as the source of the lane-up synchronizer, which is now the lock
flop. The strip passed every check but the placement item of the tool
fault and the levels check, which follows the partition's verdict. With
the entry corrected at commit 0553798, the partition was signed off again
(run 20) and then the strip (run 21).

.. code-block:: text

   SIGNOFF PASS fec_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fec_rx (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks in run 19 all passed. Flat timing over the strip
and its four partitions gave +46.9 ps of setup at SS and +1.4 ps of hold at
FF in ``func``, and +122.9 ps on the release loop from the partitions'
status through ``core_read``. The lane clocks reach their registers in at
most 208 ps with 20 ps of skew, and ``core_clk`` in at most 277 ps with
28 ps across the strip and all four partitions. Hold buffers take 5.0% of
the partition's cell area (input 2.0%, shift 3.0%) and 4.4% of the strip's
(MAC output delay cells 3.9%, over their planned 3%, and shift 0.5%). SLVT
is 0.8% of the partition's cells and 14.0% of the strip's. No control
output was unknown in the four-state simulation, and all 16 chains of the
strip and 12 of the partition shifted with their lengths.

