.. ===========================================================================
.. function.rst    Testbench, coverage and mutants on the RTL
.. ===========================================================================

===================================================
Run record: testbench, coverage and mutants (run 5)
===================================================

The sign-off command ran its function checks on both levels at commit
90d4db2. The partition is tested where it stands, inside the top's
testbench, in all four copies.

.. table:: function checks

   ======== ====== ======== ================================ =========
   level    bench  coverage mutants (all, control)           verdict
   ======== ====== ======== ================================ =========
   fec_rx   pass   pass     pass, one control survivor       pass
   fec_lane pass   pass     23 of 30 (26 needed), 16 of 20   fail
   ======== ====== ======== ================================ =========

The workload run measured 80 symbols per core cycle over 1,200 cycles
without a marker. The twelve runs take about 6 s in Verilator after a build
of several minutes.

Before this run the ``lane_reset`` run failed once. A ring read of the reset
lane's ``EB_STATUS`` came back OK with data 0, where the interface
datasheet's reset table says that lane and core reads of a lane in reset get
RESET. Because the elastic buffer is cleared as a whole while either side is
in reset, the core-domain handshake of the lane node now takes the buffer's
reset as its own, and the run passes.

The partition's surviving mutants lie in the ring read handshake (three),
``CONTROL.hunt_hold`` in the aligner, one bit of the marker prefix at a
single bit offset, one term of the partial syndrome that may cancel between
the two words of a codeword, and the lane reset's immediate effect on
``core_lane_up``. The miss stands in signoff/pending until the testbench
catches more of them.

A second run (run 7, commit 8794640) followed stronger checks in four runs:
the offsets run now locks every lane at all 200 bit offsets and cuts
lane-node reads with lane resets at set times, registers holds a lane in
``hunt_hold`` across two markers, and core_reset and lane_reset cut buffer
and counter reads with their resets. The partition's mutant check then
caught 26 of 30 over all modules and 16 of 20 in control logic, and the
pending row was removed. The margin is none: one more survivor would fail
the bar.

Four survivors remain, each compared cycle by cycle at every port against
the unmutated design:

* One XOR term of the partial syndrome for root 0. Both words of a codeword
  pass the same term, so the error cancels in T_0. No port of ``fec_rx``
  shows it.
* The lane-domain read handshake's launch stuck on. Reads of lane registers
  answer two ring cycles later (11 instead of 9), inside the datasheet's
  allowance of 8 cycles beyond a ring-domain read.
* The core-domain read handshake's launch stuck on. No port difference was
  found in 180 cut reads.
* ``core_lane_up`` not dropped at once by a lane reset. It drops a few
  cycles later with the lane's lock, and no port shows the difference.

These stand as known weaknesses of the testbench. The first is an
equivalent mutant at the ports of ``fec_rx``.

