.. ===========================================================================
.. closure.rst    Strip rows, shift hops and repair buffering
.. ===========================================================================

==========================================================
Run record: closure of the strip (runs 23, 24, 28 to 37)
==========================================================

1. Placement legality at the strip
==================================

The floorplan of run 21 deleted every row between the south strip and the
band, so that the lane channels stayed plain. The row table then had a
vertical gap of 45 um. OpenROAD's ``check_placement``, which sign-off runs,
stopped on that database before giving a verdict:

.. code-block:: text

   rows: 1357
   Error: vector::_M_range_check: __n (which is 294) >= this->size() (which is 137)

Index 294 is a row of the band counted from the bottom of the core, and 137
is the number of row positions left in the table, so the check indexes its
row table by height while the table skips the gap.

The rows now cover the whole core. The row-cutting command cuts them at each
lane and SRAM, 1.08 um beside and 0.54 um (the lane gap) above and below, so
rows run on in the five channels. A hard placement blockage covers each
channel from the top of the south strip to the foot of the band, and the
taps that fell in the channels are removed (1,670 of them, since no cell
there needs a well tie). The SRAM grid's halo follows the cut. The same
check on the new final database (run 29) read 2,182 rows and reported no
fault, and sign-off's placement check passed in run 24, so the pending row
was removed.

The floorplan check now counts every standard cell, taps and fillers
included, that overlaps a channel or a partition, and the hard blockages
over the channels. A damaged copy of the placed strip, with one buffer moved
into the first channel, another under lane 0 and the first channel's
blockage removed, fails it (``make check-floorplan-rx-bad``):

.. code-block:: text

   FAIL channels     4.31 4.32 4.32 4.32 4.33 um, 3 faults {1 cells in channels} {1 cells under partitions} {4 channels under hard blockages of 5}

2. Repair buffering at the strip
================================

Run 28 repeated the strip's repair on global routes of the floorplan of run
21, once with the flow's call and once each with other settings, and listed
the nets that broke a limit before repair. Only 23 pins broke the slew limit
of 320 ps, nearly all ``SE`` pins of slice flops on the scan-enable net, and
no pin broke a capacitance or fanout limit. The router's repair nevertheless
buffered 5,065 nets, for four reasons that its log gives:

.. table:: nets repaired on global routes, run 28

   ========================================================= ============ ==========
   reason (router message)                                   flow's call  cures off
   ========================================================= ============ ==========
   slew limit (RSZ-0034)                                     9            9
   long wire (RSZ-0037)                                      2,813        0
   net into or over a hardened block, crosstalk (RSZ-9972)   4,972        0
   limit met too narrowly for routing (RSZ-9914)             977          20
   nets buffered                                             5,065        27
   buffers inserted                                          6,626        31
   worst setup slack before timing repair (ps)               -337.0       -6.2
   ========================================================= ============ ==========

The long-wire and block cases are the router's own crosstalk cures. No
sign-off limit asks for them: sign-off holds slew, capacitance and fanout to
the library's limits (320 ps of data slew at SS) and the clock slew to 60 ps
at TT, and sets no wire length. A maximum wire length of 150 or 400 um made
it worse (8,527 buffers), because routed nets are not cut for length alone
and the setting only adds long-wire cases, and with the cures off a limit of
300 um changed nothing. The cures are therefore turned off at the strip
(a hook of the tool set, described with the tools), and repair mends only
what breaks the library's limits, with no wire-length limit. The same cures
had also run inside timing-driven global placement, which kept 5,026
buffers (+25.7% of the cell area) before any limit was checked.

The strip's own cells by the step that made them are compared below, from
the final databases of run 30 (the flow of commit 5e7cfc5, rebuilt) and of
run 36 (``scripts/cell_census.py``).

.. table:: strip's own cells by origin, final databases

   ========================== ======== ============ ======== ============
   origin                     before   area (um2)   after    area (um2)
   ========================== ======== ============ ======== ============
   synthesized                17,128   2,915.0      17,030   2,902.5
   port buffers and MAC delay 2,668    256.7        2,677    242.9
   placement repair           4,574    452.1        1,210    119.0
   design repair              6,403    535.2        139      15.9
   timing repair rebuilds     0        0.0          31       3.8
   hold repair                274      22.8         306      24.5
   clock tree                 246      59.1         516      62.6
   lockup latches             16       3.5          16       3.6
   total                      31,309   4,244.4      21,925   3,374.8
   ========================== ======== ============ ======== ============

REPAIR_AFTER

3. Shift-mode hold between domains
==================================

Both shift constraint files set hold false paths between whole clock pairs.
That also took the scan inputs of the chain hops between domains out of
timing, so the half cycle of margin that each lockup latch gives was never
checked. The exceptions now end at the capturing registers' data pins other
than ``SI`` and ``SE``, and flat timing does the same for the lane clocks
that it adds at the top. ``scripts/scan_hops.tcl`` reports the worst hold
and setup into scan inputs for every launch and capture pair, at each level
alone and at the strip flat. The chain plan runs lane, core and ring flops
in that order, so no chain hops from core to lane or from ring to core.

.. table:: worst hold of chain hops at FF, shift (ps)

   ============= ============ ======================= ================ ================
   hop           level        before (old exceptions) after, run 31    after, run 37
   ============= ============ ======================= ================ ================
   lane to core  fec_lane     not timed               +5,006.0         +5,006.3
   core to ring  fec_lane     not timed               +5,010.6         +5,009.5
   core to ring  fec_rx       not timed               +5,021.1         +5,008.2
   lane to core  flat         not timed               +4,948.8         +4,945.1
   core to ring  flat         not timed               +4,985.7         +4,985.4
   core to lane  every level  no hop                  no hop           no hop
   ring to core  every level  no hop                  no hop           no hop
   ============= ============ ======================= ================ ================

No hop failed, so no hold buffer was added for shift. Run 31 also showed
that the narrowed exceptions no longer hide a bad hop. With the first
lockup latch of lane chain 0 turned into a buffer (``make
flat-timing-hop-bad``), flat timing in shift at FF failed on the four
lane-to-core hops, one in each partition:

.. code-block:: text

   shift  fast     hold                  -17.2        -54.8        4  FAIL
   FAIL flat_timing shift fast: 1 checks failed

Without its latch the hop launches on the rising edge of the lane clock,
which reaches the partition up to about 20 ps ahead of the core clock at
the hop's flops, so the scan input changes before the core flop's hold
window closes.

4. First sign-off of the new layouts (runs 23, 24, 32 and 33)
=============================================================

Run 23 passed every check of the partition but ``record``, because the
narrowed shift exceptions release hold at fewer endpoints (1,846 against the
1,870 recorded). Run 24 judged the strip of commit 790ef31 and failed three
items besides the partition's verdict and the record:

.. code-block:: text

   fail slew/func/TT: 77.924 ps (at most 60), u_slice7.spec_data[29]$_DFF_P_/CLK; 106 of 4932 pins over
   fail port_hold: 65 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_in_data[0], ...

The clock pins over the limit sat on the 13 leaf nets that also carry an
SRAM read clock. The SRAM's ``rclk`` pin loads 25 fF, and with the crosstalk
cures off nothing buffered those leaves any more, so a BUFx4 leaf drove
35 fF. Each SRAM read clock now has a BUFx8 of its own beside the pin, like
the write clock's inverter, and the leaf sees only its input.

The ``port_hold`` item came from the shift exceptions. At the strip the
partitions are timing models, whose ``ring_in_*``, ``ring_srst``,
``core_read`` and ``core_srst`` pins count as register data pins of the
ring and core clocks, so the exceptions also cut hold from the ring input
ports into the partitions. The exceptions now end at the D pins of flops
and latches only. A form with ``-through`` the D pins and ``-to`` the
capturing clock timed the same paths in the timer but matched no path in
the sign-off command's exception check, so ``-to`` the D pins stands.

Run 32 checked the first fix and found one hold miss at FF in both modes,
where a lockup latch feeds a falling-edge slice flop:

.. code-block:: text

   fail hold/func/FF: -0.001853 ns (at least 0), scan_lockup_51_0/Q to u_slice9.read_address[3]$_DFF_N_/SI; 1 of 11916 endpoints miss

Such a hop has only the latch's delay as hold margin. The ECO had repaired
it to 3 ps, and rerouting every net took 4.9 ps of that away, so the ECO now
repairs hold to 6 ps. Run 33 passed slack, electrical, placement, clocks,
constrained and exceptions on that layout.

.. table:: strip checks that failed, before and after

   ============================== ============================ ============================
   item                           before (run 24, 32)          after (run 33)
   ============================== ============================ ============================
   clock slew at TT               77.9 ps, 106 pins over 60    within 60 ps at every pin
   ports with hold cut            65 (``ring_in_*``)           0
   hold at FF, func and shift     -1.9 ps, 1 endpoint          +4.0 ps
   setup at SS                    +164.8 ps                    +161.5 ps
   ============================== ============================ ============================

5. Ring seam and the whole sign-off (runs 34 to 37)
===================================================

The ring ports were spread over each short edge together with the static
and scan pins, so ``ring_out_data[i]`` of one strip missed ``ring_in_data[i]``
of its neighbour by up to 2.7 um. The 65 ring pairs now share one stretch of
both edges bit for bit, and the floorplan check compares every pair. A copy
with ``ring_out_valid`` one track off fails it:

.. code-block:: text

   PASS ring_seam    65 ring pin pairs, 0 faults
   FAIL ring_seam    65 ring pin pairs, 1 faults ring_in_valid

Run 34 signed off the partition of commit 0a86b51 and run 36 the strip of
commit e9c7ca0, both with ``--record`` at 8 threads. A run of the strip at
0a86b51 (run 35) was stopped for the ring seam and judged nothing. Run 37
ran the project's own checks on the same layouts.

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing: setup and hold met in func and shift at slow, typical, fast
   PASS clock_tree_report: every lane and core clock within its insertion and skew targets
   PASS hold_buffers fec_rx: 5.59% of cell area, budget 10.0%
   PASS vt_mix: SLVT at most 35% of cells at every level
   PASS four_state: no control output unknown from the fourth edge after reset

The strip's figures against run 21, the last before this work, are below.

.. table:: strip before and after

   ================================== ================== ================
   figure                             run 21             run 36 or 37
   ================================== ================== ================
   verdict                            OPEN, one tool row PASS
   setup at SS, strip                 +46.9 ps           +130.2 ps
   hold at FF, strip                  +1.9 ps            +3.2 ps
   setup at SS, flat                  +46.9 ps           +64.8 ps
   hold at FF, flat                   +1.4 ps            +1.4 ps
   strip's own cells, placed          31,309             21,925
   strip's own cell area              4,244 um2          3,375 um2
   hold buffers, strip                4.4%               5.59%
   static drop, strip                 1.76%              1.69%
   ================================== ================== ================

The hold buffers' share rose because the cell area fell, while the MAC
delay cells stayed at 1,606. Hold stays thin at FF: 1.4 ps in the
partition, on a scan input of its elastic buffer, and 3.2 ps at the strip.
Run 37 shifted the strip's 16 chains but not the partition's 12 on its
final netlist, which ``make signoff`` has done only since commit 1ea8583
(all 12 passed when first run, and again in the release run). The
flat-timing check of a chain without its lockup latch (run 31) is not part
of ``make signoff``, because it takes a whole flat session, and was not
repeated on these layouts.
