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
