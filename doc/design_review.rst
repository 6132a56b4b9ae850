.. ===========================================================================
.. design_review.rst    Findings of the plan reviews and their fixes
.. ===========================================================================

===========================
Migmatite-FEC design review
===========================

1. Scope
========

The plan of the receiver was reviewed twice before design work. Each finding
below is a fault shown with a concrete failing case. The fixes are carried
into the Migmatite-FEC receiver specification and the Migmatite-FEC receiver
interface datasheet. The last column of each table gives the runs of the
run table that cover the row and their result. For release 1.0, run 34 is
the whole sign-off run of ``fec_lane`` at commit 0a86b51, run 36 that of
``fec_rx`` at commit e9c7ca0, and run 37 holds the project's own checks of
the same layouts. Release 1.2 changed no RTL and laid out both levels
again. Its sign-off runs 79 (``fec_lane``) and 80 (``fec_rx``), both at
commit c73dde4, ended SIGNOFF PASS with the bench runs among their
checks, and its own checks in run 82 passed on the same layouts. Where a
row's result is a layout figure, release 1.2's figure is given beside
release 1.0's.

2. First review
===============

The findings of the first review are listed below. All ten are fixed.

.. list-table:: first review
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - run and result
   * - R1
     - high
     - Lane 0 leads lane 3 by 2.5 ns. Lane 3's head completes up to one word
       later after alignment, its second word one more, synchronization takes
       two to three and the deskew loop two. With 8 entries, lane 0's ninth
       write lands in entry 0 before the head is read, against a need of
       about 9.2 to 10.
     - ``EB_DEPTH`` is derived cycle by cycle (Migmatite-FEC receiver
       specification, section 6.3) and set to 10, the smallest value in the
       range of 6 to 10 that holds 2.5 ns at 100 ppm in either direction.
       The pointers use a one-bit-change code of 20 states, the wrap
       included.
     - Bench runs skew_fast and skew_slow at several phases, and skew_over
       just past the limit, where loss of deskew is reported and no data is
       corrupted.
     - Runs 34 and 36, bench: all twelve runs pass.
   * - R2
     - high
     - Choosing ``EB_DEPTH`` to come nearest a cell count picks 6 when
       synthesis comes in high (about 380 instances an entry). Six entries
       hold 0.94 ns of skew against 2.5 ns.
     - The least depth is set by function. The size target is corrected from
       measurement and is not reached by changing function.
     - Bench runs skew_fast and skew_slow at the committed depth. The
       measured partition size in the size table of the receiver
       specification (section 11).
     - Runs 34 and 36, bench pass. Measured size in section 11 of the
       specification (run 34).
   * - R3
     - medium
     - The top releases codeword N at a + 1 and reads head status that still
       shows N's second word at a + 3, so N + 1 is released at a + 4. One
       codeword leaves every three cycles (53 symbols a cycle) and the buffers
       overflow.
     - Each lane reports its fill level. The top subtracts the pop still in
       flight and releases the next codeword as soon as all four lanes show
       its first word, so codewords leave back to back.
     - Bench run workload, whose ``FIGURE symbols_per_cycle`` must read 80.
       Bench run skew_fast, with the lanes 100 ppm fast and no overflow.
     - Run 36: ``bench_symbols_per_cycle`` 80, goal met. Run 80 (release
       1.2): 80.
   * - R4
     - high
     - Four partitions of 97 um with 4 um channels span the full 400 um and
       sit on the south edge. The 800 SerDes ports, the lane clocks, resets
       and ring ports have no top-level site for the port buffer that the
       electrical check needs, and no route.
     - A strip of top-level rows along the south edge holds the port buffers.
       Plain channels run at the west and east ends, the ring ports sit at the
       ends of the top band, and the die grows at 5:1 to 420 x 84 um.
     - Floorplan check (``scripts/check_floorplan``) for pin sides,
       keep-outs and the strip. Sign-off of ``fec_rx``, electrical check.
     - Floorplan check of the layout of run 36: passes. Runs 36 and 80:
       electrical check passes.
   * - R5
     - medium
     - The outline is sized from the first synthesis and the flops are
       swapped to ``SDFH`` afterwards. 2,750 flops gain 0.073 um2 each
       (200 um2), so an outline drawn at 58% places at 62.5% before the clock
       tree, hold buffers and repair.
     - The partition outline is sized from the netlist after the scan swap,
       with the growth measured at the first placement, and the die is
       redrawn around it.
     - Floorplan check (``scripts/check_floorplan``), placed utilization of
       each partition after scan insertion and after routing.
     - Run 34 (release 1.0): 65.1% routed, from 57.5% sized after the scan
       swap. Run 79 (release 1.2): 63.2% routed.
   * - R6
     - medium
     - The MAC needs 40 ps of hold and the uncertainty adds 10 ps. At FF an
       ``SDFH`` clock to output of 34.5 ps and a BUFx2 into 2 fF give 47 ps
       with the early derate, so every MAC output misses hold. The top's
       ports had no hold budget.
     - The top's hold budget has an output line of 3%. The port buffer of
       each MAC output is a delay cell, so one cell serves both purposes.
     - Sign-off of ``fec_rx``, hold at FF and TT on ``mac_*``. Hold-buffer
       report by cause.
     - Run 36 (release 1.0): hold met at FF and TT in both modes. Its
       hold-buffer report: MAC delay cells 4.86% of the strip against 3%
       planned, total 5.59% of 10%. Run 80 (release 1.2): hold met at every
       corner in both modes, +29.1 ps at the MAC ports at FF. Run 82,
       hold-buffer report: MAC delay cells 4.83%, total 6.21% of 10%.
   * - R7
     - medium
     - Scan on ASAP7 needs about 0.28 hold buffers a flop. For 2,750 flops in
       a partition that is 2.1% of cell area against a line of 1%, and 3.0%
       at the top against 1%.
     - The shift line is 2.5% in each partition and 3% at the top.
     - Hold-buffer report by cause after the first routed pass. Scan shift
       simulation through every chain.
     - Release 1.0, layouts of runs 34 and 36: shift 3.01% in each
       partition (2.5% planned) and 0.67% at the strip (3%), totals 5.00%
       and 5.59%. Release 1.2, run 82: shift 0.48% and 0.59%, totals 2.56%
       and 6.21%. Shift simulation passes through the strip's 16 chains in
       run 37 and the partition's 12 in release 1.0's release run (run
       40), and through both in run 82.
   * - R8
     - high
     - Lane 2 is reset alone with its write pointer at 6 (Gray 0101). The
       reset takes it to 0000, two bits change at once, and the running core
       side can sample 7, or a fill of 13 of 8, and read unwritten entries. A
       core reset alone leaves a fill of 11. A ring read of lane 2 during its
       reset waits or returns a torn value.
     - A reset of either side clears the elastic buffer as a whole, because
       each side sees the other's reset through its own reset synchronizer.
       The read side reports the lane empty, reloads its pointer from the
       synchronized write pointer, and the top deskews again before any
       output is valid. A ring access to a domain in reset is answered at
       once with RESET.
     - Bench runs lane_reset, core_reset and ring_reset, each resetting one
       domain alone in mid-traffic, with an access in the first cycle after
       the reset ends.
     - Runs 34 and 36, bench: lane_reset, core_reset and ring_reset pass.
   * - R9
     - medium
     - After a core reset the SRAM read address trails the write address, so
       for about 9 cycles the slices read entries that hold old beats, scan
       data or nothing. Valid and last taken from the SRAM then raise
       ``mac_chk_valid`` on stale beats or leave it unknown.
     - Valid and last travel in a resettable flop pipeline beside the SRAM.
       The SRAM carries only the codeword sequence number, which the slice
       compares with the descriptor's.
     - Bench run core_reset. Gate-level simulation from random and all-ones
       starts. Four-state simulation, in which no control output is unknown
       after reset.
     - Runs 36 and 80: bench core_reset and gate-level simulation pass. Runs
       37 and 82: four-state simulation passes.
   * - R10
     - medium
     - Falling-edge read address copies swapped to the rising-edge ``SDFH``
       launch on the SRAM's own edge and lose the half-cycle margin. A hop
       from a rising to a falling flop in a chain copies its neighbour, so the
       chain is one short. In shift the lane-to-core crossings become hold
       paths with about 450 ps of tree difference.
     - Falling-edge flops become ``SDFL``. A change of edge in a chain is
       treated as a change of domain and gets a lockup latch. The crossing
       bounds of ``func`` also stand in ``shift``, and their hold exceptions
       end at the D pins that the crossings reach, so every chain hop stays
       timed for hold.
     - Scan shift simulation through every chain, with each chain's length
       checked. Sign-off, hold in ``shift``.
     - Run 37: shift simulation through the strip's 16 chains and the hop
       check pass, and release 1.0's release run (run 40) shifted the
       partition's 12. Run 82: shift simulation through both levels' chains
       and the hop check pass. Runs 34, 36, 79 and 80: hold in ``shift``
       met at every corner.

The first review also worked through the following and found them sound: the
shuffle, the lane weights and Horner step for roots alpha^0 to alpha^3, the
closed-form cases (D is non-zero for every double error), both latency
budgets, the half-cycle SRAM clocking, the synchronous resets of equal depth,
and lockup latches on chain hops from lane to core.

3. Second review
================

The cases of the second review are listed below. All six are fixed.

.. list-table:: second review
   :header-rows: 1
   :widths: 5 7 24 28 18 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - run and result
   * - C1
     - high
     - The switch places 144 receivers on one register ring, and all of them
       answer the same node addresses, so a request cannot select a port.
     - ``fec_rx`` has a tied ``port_id`` input, and the number of each node
       is {``port_id``, node}. Requests for another port are forwarded
       unchanged.
     - Bench run registers.
     - Runs 34 and 36, bench registers: pass.
   * - C2
     - high
     - Deskew has no way out when the lanes lock on different markers, or
       when one lane loses lock while the others hold marker heads.
     - While every lane is up, a held marker head is discarded when its
       lane shows 9 words. Loss of lock or an overflow in any lane sends the
       top back to hunting. While a lane is down, the other lanes hold their
       marker heads, overflow and drop words up to their next marker, and
       the deskew runs again on the marker at which that lane relocks.
     - Bench runs skew_over, relock, and lane_reset, in which the reset lane
       locks on a later marker than the others.
     - Runs 34 and 36, bench: skew_over, relock and lane_reset pass.
   * - C3
     - high
     - A skew of 2.5 ns is 2.66 words, more than the two words of a
       codeword, so a tag on each codeword's first word can align the lanes
       one codeword apart.
     - A separate ``marker`` tag marks the first word after each marker, and
       deskew starts only when all four heads carry it.
     - Bench runs skew_fast and skew_slow, which deskew again after a core
       reset with 2.5 ns of lane skew, and core_reset.
     - Runs 34 and 36, bench: skew_fast, skew_slow and core_reset pass.
   * - C4
     - high
     - The worst-case buffer need is 10.16 entries against 10 (skew 2.66,
       word phase 1, second word 1, synchronization 3, deskew loop 2, creep
       0.5).
     - A codeword is released once all four first words are visible, which
       saves one entry, and one marker in 2049 words cuts the creep to about
       0.2 word. That count left out the read pointer's return to the write
       side (2 periods), so the release decision is also taken from the
       lanes' registered status with no register of its own, which saves one
       period. The need is then 9.86 of 10 entries (Migmatite-FEC receiver
       specification, section 6.3).
     - Bench runs skew_fast and skew_slow.
     - Runs 34 and 36, bench: skew_fast and skew_slow pass.
   * - C5
     - medium
     - A lane reset in the middle of a codeword leaves the top with part of
       that codeword.
     - A started codeword always completes with both beats, and is flagged
       uncorrectable when any of its words was lost.
     - Bench run lane_reset.
     - Runs 34 and 36, bench lane_reset: pass.
   * - C6
     - medium
     - The top's share of the drop limit (2.0%) leaves out the partitions'
       current, which also flows through the top's grid.
     - The top's sign-off drop check adds to each partition instance the
       power of that partition's own sign-off run on the sustained
       workload, so the partitions' current is carried.
     - Sign-off of ``fec_rx``, static IR drop.
     - Runs 36 and 80: static drop 1.69% of the supply, within 2.0%.

4. Review of the ring node crossings
====================================

Release 1.3 changes two crossings of the ring nodes, and release 1.4 the
``CONTROL`` handshake once more. The cases that led to the changes are
listed below. All three are fixed.

.. list-table:: ring node crossings
   :header-rows: 1
   :widths: 5 7 24 28 18 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - run and result
   * - X1
     - high
     - ``lane2_clk`` stops low, ``lane2_rst_n`` falls 1 ns later, and a
       read of lane 2's ``LANE_STATUS`` follows. The node learns of the
       reset only through registers on the stopped clock, so it keeps the
       request and answers nothing, and every later request to it is
       forwarded unanswered. A read of the top's ``STATUS`` with
       ``core_clk`` stopped before ``core_rst_n`` falls hangs the same way.
     - Each read handshake's flag for a far side in reset is set at once
       by the far reset, which the reset synchronizer's output asserts
       with no clock edge, and is still released by the far clock. The
       read is answered RESET in 7 ring cycles.
     - Bench runs lane_reset and core_reset, which end with these reads.
     - Run 109: both runs fail on the RTL before the fix, with no response.
       Runs 111, 112 and 115, bench: both pass.
   * - X2
     - medium
     - A write of ``CONTROL`` = 0x004 over 0x003 on a running lane. The
       three bits of ``miss_limit`` crossed to ``lane_clk`` through separate
       synchronizers, so for one lane cycle the aligner could see 0, 1 or 2
       and drop a lock at a marker with one flipped bit, which both the old
       and the new limit keep.
     - ``CONTROL`` crosses through a request and acknowledge handshake
       that carries a held copy, taken whole at one lane edge. The held copy
       changes only after its acknowledge has crossed back.
     - The crossing check, which verifies the synchronized request and the
       qualified copy. No simulation of the RTL shows the race.
     - Run 106: crossings of the placed partition pass. Run 111: pass.
   * - X3
     - medium
     - Lane k's ``CONTROL`` is written 0x103 (``hunt_hold``), and
       ``ring_rst_n`` falls 100 to 500 ns later and stays low for several
       lane periods. In some phases of the handshake the node started no
       copy while the reset lasted, so the lane kept ``hunt_hold`` and the
       top delivered nothing until the release. The same reset loaded the
       held copy while a copy could be crossing.
     - The request has no reset and takes the inverse of the synchronized
       acknowledge, so copies run on through a ring reset and carry 0x3.
       The held copy loads only when the handshake is idle. A lane reset
       clears the acknowledge, and the lane takes no copy at its first
       edge out of reset.
     - Bench run ring_reset, six trials at six phases of the handshake,
       and the crossing check.
     - Run 125: three trials of six fail on the RTL of release 1.3. Run
       126: pass. Runs 127 to 129, bench: pass at all three
       configurations.
