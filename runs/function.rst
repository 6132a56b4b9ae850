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


Runs 45 and 46: the last control survivors and a second port number
====================================================================

The sign-off command's function checks ran on both levels at commit
301b897 before any change, once on an intermediate testbench, and on the
final testbench, the one of commit c372e29 (run 45 for
``fec_lane``, run 46 for ``fec_rx``). Every run used four threads and its own
output folder under /var/cache/migmatite/hbench. Only the testbench changed.
The runs before the change named the four control survivors left by runs 26
and 27, with the same two survivors of the partition's all-modules draw as
there. Lock, design, bench and coverage passed in all six runs, and the
other checks were not run.

.. table:: mutant checks before and after

   === ======== ============= ============= =============== ============== =======
   run level    commit        output folder all modules     control logic  verdict
   === ======== ============= ============= =============== ============== =======
   n/a fec_lane 301b897       lane_before   28 of 30 (93%)  17 of 20 (85%) pass
   n/a fec_rx   301b897       rx_before     30 of 30 (100%) 19 of 20 (95%) pass
   n/a fec_lane above 301b897 lane_after    28 of 30 (93%)  18 of 20 (90%) pass
   n/a fec_rx   above 301b897 rx_after      30 of 30 (100%) 18 of 20 (90%) pass
   45  fec_lane c372e29       lane_run45    28 of 30 (93%)  18 of 20 (90%) pass
   46  fec_rx   c372e29       rx_run46      30 of 30 (100%) 19 of 20 (95%) pass
   === ======== ============= ============= =============== ============== =======

The twelve runs took 19.5 s of simulation in run 45 and 16.2 s in run 46,
against 22.4 s and 20.9 s before the change and a limit of 40 s. The change
adds 11 ring reads to one run, so the difference is the spread between
runs on a loaded machine, not a saving.

The SCRATCH write condition
---------------------------

``'request_valid && request_write'`` stuck at 1 in the logic of
``u_ring_node.scratch`` (partition, mutant 94) loads SCRATCH from the data
field of the station's held message in every ring cycle in which that
message addresses SCRATCH, valid or not. The held message has no reset and
stays in the station after its response has left, with the response's data
in place of the request's. After any access of SCRATCH the register
therefore returns to its own value. A read's data stays in it for one ring
cycle only, which ends before the node can take another request. The difference survives only
across a ring reset. Once the reset ends, SCRATCH takes the value of the last
SCRATCH access instead of 0. In the ring_reset run the last request that
every node took before the reset was a CONTROL access or a lane-domain read.

ring_reset now has lane 1 read SCRATCH last, with other data in the request,
and the top write SCRATCH last. The request that lane 0 receives at the third
ring edge after the reset, which must be ignored, is now a write of SCRATCH.
The station loads it into the held message, although it never acts on it.
After the reset every SCRATCH must read 0, as the reset table of the
receiver interface datasheet (section 7) requires. The mutant fails ring_reset
in run 45:

.. code-block:: text

   BENCH ERROR at 2908.600 ns: lane 0 SCRATCH reads 77770000, expected 00000000 under mask ffffffff
   BENCH ERROR at 2913.600 ns: lane 1 SCRATCH reads 22220001, expected 00000000 under mask ffffffff

The intermediate testbench caught mutant 94 already. Its top draw had moved
by one mutant, although the RTL had not changed, and took in the top node's
copy of the same condition, which survived because the top's last request
was still a read of CONTROL. With the top's last request a write of SCRATCH,
run 46 catches it in ring_reset:

.. code-block:: text

   BENCH ERROR at 2918.600 ns: top SCRATCH reads 55550004, expected 00000000 under mask ffffffff

The lane 1 read that carries other data was seen to fail once, in a copy of
the testbench with its expected value changed to ``22220011``.

The marker tag of a popped word
-------------------------------

``u_eb_read.core_data_marker`` stuck at 1 (mutant 93) and
``'read_valid & read_marker'`` stuck at 1 (mutant 106) both hold the
partition's ``core_data_marker`` output at 1, the second from the first core
edge on. They are not equivalent at the partition's ports, since the flag is
one of them. Inside ``fec_rx`` its only load is the deskew's check that the
four marker tags of a release agree, and no input of ``fec_rx`` can make
that check fail:

#. The top starts running only when all four heads carry both tags, and
   from then on pops the four lanes at the same edges.
#. A locked lane writes every data word in order, with tags from its own
   word count, so the n-th word after the start carries the same tags on
   every lane unless a lane drops words.
#. Words are dropped only at a lane reset, a loss of lock, a core reset or
   an overflow. The first two take the lane down (``core_lane_up`` and
   ``core_data_ok`` fall) and a core reset restarts the deskew, each before
   a later word is released.
#. An overflow drops the words behind a full buffer. At that edge at most 3
   of the 10 buffered words have been popped without the lane side seeing
   it, because the read pointer crosses through two flip-flops. The overflow
   toggle reaches ``core_overflow`` at the third core edge after it, which
   ends the run after at most 4 more pops, the second word of a started
   codeword included. The top never reaches the gap.
#. After an overflow the lane attempts no write before the next marker
   word, at least two lane cycles later, so the toggle holds each level for
   more than one core cycle and no overflow is missed.

The released marker tags therefore always agree, and the mutants change no
port of ``fec_rx``. A copy of the RTL outside the repository with a probe in
the deskew saw 77 releases of marker-tagged words over the twelve runs, none
with tags that disagree, and a copy with the flag tied to 1 passed all twelve
runs in the simulator. The partition is tested only inside ``fec_rx``, so
this testbench cannot catch either mutant, and both stand as a weakness of
the testbench. Catching them needs a bench of the partition alone that
drives ``core_read`` and sees ``core_data_marker``.

A monitor of the four partitions' pop interface was tried in runs 48 and
49. It read each lane's core-side ports by hierarchical reference
(``dut.u_laneN.core_data_marker`` and the others) and judged every popped
word and its tags against the lane's stream, as the receiver interface
datasheet (section 8) gives them. All twelve runs passed with it on the
committed RTL, and each mutant failed every run, the workload run with
``lane 0 pop at core edge 2069: word 2 of lane period 1 carries the marker
tag``. The sign-off command, however, refuses a testbench that reaches
inside the design. Its design check failed at both levels (``28 places
where the bench reaches inside the design``), and at ``fec_rx``, which it
simulates as one flattened module, the testbench did not build
(``Can't find definition of 'u_lane3'``). The monitor was therefore not
kept. A bench of the partition alone would be a second bench, which the
sign-off command counts for its checks but not at a release, and it would
add runs beyond the twelve. Both mutants stand. ``test_mode`` opens the
clock gate of every buffer entry, which also breaks the tag order, but the
interface datasheet defines no traffic in test mode and no run uses it.

The slice's SRAM write address
------------------------------

``u_slice4.write_address[1]`` inverted at the register's output (top,
mutant 92) is equivalent at the ports of ``fec_rx``. The inverted bit also
feeds the increment, so after a core reset the counter presents 2, 1, 0, 3,
6, 5, 4, 7, 10 and so on, which is count n with bit 1 inverted when n is
even.
The slice writes the SRAM at this address at every falling edge, and takes
the read address at the same edge as this address minus 8. Subtracting 8
keeps bit 0, so the read address is the one at which count n - 8 was
written, and none of the eight writes since then went there. Every read
returns the same word as in the unmutated slice, and the SRAM's output
changes only at reads. Reads come only for beats released since the last
core reset, because the reset clears the stream pipeline that requests them,
so no read reaches a word written before it. The check's proof cuts the SRAM
out, and the mutant is not one address bit inverted at every access, which
the check would set aside, because bit 1 is inverted at even counts only. A
mutated copy of the RTL passed all twelve runs in the simulator.

A second port number
--------------------

``port_id`` is tied to ``B4`` in eleven runs. The ring_reset run ties it to
``4B``, the complement, from time 0, so that each of its bits is seen at 0
and at 1, and every ring request of that run carries ``4B``. The run reads
``NODE_ID`` of all five nodes after bring-up and again after the ring reset,
and expects the port number and the node number with every other bit 0.
With the expected value taken from ``B4`` in a copy of the testbench, all
ten reads failed, the first with:

.. code-block:: text

   BENCH ERROR at 2003.600 ns: lane 0 NODE_ID reads 000004b0, expected 00000b40 under mask ffffffff

A copy of ``fec_rx`` with bit 0 of lane 2's port tied to 0 passed the
registers run and failed ring_reset with ``lane 2 NODE_ID came back
forwarded 8 times``. A swap of two ``port_id`` bits that are equal in ``B4``
shows in neither value, because the complement keeps them equal. That is 12
of the 28 pairs.

Run 62: the release 1.1 testbench
=================================

Release 1.1 patches the reference model and the testbench in eco/, and the
sign-off command ran its function checks on the patched RTL and testbench
in run 62, the whole run of the ECO's configuration (Run record: release
1.1 strip ECO). The model gains the per-lane counts of each codeword, one
to each lane i mod 4 of the symbols that ``SYMBOL_ERRORS`` counts, with 8
unit tests (37 in all), and the case files are unchanged. The testbench
adds no run. Its checks of the four lane counters are given below.

.. table:: lane counter checks by run

   =========== ====================================================================================
   run         check
   =========== ====================================================================================
   workload    streams stopped after the throughput window, then every counter read exactly, each
               lane counter against its count from the cases, and the four summed against
               ``SYMBOL_ERRORS``
   errors      reads of ``SYMBOL_ERRORS`` and the lane counters in turn during traffic, 37 reads,
               each at a known core sampling edge; one delay from a codeword's checked beat to the
               edge that counts it must explain every read, and at least one lane read must be
               sampled at an edge that increments its lane (4 of 29 were); then the exact check
   core_reset  a second core reset in traffic, released so that a read of ``SYMBOL_ERRORS_LANE2``
               is sampled at the first core edge out of reset, answered RESET or 0; then every lane
               counter and ``SYMBOL_ERRORS`` read 0
   registers   0x0B to 0x0E read with the core handshake and refuse writes, 0x0F and above are
               refused; exact check with the sum, including 400 cycles in bypass
   ring_reset  bounds of every counter, lane counters included, at the end
   =========== ====================================================================================

The case data holds single errors on every lane, two errors on one lane and
on two lanes in one codeword, and uncorrectable codewords, which add
nothing. In run 62 the bench, coverage and mutant checks passed: lines
99.3% and branches 98.0%, 30 of 30 drawn mutants and 19 of 20 in control
logic caught, with the twelve runs taking 19.6 s of simulation against the
limit of 40 s. The one survivor is ``u_slice4.write_address[1]`` inverted,
argued above. The mutant of the new lane decode in ``fec_rx`` was drawn
and caught.

Each new check was seen to fail on a bad copy of the patched RTL in the
simulator. Lane 1 counting lane 2's symbols failed the workload, errors,
registers, core_reset and ring_reset runs (``top SYMBOL_ERRORS_LANE1
reads 0000010c, expected 00000117``, and ``lane symbol counters sum to
00000416, SYMBOL_ERRORS reads 00000421``). Lanes 0 and 1 at swapped
addresses failed four runs. Lane counters one core cycle late passed every
exact check and failed only the errors run's shared delay (``lane counter
reads fit delays ...01000..., SYMBOL_ERRORS reads ...00100...``).

The bench cannot see a counter wrap at 2^32, and the sum at one edge is
seen only with the streams stopped and through the shared delay, because
the top node holds one request at a time.

A trial of the release 1.1 testbench at a core period of 800 ps, outside
the numbered runs, failed two runs. core_reset stopped with ``traffic
resumed before the register checks after the core reset ended`` and
registers stopped on its watchdog. The patch's ring accesses take 5 ns
each, while both runs count their limits in core periods, so a shorter
core period leaves the accesses too little time. At the product's period
of 941 ps both runs pass (run 62). This stands as a weakness of the
testbench, which is locked for release 1.2 and was not changed.
