.. ===========================================================================
.. control_reset.rst    Lane CONTROL through a ring reset, release 1.4
.. ===========================================================================

=============================================
Run record: lane CONTROL through a ring reset
=============================================

1. Fault
========

A ring reset held low for a while could leave a lane using the
``CONTROL`` that software had written before it, for as long as the reset
lasted. The ring side of the release 1.3 handshake cleared
``control_request`` and loaded ``control_held`` with 0x3 at every reset
edge:

.. code-block:: text

   if (ring_srst) begin
     control_request <= 1'b0;
     control_held    <= 4'b0011;
   end else if (control_idle) begin

With the request at 0 when the reset came, the lane finished at most the
copy in flight and then saw no new request until the release, so a lane
held by ``hunt_hold`` stayed down through the whole reset. With the
request at 1, the forced 0 was itself a new request and the lane took
0x3. The same branch changed the held copy while a copy could be
crossing, which is where the mixed copy of release 1.3's open case came
from.

2. Fix
======

The request now has no reset and always takes the inverse of the
synchronized acknowledge, which is a flip when the handshake is idle and
no change while a copy is crossing. ``control_held`` loads only when the
handshake is idle, and in a ring reset the next copy carries 0x3. The
lane side gives the loop its first known state: ``lane_rst`` clears the
acknowledge, and a new register, ``control_armed``, keeps the lane from
taking a copy at its first edge out of reset, where the acknowledge
catches up with a request made while the lane was in reset (commit
9f86d16). The unchanged testbench passed all twelve runs on this RTL, and
the four-state simulation from an unknown start found no unknown control
output (run 120).

3. Testbench
============

The ring_reset run now ends with six trials, on lanes 0 to 3 in turn
(commit 0ad0657). In each, lane k's ``CONTROL`` is written 0x103, the
streams must stop, and ``ring_rst_n`` falls 120 to 470 ns later, shortly
before a marker, one ring edge later in each trial counted from the last
release and 0.4 to 4.4 ns after that edge. With the reset still low, the
lane must relock and the top must deliver codewords again, at least 100
of them checked in full. After the release, ``CONTROL`` must read 0x3 and
``LOCK_LOSSES`` must count each hold. The run's watchdog rose from 3 to 28
lane periods. On the RTL of release 1.3, trials 1, 2 and 3 fail at the
strip and at the ECO strip, and trials 0, 4 and 5 pass (run 125):

.. code-block:: text

   BENCH ERROR at 11860.193 ns: trial 1: lane 1 CONTROL written at ring edge 1862,
     ring reset 1.2 ns after edge 1899 (295 edges after the last release);
     no codeword of lane period 6 by lane edge 12603 with ring_rst_n still low

On the new RTL all six trials pass at both configurations, and all twelve
runs take 21.2 s of simulation at the strip and 22.7 s at the ECO strip,
against 18.5 s before (run 126). The release 1.1 patch of the testbench
adds exactly the lines it added before, with its hunks moved.


4. Layout and sign-off
======================

The three configurations were laid out again from the new RTL by the
unchanged flow, from a build folder that began empty, in 3.5 minutes at
eight threads (run 121), and the release 1.1 ECO was applied to the new
strip with its frozen table taken again from its patch report (commit
a724779, the same 758 cells added and 231 removed). Trial sign-off runs
with the earlier testbench passed the partition and the ECO strip (runs
122 and 124). The strip's trial run failed only its levels and record
checks, which compare against the partition's run and the record, as
expected in a trial folder (run 123). With the new testbench, runs 127
to 129 renewed the sign-off record and ended SIGNOFF PASS at all three.
The table below sets the release 1.4 results beside those of release 1.3.

.. table:: release 1.3 and release 1.4

   =============================== ================ ================
   figure                          release 1.3      release 1.4
   =============================== ================ ================
   setup at SS, partition          +85.6 ps         +73.6 ps
   setup at SS, strip              +134.7 ps        +141.7 ps
   setup at SS, ECO strip          +117.3 ps        +128.7 ps
   hold at FF, partition           +5.4 ps          +8.0 ps
   hold at FF, strip               +8.8 ps          +9.3 ps
   hold at FF, ECO strip           +6.9 ps          +7.7 ps
   MAC port hold at FF, strip      +29.7 ps         +25.5 ps
   hold buffers, strip             7.03%            5.59%
   cell area, partition            2,521.5 um2      2,526.8 um2
   cell area, strip's own          3,424.2 um2      3,371.8 um2
   power at TT, strip              175.9 mW         175.8 mW
   =============================== ================ ================

The partition's worst setup path now ends on the enable of the elastic
buffer's read clock gate. Its hold rose above the former 5.4 ps on the
``scan_in`` budget, which release 1.3 listed as open.

5. Own checks and hand-off
==========================

Run 130 made every own check of the three layouts at commit 5009e25 and
all passed: flat timing (+82.3 ps setup at SS, +8.0 ps hold at FF, +7.7 ps
at the ECO strip), chain hops (+4,977.1 ps), the SRAMs' half-cycle paths
(+141.7 ps setup, +360.3 ps hold), clock trees (lane 207.4 ps insertion
and 15.9 ps skew, core 272.5 ps and 28.5 ps), hold buffers (2.61%, 5.59%
and 5.39%), SLVT share (0.3% and 0.8%), the four-state simulation and the
shift of every chain. The hand-off views of all three configurations
timed alone within 1.7, 0.8 and 1.3 ps of sign-off. Run 131 measured the
outline, which is unchanged, and counted the cells of the final layouts.

6. Release run
==============

A fresh clone of commit eee74fa, with an empty build folder and the
locked limits beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in
77.4 minutes and ended with status 0: SIGNOFF PASS at all three
configurations and every own check passed (runs 132 to 135). Its final
DEFs equal those of runs 127 to 129 byte for byte (md5 e4a5adad, c0edce48
and 7987fe0d). On a replaced build machine, the layout of commit eee74fa
rebuilt the same three DEFs byte for byte (run 137), CI on a fresh clone
passed in 8.6 minutes (run 136), and the release run of commit eee74fa
from a fresh clone passed again in 79.5 minutes, with the same DEFs (runs
138 to 141, Run record: releases).

7. Testbench after the release
==============================

The mutation runs of release 1.4 left two survivors in the new logic: in
the strip's all-modules draw, bit 0 of lane 2's ``control_next`` held at
0, and in the partition's control draw, ``control_idle`` compared against
the inverted ``control_request``. Commit b4bbb9f adds two checks for the
first. In the relock run, lanes 0 and 2 miss two markers in a row at the
reset value of ``miss_limit`` and must stay locked. The ring_reset run
ends with ``miss_limit`` 1 written to lanes 0 and 2, which must then stay
locked through two missed markers inside a ring reset. The release 1.1
patch of the testbench adds the same lines as before. Run 143 made the
bench, coverage and mutant checks and the netlist simulations of all
three configurations on it, and all passed. The mutant is now caught by
the relock run:

.. code-block:: text

   1,all,caught,test=relock,"rtl/fec_lane_ring_node.sv:186: u_lane2.u_ring_node.control_next[0] stuck at 0 ..."
   BENCH ERROR at 6048.600 ns: top STATUS reads 00000010, expected 00000050 under mask 000000f1
   BENCH ERROR at 6118.600 ns: lane 2 LOCK_LOSSES reads 00000001, expected 00000000 under mask ffffffff

.. table:: mutants caught, before and after commit b4bbb9f

   ============================ ============ ============
   draw                         release 1.4  b4bbb9f
   ============================ ============ ============
   partition, all modules       28 of 30     28 of 30
   partition, control logic     17 of 20     17 of 20
   strip, all modules           29 of 30     30 of 30
   strip, control logic         19 of 20     19 of 20
   ECO strip, all modules       29 of 30     30 of 30
   ECO strip, control logic     19 of 20     19 of 20
   ============================ ============ ============

The twelve runs took 25.9 s of simulation at the strip with other runs
beside them, and 18.6 s at the ECO strip alone. CI on a fresh clone of
commit b4bbb9f passed in 13.5 minutes (run 144).

8. Not checked
==============

The trials run at the nominal clocks only, at six phases of the
handshake, and see the handshake only through the lane's lock. The time
that the reset value takes to reach the lane is not measured against the
bound of the interface datasheet, section 6.4. The second survivor still
stands. With it, the held copy loads on the two edges while a copy is
crossing, so a write that lands on the idle edge goes out one copy late,
about 15 ns at nominal clocks. No run measures that latency, and no test
for it was written.
