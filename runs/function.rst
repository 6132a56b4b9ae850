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


Runs 25 to 27: ring latency and lane-down checks
================================================

The sign-off command's function checks ran on the partition at commit
5e7cfc5 (run 25) and again on both levels at commit a043c47 (runs 26 and
27), each with four threads and its own output folder. Run 25 left the same
four survivors in the all-modules draw as run 7. Two of them changed a
timing that the testbench only bounded.

* ``'pending && !launched' stuck at 1`` in the lane-domain snapshot of the
  lane node keeps launching handshakes whenever the acknowledge is back, so
  a read that starts in mid-flight waits for the next turn. Such reads
  answered in 10 or 11 ring cycles instead of 9, inside the old allowance
  of 8 cycles beyond a ring-domain read.
* ``lane_reset_core`` stuck at 0 in ``core_lane_up`` lets the flag fall one
  core cycle late, with the synchronized lock. No test sampled the top's
  ``STATUS`` close enough to the reset to see it.

The receiver interface datasheet now gives the latency of each kind of ring
access on an idle ring in section 6.2: 6 ring cycles for a write or a read
of a ring-domain register, 9 for a lane or core read and 7 for a RESET
answer. Section 7 gives the core edges at which a lane reset clears the
top's lane-up and deskewed bits (2 and 3). The registers run checks every
access of every node at its exact latency, with gaps of 0 to 2 ring cycles
between reads, and lane_reset checks the RESET answers. lane_reset then
resets lanes 0, 1 and 2 half a core cycle before the third, second and
first core edge ahead of the edge at which the top samples a read of
``STATUS``, and expects ``000000C0``. The lane-domain mutant fails 22
latency checks in the registers run, and the late lane-up flag reads
``000000E0``:

.. code-block:: text

   read of lane 0 LANE_STATUS answered 11 ring cycles after the west port took it, expected 9
   top STATUS reads 000000e0 at core edge 6673, expected lanes 0 and 1 down, lanes 2 and 3 up, not deskewed

Both mutants were first reproduced in a copy of the RTL outside the
repository, together with the two survivors below, which passed every run
there. Every run passed on the committed RTL. The results are compared below, with each run's output
folder under /var/cache/migmatite/h1.

.. table:: mutant checks before and after

   === ======== ======= ===================== =============== ============== =======
   run level    commit  output folder         all modules     control logic  verdict
   === ======== ======= ===================== =============== ============== =======
   25  fec_lane 5e7cfc5 lane_function_before  26 of 30 (87%)  17 of 20 (85%) pass
   26  fec_lane a043c47 lane_function         28 of 30 (93%)  17 of 20 (85%) pass
   27  fec_rx   a043c47 rx_function           30 of 30 (100%) 19 of 20 (95%) pass
   === ======== ======= ===================== =============== ============== =======

The twelve runs took 21.6 s of simulation in run 26 and 22.4 s in run 27,
against 16.5 s in run 25 and a limit of 40 s. Lock, design, bench and
coverage passed in all three runs. The other checks were not run.

Two survivors of the all-modules draw remain, and neither can change a port
of ``fec_rx``.

* Bit 8 of one XOR in the root-0 word sum of the partial syndrome. Every
  word's sum W_0 then carries the constant ``10'h100``. For root 0 the
  Horner step multiplies the first word's sum by alpha^0 = 1, so
  T_0 = W_0 (first word) + W_0 (second word) and the constant cancels in
  every cycle once the first-word register has been loaded. That register
  has no reset and is loaded by each pop of a word tagged ``first``. The top
  decodes nothing before its first release, whose first pop on every lane
  is such a word, so the decoder never uses a T_0 that differs. Only the
  partition's own ``core_syndrome`` differs, before that first load, which
  is why the proof from zeros does not close.
* ``u_core_snapshot.launched`` stuck at 1 in the lane node. The flag only
  matters when a read starts while the acknowledge of an earlier handshake
  is still on its way back. That cannot happen inside ``fec_rx``. The core
  side acknowledges three core cycles (2.8 ns) after the request toggles,
  and the ring side sees it two ring edges later. After an aborted read the
  node needs three ring edges to answer and take the next request. The
  top's reset synchronizer holds the node in reset for at least three ring
  edges, which covers the toggle's return to its reset value. Each read
  therefore starts with the handshake idle and is answered in the same
  cycle with the same value. A one-cycle ``ring_srst`` at the
  partition's own ports would show the mutant, but the top never drives
  one.

The control draw still has three survivors: ``core_data_marker`` stuck at
1, the same flag's ``read_valid & read_marker`` stuck at 1, and the
``SCRATCH`` and ``CONTROL`` write condition stuck at 1. At the top, run 27
left one control survivor, bit 1 of ``u_slice4.write_address`` inverted.
None of these was examined in these runs.
