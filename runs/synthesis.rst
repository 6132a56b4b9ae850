.. ===========================================================================
.. synthesis.rst    First full-size synthesis of both levels
.. ===========================================================================

=======================================
Run record: first synthesis (runs 1, 2)
=======================================

Both levels were synthesized from the full RTL at the SS corner, LVT first
with SLVT available, registers kept by name and flops without a scan twin
barred. The partition is a black box at the top. The figures below come
from the synthesis reports of commit d0f12e1.

.. table:: synthesized size against the plan

   ======== ============ =========== ========= ===== ===========
   level    planned      synthesized registers SLVT  worst slack
   ======== ============ =========== ========= ===== ===========
   fec_lane 20,000       12,338      3,745     2.7%  +24.0 ps
   fec_rx   17,000 own   16,256      4,916     2.4%  -2.4 ps
   ======== ============ =========== ========= ===== ===========

The partition came in 38% under the plan, mostly because the aligner's
prefix search and shifter (about 6,500 cells) and the elastic buffer (about
6,300 across both sides) are smaller than planned. ``EB_DEPTH`` stays at 10,
the value that function sets, and the outline is sized from the measured
area instead. The top's worst path is the carry of the ``SYMBOL_ERRORS``
counter, at -2.4 ps by ideal clocks before repair.

Synthesis merged the thirteen slices' identical read-enable registers under
the default register policy, leaving one register to drive all thirteen
SRAMs (-719 ps by ideal wires in a trial run). The synthesis script keeps
every register by name, which costs about 5% more cells.
