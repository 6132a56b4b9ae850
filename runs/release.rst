.. ===========================================================================
.. release.rst    Releases from a clean checkout
.. ===========================================================================

====================
Run record: releases
====================

1. Release 1.4 (runs 132 to 135 and 138 to 141)
===============================================

Release 1.4 is commit eee74fa. The commits after it change documents and
records, and commit b4bbb9f adds checks to the testbench only. A fresh clone of it, with an empty ``build/`` and the
locked limits beside it, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads. That built the partition and the
strip from synthesis to GDS and the ECO after them, signed off each with
the release bars (run 132 for ``fec_lane``, run 133 for ``fec_rx``, run
134 for the ECO strip), and ran the project's own checks, the shift of
every chain, the hand-off views of all three and their timing alone (run
135). It took 77.4 minutes and ended with status 0. Its log was not kept,
because the build machine was replaced before it was copied. On the
replaced machine a second fresh clone of the same commit ran the same
command alone, as runs 138 to 141, in 79.5 minutes (4,771 s), again with
status 0. Its result lines, without the sign-off command's per-check
lines, are given below.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_rx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.61% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   12 passed, 0 failed
   16 passed, 0 failed
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx/final.def
   handoff: fec_rx 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 12 models
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.61% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.39% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   16 passed, 0 failed
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 6 models
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

The final DEFs of all three configurations from both release runs are the
same files, byte for byte, as those of the sign-off runs 127 to 129 (DEF
md5 e4a5adad, c0edce48 and 7987fe0d). Setup at SS and hold at FF in the
three sign-off reports of runs 138 to 140 equal those of runs 127 to 129
(+73.6, +141.7 and +128.7 ps, and +8.0, +9.3 and +7.7 ps), and flat timing
in run 141 gave +82.3 ps of setup at SS as in run 130.

The release carries the weaknesses that the README lists.

2. Release 1.2.1 (runs 95 to 98)
================================

Release 1.2.1 is commit 5072162. The commit after it only writes that
name into the records. It brings the documents and records up
to date with release 1.2. Two files that ``make signoff`` reads changed after commit 9294feb:
``flow/scan/reorder.tcl``, whose comments describe the order the clock
tree stage keeps, and ``scripts/checks.mk``, which gained the report
target ``mac-hold-terms`` with its script ``scripts/mac_hold_terms.tcl``.
A fresh clone of commit 9090a4d, which holds both, with an empty
``build/`` and the locked limits beside it, therefore ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads, with only light scripts beside
it. That built the partition and the strip from synthesis to GDS and the ECO
after them, signed off each with the release bars (run 95 for
``fec_lane``, run 96 for ``fec_rx``, run 97 for the ECO strip), and ran
the project's own checks, the shift of every chain, the hand-off views of
all three and their timing alone (run 98). The whole command took 82.1
minutes (4,924 s) and ended with status 0. Its result lines, without the
sign-off command's per-check lines, are given below.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_rx_eco: 31 passed; not applicable: antenna, rebuilt, faults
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
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx/final.def
   handoff: fec_rx 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 12 models
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.56% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 6.07% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   16 passed, 0 failed
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 6 models
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

The final DEFs and databases of all three configurations are the same
files, byte for byte, as those of runs 79 to 81 and of the release 1.2
run (DEF md5 6f12bdc2, 84a3676b and 9a214d77). Setup at SS, hold at FF,
cell area and IR drop in the three sign-off reports equal those of runs
79 to 81, and flat timing gave +116.7 ps of setup and +7.8 ps of hold as
in run 82.

The files changed after commit 9090a4d are the documents and records
(README.rst, the files in doc/ and runs/) and ``scripts/spef_totals.py``,
which only its own command runs. A search
of the Makefile, its includes, .ci/run, the sign-off configurations and
every script under scripts/, flow/ and tools/ found none of these file
names, and the rule database that ``make -pn signoff ci`` printed on a
fresh clone lists none of them. CI takes only its test command, ``make
ci``, from the README, and that is unchanged. The layouts and sign-off
runs of release 1.2 therefore stand for release 1.2.1 as well as its own
release run.

The same command had first been run as runs 90 to 93, at a commit with
the same build files that never reached the repository. It gave the same
result lines and the same DEFs in 145.5 minutes. Those runs are not
counted, and the difference in time was not traced.

The release carries the weaknesses that the README lists.

3. Release 1.2 (runs 83 to 86)
==============================

Release 1.2 is commit 9294feb. It lays out the partition
and the strip again with the scan hops ordered on the clock tree and hold
repaired to a margin of 5 ps at sign-off, and applies the release 1.1 ECO
to the new strip (Run record: release 1.2 hold margin). A fresh clone of
that commit, with an empty ``build/`` and the locked limits beside it, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads. That built the partition and the
strip from synthesis to GDS and the ECO after them, signed off each with
the release bars (run 83 for ``fec_lane``, run 84 for ``fec_rx``, run 85
for the ECO strip), and ran the project's own checks, the shift of every
chain, the hand-off views of all three and their timing alone (run 86).
The whole command took 183.8 minutes (11,027 s) and ended with status 0. The own checks of run 82 and a CI run shared the machine with its first half.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_rx_eco: 31 passed; not applicable: antenna, rebuilt, faults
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
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx/final.def
   handoff: fec_rx 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 12 models
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 2.56% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 6.07% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   16 passed, 0 failed
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 6 models
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

The final DEFs and databases of all three configurations are the same
files, byte for byte, as those of runs 79 to 81, so every figure of those
runs and of run 82 holds for the release. The record check passed at all
three against runs/signoff.csv as those runs renewed it, and the hold goal
of 5 ps passed at each.

The release carries the weaknesses that the README lists: the MAC delay
cells over their planned share within budget, the strip's hold cells up
from 5.59% to 6.21%, two control mutants of the partition that no port of
the strip can show, the lane counters' wrap that no run reaches, the
length of RESET answers after a reset that the interface datasheet leaves
open, the locked testbench's two failures at an 800 ps core period, and
CI's time beside the release run over its 20-minute aim.

4. Release 1.1 (runs 64 to 67)
==============================

Release 1.1 is commit 5a0753f. It adds the four lane
counters of the top node as an ECO on the routed strip of release 1.0
(Run record: release 1.1 strip ECO). A fresh clone of that commit, with an
empty ``build/`` and the locked limits beside it, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads. That rebuilt both levels of
release 1.0 from synthesis to GDS, then the ECO from the patched sources
to its GDS, signed off each with the release bars (run 64 for
``fec_lane``, run 65 for ``fec_rx``, run 66 for the ECO's strip), ran the
project's own checks and the shift of every chain on both top databases,
wrote the hand-off views of all three, and timed the 1.0 levels from their
views alone (run 67). The whole command took 130.3 minutes (7,820 s)
and ended with status 0.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_rx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 5.00% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   12 passed, 0 failed
   16 passed, 0 failed
   PASS handoff_parasitics fec_lane: sign-off extraction of build/fec_lane/final.def
   handoff: fec_lane 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx/final.def
   handoff: fec_rx 27 views, 0 missing with reasons
   PASS handoff_parasitics fec_rx: sign-off extraction of build/fec_rx_eco/final.def
   handoff: fec_rx 21 views, 0 missing with reasons
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 12 models
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops fec_lane fast
   PASS scan_hops fec_rx fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 5.00% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.56% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   16 passed, 0 failed

The first block of own checks is on the 1.0 strip, the second on the
ECO's. The final DEFs and databases of both 1.0 levels are the same files,
byte for byte, as those of release 1.0, and the ECO's final DEF is the same
file as that of run 61. The record check passed at all three, so every
main figure lies within 2% of runs/signoff.csv, which holds the ECO's
figures from run 62. The ECO's frozen figures equal run 62's: 1,185 cells
added, 220 removed, none moved or resized, and 2,512 nets routed again.

The release carries the weaknesses that the README lists: hold margins
of 1.4 ps in the partition and 5.0 ps at the strip at FF, two hold-buffer
causes over their planned share within budget, two control mutants of the
partition that no port of the strip can show, the lane counters' wrap
that no run reaches, the length of RESET answers after a reset that the
interface datasheet leaves open, release 1.1's hand-off views not timed
alone, and CI over its 20-minute aim.

5. Release 1.0.1 (runs 50 to 52)
================================

Release 1.0.1 is commit 43194a9. It changes no RTL and
no layout. It adds the hand-off corrections: constraints that read without
the sign-off tool, timing models of ``shift``, the sign-off extraction as
hand-off parasitics, the check of the SRAMs' half-cycle paths, and the
chip's requirements behind the exceptions inside one clock. A fresh clone
of that commit, with an empty ``build/`` and the locked limits beside it,
ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads. That rebuilt both levels from
synthesis to GDS, signed off each level with the release bars (run 50 for
``fec_lane``, run 51 for ``fec_rx``), ran the project's own checks and the
shift of every chain, wrote the hand-off views, and timed each level from
its views alone against the two sign-off runs (run 52). The whole command
took 72.8 minutes (4,368 s) and ended with status 0.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops flat fast
   PASS sram_half_cycle: every half-cycle path of the SRAMs met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 5.00% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   12 passed, 0 failed
   16 passed, 0 failed
   handoff: fec_lane 27 views, 0 missing with reasons
   handoff: fec_rx 27 views, 0 missing with reasons
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS liberty_arcs: every scan_in and scan_out pin has arcs in the 12 models
   PASS handoff_compare fec_lane: 6 sessions set beside sign-off
   PASS handoff_compare fec_rx: 9 sessions set beside sign-off

The final DEFs and databases of both levels are the same files, byte for
byte, as those of release 1.0 (run 38 and 39), whose clean clone was kept.
The final GDS files differ only in the time stamps of their library and
structure headers (109 and 172 records), and in no other record. Of the
hand-off views, the netlists, the LEFs and the ``func`` timing models kept
their release 1.0 checksums, while the constraints, the parasitics and the
``shift`` models are the new views of this release. The comparison of the
views with the sign-off runs gave the same figures as run 47. The main
figures are those of release 1.0: setup +64.8 ps and hold +1.4 ps in the
partition, +130.2 ps and +3.2 ps at the strip, 28 of 30 and 18 of 20
mutants caught in the partition and 30 of 30 and 19 of 20 at the strip.

The release carries the weaknesses that the README lists: hold margins of
1.4 ps in the partition and 3.2 ps at the strip at FF, two hold-buffer
causes over their planned share within budget, and two control mutants of
the partition that no port of the strip can show (Run record: testbench,
coverage and mutants, runs 45 to 49).

Runs 41 to 43 signed off the layouts of release 1.0 again, with the
project's own checks, at the start of this release's work. Their figures
equal those of runs 38 to 40, and the final DEFs were the same files.

6. Release 1.0 (runs 38 to 40)
==============================

Release 1.0 is commit 3d4017c. A fresh clone of that
commit, with an empty ``build/`` and the locked limits beside it, ran

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned eight threads. That rebuilt both levels from
synthesis to GDS, signed off each level with the release bars (run 38 for
``fec_lane``, run 39 for ``fec_rx``), ran the project's own checks and the
shift of every chain, and wrote the hand-off views (run 40). The whole
command took 63 minutes and ended with status 0.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS scan_hops flat fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_lane: 5.00% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset
   12 passed, 0 failed
   16 passed, 0 failed
   handoff: fec_lane 24 views, 0 missing with reasons
   handoff: fec_rx 24 views, 0 missing with reasons

The last two pass lines are the shift of the partition's 12 chains on its
final netlist and of the strip's 16 chains. The record check passed at
both levels, so every main figure lies within 2% of runs 34 and 36, and
the final DEFs of both levels are the same files, byte for byte, as those
of runs 34 and 36. No item is open and signoff/pending is empty.

The release carries the known weaknesses that the README lists: hold
margins of 1.4 ps in the partition and 3.2 ps at the strip at FF, two
hold-buffer causes over their planned share within budget, and the
exceptions of the constraints datasheet's open items.
