.. ===========================================================================
.. release.rst    Release 1.0 from a clean checkout
.. ===========================================================================

=============================================
Run record: release 1.0 (runs 38 to 40)
=============================================

Release 1.0 is commit 3d4017c, tagged ``v1.0``. A fresh clone of that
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
