.. ===========================================================================
.. ring_crossings.rst    Ring node crossings mended, release 1.3
.. ===========================================================================

======================================
Run record: ring node crossings
======================================

1. Faults
=========

Two crossings of the ring nodes did not do what the datasheets state.

A read of a lane or core register hung its node when that domain's reset
was asserted while its clock was stopped. The read handshake learnt of the
far reset only from ``far_down``, a register on the far clock loaded from
``lane_rst`` or from the core side's ``lane_reset_core``, so with no far
edge the request was launched and no acknowledge came. The node kept the
request, and every later request to it left the east port unanswered.

A lane node's ``CONTROL`` reached ``lane_clk`` as four bits, each through
its own two-stage synchronizer. A write that changes several bits of
``miss_limit`` at once (0x003 to 0x004) could show the aligner for one
lane cycle a limit lower than both values, and drop a lock at a marker
with one flipped bit.

2. Fix and first runs
=====================

The first try made ``lane_rst`` and ``lane_reset_core`` themselves
registers with an asynchronous set. The strip's testbench on that RTL
(run 103, not committed) failed one check of the lane_reset run, because
the top's lane-up bit then fell one core edge earlier than the interface
datasheet's table gives:

.. code-block:: text

   BENCH ERROR at 6313.600 ns: top STATUS reads 00000080 at core edge 6673,
   expected lanes 0 and 1 down, lanes 2 and 3 up, not deskewed

So only the ring node's views assert early now (commit a7b93ea).
``far_down`` is set asynchronously by the handshake's far reset and still
released by the far clock. The lane snapshot's far reset is the lane reset
synchronizer's output ORed with ``lane_rst``, and the core snapshot's
``buffer_reset`` also takes the core side's lane reset synchronizer
output, so the release timing and every reset of the lane and core
domains stay as they were. ``CONTROL`` crosses through a request and
acknowledge handshake that carries a held copy, taken whole at one lane
edge. The unchanged testbench passed all twelve runs on this RTL (run 104).

The crossing check of the placed partition (run 105, commit 9de27fd)
accepted the new handshake as a synchronized request and acknowledge with
a qualified copy, and found ten crossings that no entry listed: the raw
``lane_rst_n`` reaching the far-down flags and hold counts through the
test-mode mux's redundant term, as it reaches ``lane_rst``. Listing them
under the reset scheme failed too, since they are not synchronizer stages.
Listed as other, with that reason, the check passed all 15 items (run 106,
commit 465bba5).

3. Testbench
============

The lane_reset run now ends with lane 2's clock stopped low and its reset
asserted 1 ns later, and the core_reset run with the same on ``core_clk``
and ``core_rst_n``. The reads must be answered RESET in 7 ring cycles and
ring registers as usual, and each domain must come back after its clock
restarts and its reset is released. On the RTL of commit 932e140 both runs
fail and the other ten pass (run 109):

.. code-block:: text

   fail run/test=lane_reset: BENCH FAIL: 7 errors in test lane_reset, after:
     BENCH ERROR at 10513.600 ns: no response to lane 2 LANE_STATUS (write 0, tag 28)
   fail run/test=core_reset: BENCH FAIL: 17 errors in test core_reset, after:
     BENCH ERROR at 5193.600 ns: no response to top STATUS (write 0, tag 57)

On the RTL of commit f7c9f59 all twelve runs pass at all three
configurations, in 25.7 s (strip), 26.1 s (partition) and 26.0 s (ECO
strip) of simulation against 25.1 s before (run 110). No simulation of the
RTL can show the ``CONTROL`` race, so the crossing check stands for it.

4. Layout and sign-off
======================

The RTL change reaches both levels, so the partition and the strip were
laid out again by the unchanged flow, from a build folder that began
empty, and the release 1.1 ECO was applied to the new strip. Two trial
sign-off runs at commit 465bba5, still with the earlier testbench, passed
every check but the record of figures: the partition had 1,896 excepted
endpoints against 1,846 recorded (run 107), and the strip +134.7 ps of
setup against 155.5 ps recorded, whose levels check also failed on the
partition's failed trial (run 108). Both are the new layouts' figures, so
the sign-off runs below renewed the record (``--record``).

The ECO strip's first run (run 113) was stopped when its frozen check
found the 193 cells that the old frozen table named missing: that table
lists the cells of the release 1.0 strip that the patch removes, and the
strip is new. ``make eco-frozen`` wrote it again from the new patch
report, whose patch adds 758 cells and removes 231, and the cell bounds
became 1,299 added and 231 removed (commit 3573e82). The next run (run
114) passed every check but levels, which found no passed run of the
partition, because the partition's run was still going when it started.
For the same reason it counted no power for the four partitions, 143.1 mW
against 175.9 mW for the strip. Run 115 repeated it with the partition's
run complete.

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fec_rx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the three runs are given below beside release 1.2's (runs
79 to 81). Hold is at FF and setup at SS, in both modes.

.. table:: sign-off figures, release 1.2 and release 1.3

   =============================== ================== ==================
   figure                          release 1.2        release 1.3
   =============================== ================== ==================
   setup, partition                +83.4 ps           +85.6 ps (111)
   hold, partition                 +7.8 ps            +5.4 ps (111)
   setup, strip                    +155.5 ps          +134.7 ps (112)
   hold, strip                     +9.1 ps            +8.8 ps (112)
   setup, ECO strip                +145.0 ps          +117.3 ps (115)
   hold, ECO strip                 +7.8 ps            +6.9 ps (115)
   MAC port hold, strip            +29.1 ps           +29.7 ps (112)
   MAC port hold, ECO strip        +28.4 ps           +28.7 ps (115)
   cell area, partition            2,525.8 um2        2,521.5 um2 (111)
   cell area, strip                3,393.8 um2        3,424.2 um2 (112)
   cell area, ECO strip            3,517.1 um2        3,546.5 um2 (115)
   mutants caught, partition       28/30, 18/20       28/30, 18/20 (111)
   mutants caught, strip           30/30, 19/20       30/30, 19/20 (112)
   =============================== ================== ==================

The partition's worst hold is on the ``scan_in`` port budget at FF
(``scan_in[5]`` to an elastic buffer entry's scan input), 0.4 ps above the
5 ps goal. The strip's setup is set by an SRAM write data path of slice 7.
The mutants that survive are those listed before: bit 8 of the partial
syndrome's root-0 word sum, the lane node's core snapshot ``launched``
held at 1 and ``core_data_marker`` held at 1 (two forms) in the partition,
and bit 1 of ``u_slice4.write_address`` inverted in the strip. No mutant
of the new logic was drawn.

5. Own checks and hand-off views
================================

Run 116 made the project's own checks on the same layouts, with the
targets of ``make signoff`` run separately, because the ECO strip's
sign-off was run again. ``make four-state shift-lane-final`` ran after run
111, ``make signoff-scripts shift-rx`` after run 112, and, after run 115,
``make handoff handoff-timing handoff-timing-compare eco-scripts
shift-eco handoff-timing-eco handoff-timing-compare-eco``. Every check
passed. The main lines are below.

.. code-block:: text

   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.50% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 7.03% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

The ECO strip's own checks (``make eco-scripts``) gave, in the same
order:

.. code-block:: text

   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.50% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 6.79% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   16 passed, 0 failed

Flat timing holds by +8.1 ps at FF and meets setup by +116.0 ps at SS.
The release loop across the hierarchy has +152.3 ps at SS (195.7 ps in
release 1.2). The lane clock's insertion is 205.9 ps with 17.8 ps of
skew and the core clock's 280.6 ps with 29.4 ps. The hand-off views of the
partition time within 1.5 ps of sign-off (setup at SS on ``core_read``,
from the single reference pin a hand-off budget uses at all three corners)
and those of the strip within 0.6 ps. At the ECO strip the core clock's
insertion is 294.7 ps with 43.4 ps of skew, since the ECO's leaf buffers
serve the 128 counter flops, and its 16 chains shift with 314 and 315
flops. Its views time alone within 0.5 ps of sign-off.

Run 117 counted the cells of the three final DEFs and measured the outline
again with the scripts of run 99. The outline, the band beside the SRAMs
(11,125.9 um2) and both pin pitches are those of release 1.2.

6. Rebuild from a fresh clone
=============================

A fresh clone of commit 31d8ea2 built the three configurations to GDS at
the Makefile's eight threads (run 118). The final DEFs and databases are
byte for byte those of the runs above:

.. code-block:: text

   fec_lane/final.def    5c446a52
   fec_rx/final.def      c7dab522
   fec_rx_eco/final.def  0483f011

No fresh clone ran ``make signoff SIGNOFF_ARGS=--release`` on release
1.3 in this session, so the release bars were not applied.

7. CI
=====

``.ci/run`` on a fresh clone of commit c4999c1, with an empty home and the
locked limits beside it, ended with status 0 in 1,952 s, 32.5 minutes
(run 119). The ECO strip's own checks of run 116 ran beside it, with a
load of about 20 on 15 cores, so the time is over
the 20-minute aim but is not the time of CI alone, which was 9.2 minutes
on release 1.2.1 (run 101). The new stopped-clock reads lengthen the
lane_reset run from 6 to 14 us of simulated time.
