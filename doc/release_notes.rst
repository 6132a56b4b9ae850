.. ===========================================================================
.. release_notes.rst    Releases of the receiver strip
.. ===========================================================================

===========================
Migmatite-FEC release notes
===========================

1. Releases
===========

Every release is a commit of this repository. A release is rebuilt and
signed off from a fresh clone of its commit with an empty ``build/`` by

.. code-block:: text

   git checkout COMMIT
   make signoff SIGNOFF_ARGS=--release

which builds every level from synthesis to GDS, signs off each
configuration with the release bars, and runs the project's own checks,
the shift of every chain and the hand-off views. The Run record: releases
gives the output of each release run. The releases are listed below.

.. table:: releases

   ======= ======= ========================================= ========= ============ ==============================
   release commit  change                                    sign-off  release run  final layouts
                                                             runs
   ======= ======= ========================================= ========= ============ ==============================
   1.0     3d4017c first sign-off of the partition and the   34, 36    38 to 40,    those of runs 34 and 36,
                   strip                                               63 min       byte for byte
   1.0.1   43194a9 hand-off corrections, no RTL or layout    50, 51    50 to 52,    those of release 1.0,
                   change                                              72.8 min     byte for byte
   1.1     5a0753f four lane counters, as a functional ECO   62        64 to 67,    partition and strip of 1.0,
                   on the release 1.0 strip                            130.3 min    ECO strip of run 61, byte for
                                                                                    byte
   1.2     9294feb all levels laid out again with the scan   79 to 81  83 to 86,    those of runs 79 to 81, byte
                   hops ordered on the clock tree and a                183.8 min    for byte
                   hold margin of 5 ps, the 1.1 ECO applied
                   to the new strip
   1.2.1   5072162 records brought up to date, no RTL,       79 to 81  95 to 98,    those of runs 79 to 81, byte
                   constraint or layout change                         82.1 min     for byte
   1.3     c4999c1 ring node crossings mended, all levels    111, 112, not made     new, rebuilt byte for byte
                   laid out again, the 1.1 ECO applied to    115                    from a fresh clone (run 118)
                   the new strip
   1.4     eee74fa lane CONTROL copies run through a ring    127 to    132 to 135,  those of runs 127 to 129,
                   reset, all levels laid out again, the     129       77.4 min     byte for byte
                   1.1 ECO applied to the new strip
   ======= ======= ========================================= ========= ============ ==============================

Every release run ended with status 0 and SIGNOFF PASS at each
configuration. Release 1.3 has no release run: its sign-off runs were
made on a build folder that began empty, and a fresh clone rebuilt its
layouts byte for byte, but no fresh clone ran the release command on it.
Run times are at the Makefile's pinned eight threads. The
release 1.2 run shared the machine with other runs for part of its time,
and the release 1.2.1 run had it alone but for light scripts.
Commit 5a0753f builds only in one ``make signoff`` from an empty
``build/``, because its ECO sources are removed as intermediate files and
it has no rule for the strip's final netlist. Release 1.2 mended both.

2. Release 1.4
==============

Release 1.4 is commit eee74fa. It mends the lane node's ``CONTROL``
handshake of release 1.3, which stopped while the ring was in reset.

* A ring reset held low for a while could leave a lane using the
  ``CONTROL`` that software had written before it, for as long as the
  reset lasted, so a lane put on hold by ``hunt_hold`` stayed down until
  the release. The node now keeps the copies running through a ring reset,
  and they carry the reset value 0x3, which reaches every lane within the
  timing of the interface datasheet, section 6.4.
* The held copy changes only when the handshake is idle, also in a ring
  reset, so no copy that a lane takes can be changing, with its clock
  running or stopped. The open case of release 1.3 (a mixed copy after a
  lane clock stopped in the middle of a copy) no longer exists.

The ring_reset run of the testbench ends with six trials of the case at
six phases of the handshake, three of which fail on the RTL of release 1.3
(run 125). Reset timing, ports, pins and registers are unchanged. The three
configurations were laid out again from the new RTL by the unchanged flow,
and the release 1.1 ECO was applied to the new strip with its frozen table
taken again from its patch report. No ECO or metal change on a routed
database was made for this release. Sign-off passed at all three (runs
127 to 129) with the project's own checks and the hand-off views (run
130). A fresh clone of commit eee74fa ran the release command in 77.4
minutes with status 0 and rebuilt the three final layouts byte for byte
(runs 132 to 135), and again in 79.5 minutes on a replaced build machine
(runs 138 to 141). The Run record: lane CONTROL through a ring reset gives
the runs.

3. Release 1.3
==============

Release 1.3 is commit c4999c1. The commits after it change documents and
records only, which neither ``make signoff`` nor ``make ci`` reads. It
mends two crossings of the ring nodes, which release 1.2.1 carried
unknown.

* A read of a lane or core register while that domain's reset is asserted
  and its clock is stopped got no answer, and the node then forwarded every
  later request to it unanswered. Each read handshake's flag for a far side
  in reset now asserts from the reset synchronizer's output with no far
  clock edge, so the read is answered RESET in 7 ring cycles.
* A lane node's ``CONTROL`` crossed to the lane clock as separately
  synchronized bits, so a write that changes several bits of ``miss_limit``
  could show the aligner for one lane cycle a limit lower than both values.
  ``CONTROL`` now crosses through a request and acknowledge handshake that
  carries a held copy, taken whole at one lane edge.

The testbench's lane_reset and core_reset runs end with such reads, which
the RTL of release 1.2.1 fails (run 109). Reset timing, ports, pins and
registers are unchanged. The three configurations were laid out again
from the new RTL by the unchanged flow, and the release 1.1 ECO was
applied to the new strip with its frozen table and cell bounds taken again
from its patch report. Sign-off passed at all three (runs 111, 112 and
115) with the project's own checks and the hand-off views (run 116). The
Run record: ring node crossings gives the runs.

4. Release 1.2.1
================

Release 1.2.1 is commit 5072162. The commit after it only writes that
name into the README, these notes and the run record of releases. It brings the documents and records up to
date with release 1.2 and changes no RTL, constraint, flow setting, sign-off configuration,
testbench or test case. Its changes are listed below.

* The README is short again, and the history of the releases is kept
  here.
* The datasheets, the design review and the run table were read against
  release 1.2, and every figure names its release and run.
* The band area beside the SRAMs and the north and south pin pitches were
  measured on the release 1.2 layouts (Run record: release 1.2 layout
  measures, run 99).
* The flow's estimate of MAC port hold was traced term by term. It lies
  18.8 ps under sign-off's because the router takes the budget's
  reference pin at its late arrival and sign-off at its early one. The
  integration datasheet now counts the MAC allowance from the mean core
  arrival, 19.0 ps at the strip (Run record: MAC port hold estimate,
  run 100).
* CI was timed on fresh clones with no other run on the machine: 16.6
  and 9.2 minutes against the aim of 20 (Run record: CI time, runs 87
  and 101).
* The flow's extraction was set beside sign-off's on the release 1.2
  layouts: 10.0% more capacitance in the partition and 5.6% at the strip,
  as in release 1.0 (Run record: release 1.2 layout measures, run 102).

Two files that ``make signoff`` reads changed after commit 9294feb: a
comment in the scan order script and the report target of the MAC hold
estimate. A fresh clone of commit 9090a4d, which holds both, ran the
release command, rebuilt the three configurations byte for byte as runs
79 to 81 and passed sign-off at each with the release bars, with every
own check (runs 95 to 98, 82.1 minutes, Run record: releases). The
commits after 9090a4d change documents, records and a measuring script
run by hand, which neither ``make signoff`` nor ``make ci`` reads.

Release 1.2.1 carries open what the README lists: the MAC delay cells
over their planned share within budget, the 330 hold cells on MAC paths
that sign-off's reading would not need (the margin they keep against the
mean arrival is about 19 ps), the longer chains and the derates written
into the order script, the patch script's support rule, two control
mutants of the partition, three mutants that survive on an argument
rather than a test, the lane counters' wrap, the length of RESET
answers after a reset, the locked testbench's failures at 800 ps, the
hand-off reference pins taken on the router's extraction, the chip's
requirements behind the exceptions inside one clock, and the elastic
buffer's need and held skew, which no bench run reports.

5. Release 1.2
==============

Release 1.2 raises the hold margin at FF to at least 5 ps at every level,
flat and at the ECO strip, where releases 1.0 and 1.1 held by 1.4 ps in
the partition and 3.2 ps at the strip. The RTL, outline, pins and pin
order, the partition's outline and channels, the SRAM sites and the chain
count are unchanged, and the testbench, the release 1.1 patches and the
test cases are unchanged too. The chains are still stitched by location
after global placement. In the clock tree stage the flops inside each run
of a chain are put in order again by clock leaf and by the least
estimated loss of each hop, so that few hops capture on a clock that
arrives later than their launch clock. Hold repair then aims at a margin
derived from the loss that releases 1.0 and 1.1 measured between repair
and sign-off (Run record: release 1.2 hold margin). ``make signoff``
builds the new partition and strip and applies the release 1.1 ECO to the
new strip with its own scripts, its frozen table and its cell bounds taken
again from the new patch report. The integration datasheet, section 12,
gives what differs for the chip.

The release's own targets were set before any run. They are given below
against sign-off runs 79 to 81 and the own checks of run 82, on the
layouts of commit c73dde4 (partition and strip) and d553b78 (ECO strip).

.. table:: release 1.2 targets and measured results

   ============================ ===================== ========================= ============================ =======
   target                       releases 1.0 and 1.1  release 1.2 target        measured                     run
   ============================ ===================== ========================= ============================ =======
   worst hold at FF at          +1.4, +3.2, +5.0,     at least +5.0 ps each     +7.8, +9.1, +7.8, +7.8 ps    79 to 82
   sign-off, both modes: lane,  +1.4 ps
   strip, ECO strip, flat
   MAC port hold at FF          +25.3 ps              no less                   +29.1 ps strip, +28.4 ps ECO 80, 81
   partition shift hold cells   3.01% of cell area    no more, 2.5% planned     0.48%                        82
   hold cells in all            5.00%, 5.59%, 5.56%   within 8% and 10%         2.56%, 6.21%, 6.07%          82
   setup at SS                  +64.8, +130.2,        met                       +83.4, +155.5, +145.0 ps     79 to 81
                                +131.7 ps
   every other target           met                   met                       met                          79 to 82
   ============================ ===================== ========================= ============================ =======

The hold cells of the partition fell from 1,860 to 787, most of them the
583 on the SerDes inputs, which did not change. The strip's rose from
1,915 to 2,207. Its scan cells fell from 281 to 249, and 330 cells went on
paths to the MAC ports, where the flow's estimate of hold lies about 17 ps
under sign-off's, so that the strip's higher aim buffered paths that
sign-off passes (Run record: MAC port hold estimate). The new order makes
the partition's chains 2.7 times as long in wire, and its routed wire grew
by 12.7%. Power is 8.16 mW for the partition, 176.0 mW for the strip and
175.7 mW for the ECO strip, of which the hold cells take 1.97%, 0.32% and
0.28% (Run record: power, from runs 79 to 81).

The verdicts of the release run on a fresh clone of 9294feb are given
below. The whole command took 183.8 minutes (11,027 s).

.. table:: release 1.2 verdicts

   ============== ================================================ =======
   level          verdict                                          run
   ============== ================================================ =======
   ``fec_lane``   SIGNOFF PASS, 28 checks passed, release bars     83
   ``fec_rx``     SIGNOFF PASS, 30 checks passed, release bars     84
   ECO strip      SIGNOFF PASS, 31 checks passed, release bars     85
   own checks     all pass on the three databases, 44 chains       86
                  shifted, 75 views written and timed alone
   ============== ================================================ =======

Release 1.2 carried open:

* the MAC delay cells at 4.83% of the strip's cell area against the 3%
  planned, while the total stays in budget,
* the strip's hold cells up from 5.59% to 6.21%, mostly on MAC paths that
  the flow's estimate puts lower than sign-off does, with the cause not
  traced,
* the chains 2.7 times as long in wire in the partition, and the order's
  loss estimate with the constraints' 5% derates written into the script,
* the patch script's rule for reusing a layout net, which compares the
  nets' support and cannot rule out a net of equal support and unequal
  function (only sign-off's proof sees that),
* two control mutants of the partition (``core_data_marker`` held at 1)
  that no port of the strip can show,
* no run that reaches a lane counter's wrap at 2^32,
* no bound in the interface datasheet on how long reads are answered
  RESET after a reset,
* the locked testbench of release 1.1, which fails two runs at an 800 ps
  core period (Run record: testbench, coverage and mutants),
* CI at 21.8 minutes on a clean clone, measured with the release run
  beside it, against its aim of 20,
* the requirements that the chip must meet for the strip's exceptions
  inside one clock, which no run of the strip can check,
* the rows of the specification's sizes and margins that were never
  measured on the layouts.

6. Release 1.1
==============

Release 1.1 adds four read-only registers to the top node,
``SYMBOL_ERRORS_LANE0`` to ``SYMBOL_ERRORS_LANE3`` at 0x0B to 0x0E, which
count the corrected symbols that each lane carried, so that software can
find a failing lane (interface datasheet, section 6.4). The change came
after sign-off and is made as an ECO. The RTL, reference model and
testbench changes are patches in eco/ that ``make`` applies to a copy of
the sources, and the frozen sources and scripts are unchanged. The ECO
synthesizes the patched copy, finds by random simulation which register
inputs the patch changes, copies their new logic into the 1.0 final
database, places the new cells with every 1.0 cell locked, gives the 128
new flops 11 clock leaves of their own and eight places on each top scan
chain, and routes the changed nets incrementally, with setup and hold
repair (Run record: release 1.1 strip ECO). Pins, pin order and outline
are those of 1.0, and the partitions are untouched. The integration
datasheet, section 11, gives what differs for the chip.

.. image:: images/fec_rx_eco.png
   :width: 600
   :alt: routed ECO strip, the ECO's cells in white

The picture is drawn from the release 1.2 ECO strip, which carries the
same patch. The ECO has its own sign-off configuration, with the strip's
limits, a frozen table against the final layout it starts from, and
targets of its own. Its figures are given below from sign-off run 62 and
the own checks of run 63, both at commit 8dfd986, on the layout of run 61.

.. table:: release 1.1 targets and measured results

   ================================== ======================= =============================== =======
   target                             specification           measured                        run
   ================================== ======================= =============================== =======
   clock period, setup at SS          941 ps                  +131.7 ps strip, +64.8 ps flat  62, 63
   hold, every corner, both modes     met                     +5.0 ps strip (FF), +1.4 ps     62, 63
                                                              flat
   cells added                        at most 1,300           1,185                           62
   cells removed                      at most 220             220                             62
   1.0 cells moved or resized         none                    none                            62
   ports, pins, pin order, outline,   as release 1.0          as release 1.0                  62
   placement, clock tree
   nets routed again                  no target               2,512                           62
   core clock insertion, skew         600 ps, 100 ps          286.6 ps, 35.8 ps               63
   hold buffers                       10% strip               5.56%                           63
   SLVT share                         at most 35% of cells    2.1%                            63
   static IR drop                     2.0% strip              1.69%                           62
   scan chains                        at most 400 flops       315 strip, all 16 shifted       61, 63
   throughput                         80 symbols per cycle    80                              62
   mutants caught                     sign-off's bar          100% all, 95% control           62
   ================================== ======================= =============================== =======

Release 1.1 carried what 1.0.1 carried, with the strip's hold margin at
FF now 5.0 ps, and added: no run reaches a lane counter's wrap at 2^32,
the interface datasheet does not bound how long reads are answered RESET
after a reset, the release 1.1 hand-off views were not timed alone, and
CI took 23 minutes against its aim of 20.

7. Release 1.0.1
================

Release 1.0.1 changes no RTL and no layout, and corrects the hand-off:
constraints that read without the sign-off tool, timing models of
``shift``, the sign-off extraction as the hand-off parasitics, the check
of the SRAMs' half-cycle paths, and the chip's requirements behind the
exceptions inside one clock (duty cycle of ``core_clk``, resets held
while shifting, ``port_id`` tied). Its release run timed each level from
its hand-off views alone (run 52).

Release 1.0.1 carried open:

* hold margins of 1.4 ps in the partition and 3.2 ps at the strip at FF,
* the MAC delay cells at 4.86% of the strip's cell area against 3%
  planned, and the partition's shift cells at 3.01% against 2.5%, while
  both totals stay in budget,
* two control mutants of the partition that no port of the strip can
  show and that only a bench of the partition alone could catch,
* the requirements that the chip must meet for the strip's exceptions
  inside one clock, which no run of the strip can check (the constraints
  datasheet, section 6),
* the rows of the specification's sizes and margins that were never
  measured on the layouts.

8. Release 1.0
==============

Release 1.0 is the first sign-off of both levels, with setup at SS of
+64.8 ps in the partition and +130.2 ps at the strip, and hold at FF of
+1.4 ps and +3.2 ps (runs 34 and 36). It handed off the project's own SDC
files, which need the sign-off tool's helper, no timing models of
``shift``, and the flow's own extraction as parasitics. It carried the
weaknesses listed for 1.0.1, and its constraints datasheet listed the
three exceptions inside one clock as open items with no proof or
assertion behind them.
