.. ===========================================================================
.. hold_margin.rst    Release 1.2 hold margin from scan order
.. ===========================================================================

=====================================
Run record: release 1.2 hold margin
=====================================

Releases 1.0 and 1.1 met hold everywhere, but by little at FF: +1.4 ps in
the partition, on a scan input of the elastic buffer, +3.2 ps at the strip
and +5.0 ps at the ECO strip. Two extractions of one layout have differed
by up to 1.6 ps (run 44), so a chip analysis with its own extraction could
see a violation. Release 1.2 keeps the RTL, the outline, the pins and their
order, the partition outline and channels, the SRAM sites and the chain
count, and raises hold to at least +5 ps at sign-off at every level, flat
and at the ECO strip.

1. Cause
========

The chains are stitched by location after global placement, before the
clock tree exists. On the partition's tree before repair (run 68), 1,815 of
its 3,742 scan inputs held by less than 5 ps at FF and 526 by less than
zero. Every one of the 1,249 hops between two flops of one clock leaf held
by 5 ps or more, and 1,804 of the 2,457 hops between leaves did not. A hop
between leaves loses hold twice: its capture clock may arrive later than
its launch clock, and the 5% derates act on the part of the tree that the
two clocks do not share, which on this tree is most of it where the leaves
hang from different clock gates. The worst scan inputs before repair, at
-35.5 ps, were the first flops of chains, fed from ``scan_in``.

2. Scan order on the tree
=========================

``flow/scan/reorder.tcl`` runs in the clock tree stage of both levels,
after the tree is built and before any repair. It traces every chain from
its ``scan_in`` port and cuts it into runs, the flops of one clock and edge
between lockup latches. Each run keeps its members, its first flop and its
last flop, so the chain count, the lengths, the domain and edge order, the
lockup latches, the scan ports and the stitch's rule about synchronizer
first stages stay as they were. Only the order inside a run changes. It
starts with the first flop's clock leaf, then goes to the leaf whose hop
loses least, by an estimate from the early arrivals at FF with the late
derate on the capture side and the common tree credited, taking the
nearest among leaves within 2 ps of the least. It ends with the last flop's
leaf. Within a leaf the nearest flop comes next. The scan report of
the stitch (``scan_chains.rpt``) stays valid, because the ends of every
chain are unchanged, and ``reports/scan_reorder.rpt`` gives each run's
hops between leaves, estimated losses and length before and after.

Three orders were tried on the partition's tree in run 69, from the same
placement.

.. table:: scan orders on the partition's tree, before and after repair at the tree (run 69)

   ================================ ====== ====== ====== ======= ======= ==========
   order                            hops   below  below  chain   hold    below 5 ps
                                    across 0 ps   5 ps   length  cells,  after
                                    leaves                       aim 0   repair
   ================================ ====== ====== ====== ======= ======= ==========
   stitched, by location (run 68)   2,457  526    1,815  5.6 mm  1,198   268
   falling arrival, flop by flop    n/a    191    1,596  9.6 mm  n/a     1,316
   leaves in steps of arrival       611    53     341    12.3 mm 652     n/a
   leaves by least loss (kept)      611    32     152    15.2 mm 611     105
   ================================ ====== ====== ====== ======= ======= ==========

Ordering flop by flop on arrival alone broke up the leaves and gained
little. The kept order makes the chains 2.7 times as long, 15.2 mm of
2-pin nets in a partition, and the wire length of the routed partition
grew from 107.0 to 120.6 mm.

At the strip (run 70, on the placement of release 1.0), the order took the
scan inputs below 5 ps before repair from 92 to 22, and the estimated hops
between leaves from 2,254 to 731.

3. Repair aims
==============

Each level's aim for the repair on extracted wires is derived from the
loss that release 1.0 and 1.1 measured between that repair and sign-off,
plus the 1.6 ps between two extractions. At the tree the partition then
took 718, 748 and 782 hold cells for aims of 5, 7 and 9 ps, against 1,198
for an aim of zero on the stitched order, so the tree and the global routes
aim high too and leave little for the extracted wires.

.. table:: hold aims by stage, ps

   ============ ==== ============ ========= ===================================================
   level        tree global route extracted basis
   ============ ==== ============ ========= ===================================================
   fec_lane     9    5            8         2 ps aim signed off at +1.4 ps in release 1.0
   fec_rx       10   6            10        6 ps aim signed off at +3.2 ps, one hop lost 4.9 ps
                                            to the final stage's full reroute
   fec_rx_eco   n/a  n/a          8         6 ps aim signed off at +5.0 ps in release 1.1
   ============ ==== ============ ========= ===================================================

The strip's final stage repairs before it routes every net again, so its
aim covers the reroute. The flow's own estimate of the MAC ports' hold lies
about 17 ps under sign-off's (+8.1 ps against +25.3 ps on the layout of
release 1.0, +10.7 ps against +29.1 ps on the new one), so an aim of 10 ps
at the strip also buffers some MAC paths that sign-off would have passed.
Those cells are the 330 of the report's output line. The Run record: MAC
port hold estimate gives the cause (run 100).

4. The release 1.1 ECO on the new strip
=======================================

``make signoff`` builds the new partition and strip and applies the
release 1.1 ECO to the strip by the same scripts, with nothing in eco/
changed. Before the ECO's layout ran, the patch report of the new strip
gave 758 cells added and 218 removed, and the bounds were set from it as
release 1.1 set them: the patch, the 11 clock leaves and 530 cells of
repair. The frozen table was generated again.

The first ECO layout (run 73) passed every sign-off check but two (run
76). The proof against the RTL failed 16 lane-counter bits::

   fail registers: 16 of 5044 registers' next states differ from the RTL:
   u_ring_node.symbol_errors_lane0[24], u_ring_node.symbol_errors_lane0[28], ...

The same failure stood on the ECO's first stage (run 78), so the patch
itself was wrong, while random simulation of 65,536 patterns, the patch
script's own verification, found no difference. The cone of
``symbol_errors_lane0[3]`` in the patched netlist read the
``uncorrectable`` counter, which the synthesized cone does not. The patch
reuses a layout net wherever its simulated signature equals that of a net
it needs, and a layout net that also holds a term set by the carry of the
``uncorrectable`` counter had matched, because no pattern set the term.
``scripts/eco_patch.py`` now reuses a net only where its support, the
registers, ports and macro pins it depends on, equals the new net's. The
patch then added 759 cells and removed 218, the bound on added cells
became 1,300, and equivalence and the proof against the RTL passed (run
78). Release 1.1's ECO, on the strip of release 1.0, had not met this
case. The ECO's clock leaves also no longer take a leaf behind a clock gate
as their neighbour, since such a leaf traces to ``core_clk`` as an ungated
one does. On the new strip this changed no choice, and the edit stage's
database came out the same.

5. At the tree and routed
=========================

The figures below compare the flow of release 1.0, rebuilt at commit
eb501e7 (runs 68 and 70's base), with that of release 1.2 (runs 69 to 72),
at the end of the tree stage on placement estimates and at the end of the
final stage on the router's extraction. Hold cells are counted by the
hold-buffer report's causes on each stage's DEF. Skew is the router's
``report_clock_skew`` figure of each clock, which counts clock-gate pins
and the 30 ps setup uncertainty, so it compares trees and is not the
registers' skew.

.. table:: partition (fec_lane) at the tree and routed

   ============================= ================= =================
   figure                        release 1.0       release 1.2
   ============================= ================= =================
   tree: setup at SS             +68.7 ps          +78.4 ps
   tree: hold at FF              +0.3 ps           +9.1 ps
   tree: hold cells, input       583               583
   tree: hold cells, shift       617               202
   tree: hold cells, share       3.49%             2.56%
   tree: scan inputs below 5 ps  1,190             0
   tree: skew, core, lane, ring  146.6, 160.5,     146.3, 158.9,
                                 37.4 ps           39.3 ps
   routed: setup at SS           +56.3 ps          +83.1 ps
   routed: hold at FF            +2.1 ps           +8.6 ps
   routed: hold cells, input     583               583
   routed: hold cells, shift     1,277             204
   routed: hold cells, share     5.00%             2.56%
   routed: scan inputs below 5   455               0
   sign-off: setup, hold         +64.8, +1.4 ps    +83.4, +7.8 ps
   ============================= ================= =================

.. table:: strip (fec_rx) at the tree and routed

   ============================= ================= =================
   figure                        release 1.0       release 1.2
   ============================= ================= =================
   tree: setup at SS             +154.3 ps         +145.2 ps
   tree: hold at FF              +0.3 ps           +10.0 ps
   tree: hold cells, shift       155               220
   tree: hold cells, MAC delay   1,606             1,606
   tree: hold cells, share       5.31%             5.42%
   tree: scan inputs below 5 ps  62                0
   tree: skew, core, ring        184.8, 195.4 ps   185.9, 183.4 ps
   routed: setup at SS           +125.4 ps         +146.9 ps
   routed: hold at FF            +4.8 ps           +9.9 ps
   routed: hold cells, shift     281               249
   routed: hold cells, output    2                 330
   routed: hold cells, share     5.59%             6.21%
   routed: scan inputs below 5   1                 0
   sign-off: setup, hold         +130.2, +3.2 ps   +155.5, +9.1 ps
   ============================= ================= =================

The partition's tree is the same in both, and the order alone took its
scan inputs below 5 ps at the tree from 1,815 to 152 before repair. Its
shift cells fell by five sixths. At the strip the order did less, because
its chains had fewer hops between leaves that lose much (run 70), and the
higher aim cost cells on the MAC paths (section 3).

6. Sign-off and own checks
==========================

A first sign-off of each configuration (runs 74 to 76) ran in folders of
its own, so the strip's levels check could not find the partition's run
and its power left out the partitions, and the record check failed on the
new figures as it must. ``make signoff SIGNOFF_ARGS=--record`` then signed
off all three in the build folder and renewed runs/signoff.csv (runs 79 to
81, commit c73dde4 for the partition and strip, d553b78 for the ECO).

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fec_rx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   hold_slack_ns 0.007788 (at least 0.005)
   cells_added 1076 (at most 1300)
   cells_removed 218 (at most 218)

The hold goal passed in all three. The ECO moved and resized no 1.0 cell
of the new strip, and its frozen table found no other change. Its final
stage routed the changed nets incrementally in both passes, so the full
reroute, after which hold would have been repaired again, was not used.
The own checks of the same layouts followed in run 82.

.. code-block:: text

   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.56% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 6.21% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   12 passed, 0 failed
   16 passed, 0 failed
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

Run 82 was stopped before the own checks on the ECO database, so that the
release run (section 7) had the machine, and those checks were left to
it. The ECO's hand-off views were then timed alone in OpenSTA for the
first time (``make handoff-timing-eco``, part of run 82), against run 81,
and the comparison passed with the worst setup and hold equal to
sign-off's. Flat timing put the worst hold at +7.8 ps, in the partition, as the
partition's own run did, and setup at +116.7 ps at SS.

.. table:: worst figures before and after, at sign-off (ps)

   ================================ =========== =========== ===========
   figure                           release 1.0 release 1.1 release 1.2
   ================================ =========== =========== ===========
   hold at FF, partition            +1.4        +1.4        +7.8
   hold at FF, strip                +3.2        +3.2        +9.1
   hold at FF, ECO strip            n/a         +5.0        +7.8
   hold at FF, flat                 +1.4        +1.4        +7.8
   MAC port hold at FF, strip       +25.3       +25.3       +29.1
   MAC port hold at FF, ECO strip   n/a         n/a         +28.4
   setup at SS, partition           +64.8       +64.8       +83.4
   setup at SS, strip               +130.2      +130.2      +155.5
   setup at SS, ECO strip           n/a         +131.7      +145.0
   power, partition (mW)            8.10        8.10        8.16
   power, strip (mW)                175.8       175.8       176.0
   ================================ =========== =========== ===========

7. Release and CI
=================

Release 1.2 is commit 9294feb. A fresh clone of it ran
``make signoff SIGNOFF_ARGS=--release`` and passed all three with the
release bars (runs 83 to 86, Run record: releases). Its final DEFs and
databases are byte for byte those of runs 79 to 81.

CI runs its checks three at a time since this release. On a clean clone of
commit 1d02895 it passed in 1,306 s (21.8 minutes), while the release
run's ECO sign-off and own checks ran beside it at eight threads. Release
1.1's CI had taken 1,357 s, its checks one after another, on a quiet
machine. A time on a quiet machine was not measured here, so the 20-minute
aim is not shown to be met, and the overrun under load is listed. Its
cause is the three function checks with mutants, which take most of the
time and now run side by side.

8. Failed on the way and left open
==================================

* The first scan order, by each flop's arrival alone, broke up the clock
  leaves and left 1,596 scan inputs below 5 ps (run 69). It was dropped.
* The ECO's patch reused a layout net that matched by signature and was
  not the same function (section 4). Random simulation, the patch's own
  check, could not see it, and only the sign-off's proof did. The support
  rule now guards the reuse, but a match of equal support and unequal
  function in rare cases is still possible, and only the proof would show
  it.
* ``make`` took the ECO's copied sources for intermediate files and deleted
  them, so that a second ``make`` call failed to stamp them, and the ECO's
  patch had no rule for the strip's final netlist, so ``make eco-gds``
  failed on an empty build folder. Both are mended here. Release 1.1's
  commit 5a0753f keeps both faults, and builds in one ``make signoff`` call
  as its release run did.
* The order's loss estimate takes the constraints' derates of 5% as a
  fixed ratio. A change of derates in the constraints must be carried into
  the script by hand.
* The partition's chains are 2.7 times as long in wire, and the partition's
  routed wire grew by 12.7%. Shift timing met with thousands of ps to spare
  (flat chain hops at +4,944.6 ps of hold and the ``shift`` mode's setup),
  and routing stayed clean.
* The strip's aim buffered 330 MAC-path cells that sign-off did not need,
  because the flow's estimate of MAC port hold lies about 17 ps under
  sign-off's. The cause was traced after the release: the router takes the
  MAC budget's reference pin at its late arrival, and sign-off at its early
  one (Run record: MAC port hold estimate, run 100).
* The skew figures at the tree are the router's report, which counts clock
  gates, not the registers' skew. The registers' skew was measured only
  after routing (run 82).
