.. ===========================================================================
.. lane_reset_word.rst    First lane word after a lane reset
.. ===========================================================================

================================================
Run record: first lane word after a lane reset
================================================

1. Fault
========

The interface datasheet, section 7, says that a domain is out of reset from
the fourth rising edge of its own clock after its reset input rises, and
that a lane word whose first bit is presented at that edge is taken while
one presented earlier is ignored. The aligner's valid pipeline carries that
rule: ``capture_valid`` and ``previous_valid`` clear in the lane reset, and a
word is taken only when both flops are set.

A copy of ``rtl/fec_aligner.sv`` with one line removed passed every check
of CI at commit 856408d:

.. code-block:: text

   rtl/fec_aligner.sv, line 64
   old: capture_valid  <= 1'b0;
   new: ;

With the line gone, ``capture_valid`` keeps its value through a lane reset.
After the first reset it is 1, so a lane reset in traffic leaves it set,
and the word presented at the third rising edge after release is taken. A
marker there makes the lane lock one lane period early. Every lane reset of
the testbench was released so that the fourth rising edge presents a
marker, which both the RTL and the faulty copy take, so no run told them
apart. The mutant draws of the sign-off command did not include this
fault: their counts are the same before and after the new check (section
3).

2. Check
========

Commit ad853a4 adds one check at the end of the lane_reset run. All four
lanes are reset together in traffic, and each is released half a lane
period after the edge three before a marker, so that the third rising edge
after release presents that marker. The RTL ignores it. Each lane then finds
the next marker and must read its offset with the lock bit clear in
``LANE_STATUS`` 100 lane edges after it, and the lanes lock one lane
period later. The run then waits for traffic from that marker on and checks
every lane healthy, the top's ``STATUS``, one more ``DESKEW_LOSSES`` and no
deskew timeout or sequence error. The check adds two lane periods to the
run, so its watchdog grows from 8 to 11 lane periods. The release 1.1 patch
of the testbench adds the same lines as before, on the moved context.

Run 146 built the bench with the sign-off command's simulator options,
once on the RTL and once on the copy with the line removed, and ran the
lane_reset run on both. On the faulty copy the new check failed at all four
lanes, and traffic came back one lane period early (from lane period 9,
against 10 on the RTL):

.. code-block:: text

   [15431.775 ns] lanes released so that the third rising edge presents the marker of period 8
   [17374.453 ns] speculative stream starts at codeword 9216 (lane period 9)
   BENCH ERROR at 17513.600 ns: lane 0 LANE_STATUS reads 00009601, expected 00009600 under mask 0000ff01
   BENCH ERROR at 17518.600 ns: lane 1 LANE_STATUS reads 00001e01, expected 00001e00 under mask 0000ff01
   BENCH ERROR at 17523.600 ns: lane 2 LANE_STATUS reads 00005801, expected 00005800 under mask 0000ff01
   BENCH ERROR at 17528.600 ns: lane 3 LANE_STATUS reads 00006f01, expected 00006f00 under mask 0000ff01
   BENCH FAIL: 4 errors in test lane_reset

On the RTL the run passed, and so did the other eleven runs:

.. code-block:: text

   [15431.775 ns] lanes released so that the third rising edge presents the marker of period 8
   [19302.562 ns] speculative stream starts at codeword 10240 (lane period 10)
   BENCH PASS

3. Runs
=======

CI on a fresh clone of commit ad853a4 passed in 23.9 minutes (1,436 s,
run 147), with the release run of the same commit beside it from its
start. Its bench, coverage and mutant checks gave the counts below, equal
to those of commit b4bbb9f (run 143).

.. table:: function checks of commit ad853a4, run 147

   ============= ================ ================ ================ ================
   configuration lines            branches         mutants, all     mutants, control
   ============= ================ ================ ================ ================
   partition     99.0%            97.7%            28 of 30         17 of 20
   strip         99.3%            98.4%            30 of 30         19 of 20
   ECO strip     99.3%            98.5%            30 of 30         19 of 20
   ============= ================ ================ ================ ================

The sign-off command noted at the strip that the twelve runs took 41 s in
all, against the 40 s that it asks for so that the netlist simulations and
mutants stay short. The note is not a failure, and the bench passed. That
run shared the machine with the release run and the two other function
checks. The lane_reset run itself took 4.7 s there.

A fresh clone of commit ad853a4 ran ``make signoff SIGNOFF_ARGS=--release``
at the Makefile's pinned eight threads, with CI beside it for its first
24 minutes (runs 148 to 151). It ended with status 0 after 173.8 minutes
(10,428 s), against 79.5 minutes for the same command on commit eee74fa
(runs 138 to 141). What took the rest of the time was not measured. The
sign-off command gave the same note of 41 s for the strip's twelve runs
there, and its mutant, netlist simulation and coverage checks each took
24 to 35 minutes of the run. The result lines are given below, without
the per-check lines. The final DEFs equal those of release 1.4 byte for
byte (md5 e4a5adad, c0edce48 and 7987fe0d), as did those of the layout of
commit 856408d on the same machine before the check was written (run
145), and each of the 53 figures that the sign-off record keeps equals
release 1.4's to its recorded digits.

.. code-block:: text

   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fec_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_rx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS hold_buffers fec_lane: 2.61% of cell area, budget 8.0%
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS four_state: no control output unknown from the fourth edge after reset
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast

CI on a second fresh clone of commit ad853a4, with no other run on the
machine, passed in 19.5 minutes (1,168 s, run 152), against the aim of 20
minutes. CI makes the three function checks at once, and there the
sign-off command noted that the ECO strip's twelve runs took 45 s in all,
over its 40 s. The twelve runs have not been timed alone on commit
ad853a4.

4. Not checked
==============

* The check releases the lanes at one place against the marker, with the
  marker at the third edge, at nominal clocks and in one run. Releases
  with the marker at the second edge or earlier are not checked, and
  neither is the first reset after power-up.
