.. ===========================================================================
.. integration.rst    Outline, pins, clocks, power and test of the strip
.. ===========================================================================

============================================
Migmatite-FEC receiver integration datasheet
============================================

1. Design
=========

``fec_rx`` is a hard macro of 413.208 x 82.620 um that lies between the
SerDes quad to the south and the port MAC to the north. It holds four
hardened lane partitions (``fec_lane``, 97.632 x 44.010 um) in a row above
a strip of port buffers, and a band of thirteen SRAMs, slices and the
decoder above them. The strip routes on M1 to M7 and takes its supply on
its M7 straps. The switch places 144 strips side by side on one register
ring.

The ports and their behaviour are defined in the Migmatite-FEC receiver
interface datasheet. This datasheet gives what the chip needs to place,
clock, supply, reset and test the strip.

The current release is 1.3. It changes the RTL of the ring nodes alone,
and all three configurations were laid out again from it by the unchanged
flow. Its partition and strip were signed off in runs 111 and 112 at
commit f7c9f59, and its ECO strip in run 115 at commit 3573e82, with the
project's own checks and the hand-off views on the same layouts in run
116 at commit 3573e82. A fresh clone of commit 31d8ea2 rebuilt the three
final layouts byte for byte (run 118). Release 1.3 has had no release run.
Where release 1.3's runs measured a figure, the sections below give it,
in places beside release 1.2's (runs 79 to 82) for comparison. A figure
that release 1.3's runs did not measure names its release and run, and
the few that still rest on runs of release 1.0 say so (section 10).
Sections 11 to 13 give what releases 1.1, 1.2 and 1.3 changed for the
chip.

2. Outline and pins
===================

2.1 Outline
-----------

The regions of the strip are listed below, in um from its south-west
corner. Cells keep 0.54 um from every edge.

.. table:: regions of fec_rx

   ================= ============================== ===========================================
   region            place                          content
   ================= ============================== ===========================================
   die               0 to 413.208, 0 to 82.620      aspect ratio 5.001 : 1
   south strip       full width, y 0.54 to 3.78     port buffers of the SerDes, lane clock,
                                                    lane reset and lane scan ports
   lane N            x 4.848 + 101.952 N, y 4.32,   ``u_laneN``, 97.632 x 44.010 um,
                     N = 0 to 3                     lane 0 westmost
   channels          4.31 to 4.33 um wide           routing only, beside and between the lanes
   band              full width, y 48.87 to 82.08   SRAMs, slices, decoder at the centre
                                                    (x 190.40 to 222.80), ring and static
                                                    port buffers at both ends
   ================= ============================== ===========================================

The partitions block M1 to M5 over their outline, and the top crosses them
on M6 and M7.

2.2 Pins
--------

Every signal pin lies on the die edge, on M5 on the north and south edges
and on M4 on the west and east edges. The order of each edge is listed
below, west to east on the long edges and south to north on the short
ones.

.. table:: pins of fec_rx by edge

   ======= ========================================================== =================== ==============
   edge    pins in order                                              span (um)           pitch (um)
   ======= ========================================================== =================== ==============
   south   under lane N: ``scan_in[12N]`` to ``scan_in[12N+11]``,     x 5.052 to 102.252  0.432
           ``laneN_rx_data[0]`` to ``[99]``, ``laneN_rst_n``,         for lane 0, then
           ``laneN_clk``, ``laneN_rx_data[100]`` to ``[199]``,        101.952 a lane
           ``scan_out[12N]`` to ``scan_out[12N+11]``
   north   ``mac_spec_data[i]`` and ``mac_chk_data[i]`` side by        x 0.636 to 190.284  0.192 to 0.240
           side, bits 0 to 447
   north   ``mac_spec_valid``, ``mac_spec_last``, ``core_clk``,        x 192.444 to        about 4.05
           ``core_rst_n``, ``mac_chk_valid``, ``mac_chk_last``,         220.764
           ``mac_chk_corrected``, ``mac_chk_uncorrectable``
   north   ``mac_spec_data[i]`` and ``mac_chk_data[i]``, bits 448     x 222.924 to        0.240 to 0.288
           to 799                                                     412.524
   west    ``ring_in_valid``, ``ring_in_data[0]`` to ``[63]``          y 49.068 to 71.916  0.336 to 0.384
   west    ``ring_clk``, ``ring_rst_n``, ``port_id[0]`` to ``[7]``,    y 72.252 to 81.900  0.336 to 0.384
           ``scan_enable``, ``test_mode``, ``scan_in[48]`` to
           ``[55]``, ``scan_out[48]`` to ``[55]``
   east    ``ring_out_valid``, ``ring_out_data[0]`` to ``[63]``        y 49.068 to 71.916  0.336 to 0.384
   east    ``scan_in[56]`` to ``[63]``, ``scan_out[56]`` to ``[63]``   y 72.396 to 81.756  0.624
   ======= ========================================================== =================== ==============

Each south pin stands right under the partition pin that it feeds, so lane
N's clock pin is at x 53.868 + 101.952 N, at the centre of its lane. The
MAC bits spread evenly over the stretch of band that their slice owns, and
the checked bit i is 0.19 to 0.29 um east of the speculative bit i. Each
``ring_in`` pin stands at the height of the ``ring_out`` pin of the same
bit (section 3). The pin shapes are 0.024 x 0.084 um.

3. Abutment and the register ring
=================================

The strips stand side by side, west to east, with their SerDes quads to the
south and the MAC to the north. The register ring runs through them in the
same order: ``ring_out_valid`` and ``ring_out_data`` of each strip drive
``ring_in_valid`` and ``ring_in_data`` of the next strip to the east. The
ring's west port of the first strip and east port of the last connect to
the chip's ring ends. Each strip's ``port_id`` is tied to its place on the
ring, 0 to 143, so that the node numbers {``port_id``, node} are distinct.
``ring_clk`` and ``ring_rst_n`` are not chained. Each strip takes its own
from the chip at its west edge.

The ring pins of two abutted strips meet pin to pin. Each ``ring_out`` pin
on the east edge has the same layer, shape and height as the ``ring_in``
pin of the same bit on the west edge, and both touch the die edge, so the
pairs below join at the seam and the 65 nets of a seam need no route of
the chip. The heights are those of the final layout, the same in release
1.0 (run 36), release 1.2 (run 80) and release 1.3 (run 112), and the
strip's floorplan check compares every pair (item ``ring_seam``).

.. table:: ring pin pairs at a seam

   ================================ ================================ ==================== =======
   east edge of the western strip   west edge of the eastern strip   y (um)               layer
   ================================ ================================ ==================== =======
   ``ring_out_valid``               ``ring_in_valid``                49.068               M4
   ``ring_out_data[i]``             ``ring_in_data[i]``              49.404 to 71.916,    M4
                                                                     i = 0 to 63, pitch
                                                                     0.336 to 0.384
   ================================ ================================ ==================== =======

The strip budgets 2.5 ns of the 5 ns ring period on each side of a seam
(section 5), so the ``ring_clk`` skew between two neighbours must fit in
the slack that the two strips leave. In release 1.3 (run 112, fec_rx
sign-off) the strip left the slack below in ``func``. Each figure is that
of the worst of the 65 ports. The two sides of a seam add.

.. table:: ring port slack, release 1.3, run 112

   ================ ================ ============= ============
   ports            check            SS (ps)       FF (ps)
   ================ ================ ============= ============
   ``ring_out_*``   setup            2,270.8       2,360.6
   ``ring_in_*``    setup            1,924.6       2,135.7
   ``ring_out_*``   hold             107.1         58.8
   ``ring_in_*``    hold             108.6         54.5
   ================ ================ ============= ============

Because the pins meet, a seam adds no wire of its own. The western
strip's ``ring_clk`` may therefore lag the eastern one's by up to 4.19 ns
at SS, and the eastern strip's clock may lag the western one's by at most
113.3 ps at FF (112.8 ps on the slacks of release 1.2, run 80).

A strip whose ring is in reset ignores ``ring_in`` and holds
``ring_out_valid`` low from the first rising ``ring_clk`` edge after
``ring_rst_n`` falls, which cuts the ring for every strip east of it. A
message on ``ring_out`` when the reset falls is still taken by the next
strip at that edge.

4. Clocks
=========

The strip's clock pins are listed below. The SerDes inputs are timed
against the lane clock at its pin, and every other port against the mean
arrival of its clock at the strip's registers.

.. table:: clocks of fec_rx

   ============= ============ ======= ======== ==========================================================
   clock         pin          func    shift    the chip's tree must
   ============= ============ ======= ======== ==========================================================
   ``laneN_clk`` south, under 941 ps  10 ns    arrive with ``laneN_rx_data`` so that the SerDes window
                 lane N                        of 60 to 380 ps after the clock edge holds at the pins
   ``core_clk``  north,       941 ps  10 ns    clock the MAC's flops later than the strip's pin by the
                 centre                        strip's mean core insertion, at every corner, and keep
                                               the duty cycle within 45% to 55%
   ``ring_clk``  west         5 ns    10 ns    reach every strip on one ring with the same arrival
   ============= ============ ======= ======== ==========================================================

In ``shift`` one tester clock drives all six clock pins, and the strip is
timed with their edges coinciding at the pins.

The SRAMs write on the falling edge of ``core_clk``, and their read enable
and address leave falling-edge registers, so these paths have half a
period. The chip must deliver ``core_clk`` to the strip's pin with a high
time of 45% to 55% of the period (423.5 to 517.5 ps in ``func``), at every
corner, and the tester clock in ``shift`` likewise. The constraints allow
exactly this much, 47 ps in ``func`` and 500 ps in ``shift``. With the
allowance counted, the least half-cycle slack of release 1.3 is 134.7 ps
of setup at SS, on the paths into the SRAMs' write port, and 362.7 ps of
hold at FF (run 116). In release 1.2 it was 155.5 ps of setup at SS and
361.9 ps of hold at FF (run 82). These paths end or start at the SRAM
pins, so their slacks are estimates (section 9). A duty cycle outside the
range spends that slack first.

The mean arrival of each clock at the registers of each level in release
1.3 is given below, with the spread from the earliest to the latest
register. Each register counts midway between its early and late
arrival. The partition's figures count from its own pins, and the top's
from the strip's pins, with the partitions as their timing models. The
figures are those of ``func``, and ``shift`` gave the same means. The
hand-off constraints carry the means as reference pins (section 10.1).

.. table:: clock arrival at the registers, release 1.3

   ================ ============ ============= ============= =============== ==================
   clock            level        mean, SS (ps) mean, FF (ps) spread, SS (ps) run
   ================ ============ ============= ============= =============== ==================
   ``lane_clk``     ``fec_lane`` 154.6         91.2          150.3 to 160.1  111 (fec_lane
                                                                             sign-off)
   ``core_clk``     ``fec_lane`` 134.7         80.3          131.9 to 142.7  111 (fec_lane
                                                                             sign-off)
   ``ring_clk``     ``fec_lane`` 113.2         72.3          111.6 to 114.2  111 (fec_lane
                                                                             sign-off)
   ``core_clk``     ``fec_rx``   248.5         148.3         240.8 to 262.3  112 (fec_rx
                                                                             sign-off)
   ``ring_clk``     ``fec_rx``   262.8         158.4         256.0 to 265.5  112 (fec_rx
                                                                             sign-off)
   ================ ============ ============= ============= =============== ==================

The insertion and skew through both levels at once, from each clock pin
of the strip to every register of the top and of the four partitions, are
given below. They are late arrivals at SS with the constraints' derate, so
they stand above the means of the table before. The sinks, arrivals, means
and skews are those of release 1.3, measured in run 116 (own checks) on
the netlists and extraction of runs 111 and 112, where the four lane
clocks gave the same figures to 0.1 ps. The column of release 1.2 gives
the latest arrival and the skew that run 82 measured on the layouts of
runs 79 and 80. In both releases every lane and core clock met its
targets.

.. table:: clock insertion through both levels, SS, release 1.3 (run 116) and release 1.2 (run 82)

   ======================= ======= =============== ========= ========= ============== ============= ============
   clock                   sinks   arrival (ps)    mean (ps) skew (ps) release 1.2,   target (ps)   verdict
                                                                       latest, skew
                                                                       (ps)
   ======================= ======= =============== ========= ========= ============== ============= ============
   ``laneN_clk``           3,028   188.0 to 205.9  200.9     17.8      208.3, 21.1    350, skew 80  pass
   ``core_clk``            6,998   251.3 to 280.6  267.0     29.4      274.3, 25.6    600, skew 100 pass
   ``core_clk`` at SRAMs   13      315.3 to 323.8  320.6     8.5       325.3, 8.5     none          not judged
   ``ring_clk``            926     244.7 to 283.2  269.9     38.5      286.5, 31.3    none          reported
   ======================= ======= =============== ========= ========= ============== ============= ============

In both releases the ``core_clk`` sinks are 4,758 of the top and 560 in
each partition. The ``ring_clk`` spread comes from the partitions, whose
mean arrival runs from 246.5 ps in ``u_lane0``, nearest the west pin, to
276.5 ps in ``u_lane3`` in release 1.3, and ran from 257.2 ps in
``u_lane0`` to 284.7 ps in ``u_lane1`` in release 1.2.

Flat timing of both levels together met setup and hold in ``func`` and
``shift`` at SS, TT and FF in both releases. In release 1.3 (run 116) its
worst slacks were 116.0 ps of setup at SS and 8.1 ps of hold at FF, both
inside a partition. In release 1.2 (run 82) they were 116.7 ps of setup at
SS and 7.8 ps of hold at FF, the hold inside a partition.

The MAC and SerDes ports leave the margins that follow, which are all that
the chip's tree and routes may take. In release 1.3 the MAC outputs hold
by 29.7 ps beyond the MAC's 40 ps at FF at the strip (run 112) and by
28.7 ps at the ECO strip (run 115). Sign-off times that hold against the
early arrival of the budget's reference pin, which lies before the pin's
mean of early and late arrival. On the layouts of release 1.2 it lay
10.1 ps (strip) and 10.3 ps (ECO strip) before the mean at FF, so the
MAC's flops could be clocked at most 19.0 ps (strip) and 18.2 ps (ECO
strip), plus the least wire delay, later than the strip's mean core
arrival (Run record: MAC port hold estimate, run 100). That offset was not
measured on the layouts of release 1.3, so the allowance of release 1.3
is not given here. A chip that times the hand-off constraints in OpenSTA
reads the same reference pin the same way.

The other margins are those of run 112 (fec_rx sign-off) in ``func``. The
strip's mean core arrival is 248.5 ps after the pin at SS and 148.3 ps at
FF. The MAC outputs leave 214.8 ps of setup at SS (``mac_chk_data[689]``),
so the MAC's flops may be clocked at most that much earlier than the mean
arrival. Sign-off counts that setup from the reference pin's late arrival,
which lies after the pin's mean (Run record: MAC port hold estimate,
section 5), so the margin from the mean is smaller by half the pin's
spread between early and late arrival at SS, which was not measured. The
SerDes inputs keep 424.8 ps of setup and 14.5 ps of hold slack at SS
(21.1 ps at FF) inside the window of 60 to 380 ps, which bounds the
mismatch that the chip may add between ``laneN_clk`` and
``laneN_rx_data``. In release 1.2 (run 80) the MAC outputs left 223.8 ps
of setup at SS, and the SerDes inputs 411.8 ps of setup and 19.6 ps of
hold at SS (26.2 ps at FF).

5. Port budgets
===============

The budgets of the strip's ports are listed below by mode. Delays count from
the clock named, at its pin for the SerDes inputs in ``func`` and at the
mean arrival at the strip's registers otherwise. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs see 4 fF. The rows marked locked are the
specification's limits, which the constraints may tighten but never
loosen.

.. table:: port budgets of fec_rx

   ========================== ======== ============== ============= ============ ======
   ports                      mode     clock          min (ps)      max (ps)     locked
   ========================== ======== ============== ============= ============ ======
   ``laneN_rx_data``          func     ``laneN_clk``  input 60      input 380    yes
                                       at its pin
   ``laneN_rx_data``          shift    ``laneN_clk``  input 60      input 380    no
   ``mac_*``                  func     ``core_clk``   output -40    output 425   yes
   ``mac_*``                  shift    ``core_clk``   output -40    output 425   no
   ``ring_in_*``              func     ``ring_clk``   input 0       input 2500   yes
   ``ring_in_*``              shift    ``ring_clk``   input 0       input 2500   no
   ``ring_out_*``             func     ``ring_clk``   output 0      output 2500  yes
   ``ring_out_*``             shift    ``ring_clk``   output 0      output 2500  no
   ``scan_in[0]`` to ``[47]`` func     ``laneN_clk``  input 0       input 100    no
   ``scan_in[48]`` to         func     ``core_clk``   input 0       input 100    no
   ``[63]``
   ``scan_out``               func     ``ring_clk``   output 0      output 100   no
   ``scan_in``, ``scan_out``  shift    as in func     0             2500         no
   resets, ``port_id``        both     none           no hold       941 from     no
                                                                    the pin
   ========================== ======== ============== ============= ============ ======

An output budget is the time that the chip takes outside, so the MAC's
flops get 425 ps of wire and setup after the mean edge, and must hold
40 ps. The scan ports carry a nominal 100 ps in ``func``, where they are
idle. ``scan_enable`` and ``test_mode`` are held by case analysis in each
mode and have no budget. The partitions' budgets lie inside the strip and
are met by its sign-off.

6. Power grid
=============

6.1 Straps
----------

The grid of the strip is listed below. Rails follow the rows of the south
strip and the band, and the lanes carry their own.

.. table:: power grid of fec_rx

   ========== ========== ========== ========== ========= ========== ===========================================
   layer      direction  width (um) spacing    pitch     offset     extent
   ========== ========== ========== ========== ========= ========== ===========================================
   M1, M2     east-west  0.018      n/a        row       on rows    every row of the top
   M5         north-     0.120      0.072      5.4       0.3        the top's rows, stopped at the lanes
              south
   M5         north-     0.120      0.072      2.16      1.0        over each SRAM, to its M4 supply pins
              south
   M6         east-west  0.288      0.096      5.4       0.513      whole die, landing on the lanes' M5 straps
   M7         north-     0.544      0.160      10.8      5.4        whole die, the strip's supply pins
              south
   ========== ========== ========== ========== ========= ========== ===========================================

Each lane has M1 and M2 rails and M5 straps of 0.120 um at 0.072 um
spacing, 5.4 um pitch and 0.3 um offset, which are its supply pins.

The supply pins are 38 pairs of M7 straps, VSS at x 5.668 + 10.8 k and VDD
at x 6.372 + 10.8 k (k = 0 to 37, west edges), each 0.544 um wide and
running from y 0.531 to 82.089 (VDD) or 82.197 (VSS). The chip's grid must
land on every pair from above. Because 413.208 um is not a whole number of
10.8 um pitches, the pairs of two abutted strips do not continue one pitch
across the seam (the phase moves by 2.808 um a strip), so a grid above must
not rely on one.

6.2 Static drop
---------------

The static drop limit is 3% per rail, shared between the levels because
their drops add. A partition may drop 1.0% from its M5 straps, and the top
2.0% from its M7 straps, with the partitions' current included. On the
limits the two levels take the whole 3%, and nothing is left to the chip's
grid above the M7 pins. The drops measured with ideal supplies at each
level's pins are given below for releases 1.3 and 1.2.

.. table:: static drop, worst rail

   ============ ===== ============================ ============================ ============================
   level        limit release 1.3                  release 1.2                  worst place
   ============ ===== ============================ ============================ ============================
   ``fec_lane`` 1.0%  0.21% (1.46 mV), VSS 0.21%,  0.24% (1.70 mV), VDD 0.22%,  lane clock buffers, VDD in
                      run 111                      run 79                       1.3, VSS in 1.2
   ``fec_rx``   2.0%  1.69% (11.8 mV), VDD 1.55%,  1.69% (11.8 mV), VDD 1.55%,  VSS, at the SRAM of slice 1
                      run 112                      run 80
   ============ ===== ============================ ============================ ============================

In release 1.3 the two worst figures add to 1.90%, which bounds the drop
at any cell and leaves 1.10% of the 3% to the chip's grid (1.93% and
1.07% in release 1.2). The partition's two rails differ by less than
0.001% in release 1.3. The power that the drop was computed from is
listed below, on the sustained workload at TT, from the power report of
each sign-off run. The SRAMs are the macro group less the four
partitions, and the top's own cells are the clock, sequential and
combinational groups.

.. table:: power on the sustained workload, TT (mW)

   ======================== ============= =============
   part                     release 1.2   release 1.3
   ======================== ============= =============
   one ``fec_lane``         8.16, run 79  8.12, run 111
   four partitions          32.7, run 80  32.5, run 112
   thirteen SRAMs           128.2, run 80 128.2, run 112
   the top's own cells      15.2, run 80  15.2, run 112
   ``fec_rx`` in all        176.0, run 80 175.9, run 112
   ECO strip in all         175.7, run 81 175.6, run 115
   ======================== ============= =============

The strip's sign-off carries each partition at the figure of its own run.
Each SRAM counts with what its typical-only Liberty gives plus the 4 mW
that the sign-off limits add for it, so the SRAM power is an estimate, and
so is the strip's total.

7. Resets
=========

The strip has one active-low reset a domain. Each asserts its domain's reset
synchronizer and distribution register at once, and may be asserted alone
and at any time, with or without its clock. The outputs of a domain are
registers, so a reset reaches them at the first rising edge of the domain's
clock after the reset pin falls, and with the clock stopped they hold their
values until its first edge. A MAC beat on the ports when ``core_rst_n``
falls is still taken by the MAC at that edge, so a codeword may lack its
second beat. Each reset is released through a two-stage reset synchronizer
and the distribution register in its domain, and the release needs the
domain's clock.

.. table:: resets of fec_rx

   =============== ======== ============================================ =================================
   reset           domain   synchronized                                 out of reset, after the pin rises
   =============== ======== ============================================ =================================
   ``laneN_rst_n`` lane N   in partition N, on its lane and core sides   4th rising edge of ``laneN_clk``
   ``core_rst_n``  core     once in the top, then to every partition as  4th rising edge of ``core_clk``
                            ``core_srst`` at equal depth
   ``ring_rst_n``  ring     once in the top, then as ``ring_srst``       4th rising edge of ``ring_clk``
   =============== ======== ============================================ =================================

No order between the resets is needed. Each side of an elastic buffer sees
the other side's reset through a synchronizer of its own, and the strip
deskews again before ``mac_spec_valid`` rises. The chip must keep to the
following:

* ``port_id`` must be tied to the strip's place on the ring, a constant,
  before any reset is released and for as long as the strip is powered.
  Its paths to the ring nodes are bounded to one period only so that they
  settle after power-up, so a change while the strip operates is not
  timed. The testbench reads ``NODE_ID`` of every node with ``port_id``
  tied to ``B4`` and, in another run, to its complement ``4B`` (runs 45
  and 46 of release 1.0.1).
* ``scan_enable`` and ``test_mode`` are held low before any reset is
  released and for as long as the strip operates.
* A reset may change at any time against its clock. The strip bounds its
  own path from each reset pin to every synchronizer to 941 ps, so the
  chip's reset nets have no timing to meet at the pins.
* The ring resets of all strips on one ring are released together, because
  a strip in ring reset cuts the ring (section 3).
* In ``test_mode`` the synchronizers pass each reset straight through, so
  the reset pins reach the flops without a synchronizer. The test program
  must hold every reset pin high (not asserted) from before
  ``scan_enable`` rises until after it falls, whenever it shifts. The
  strip's crossings of the reset pins are left untimed for hold in
  ``shift`` on this condition. The scan shift simulation holds
  ``lane0_rst_n`` to ``lane3_rst_n``, ``core_rst_n`` and ``ring_rst_n``
  at 1, with ``test_mode`` and ``scan_enable`` at 1, and the partition's
  holds its ``lane_rst_n`` at 1 and its ``core_srst`` and ``ring_srst`` at
  0 (section 8).

8. Scan chains
==============

The strip has 64 scan chains. Chains 12k to 12k + 11 run through lane
partition k, and chains 48 to 63 through the top. Each chain runs through
its clock domains in a fixed order, and each change of domain or edge
passes a lockup latch. Every scan flop (``SDFH`` or ``SDFL``) has only an
inverting output, so a chain with an odd number of flops delivers its data
inverted. The reset synchronizer flops are left off the chains. The chains
of release 1.3 are listed below, from the stitch reports of the layouts of
runs 111 and 112. Their clocks, lockup latches and pins are those of
releases 1.0 and 1.2. Release 1.2 changed the order of the flops inside
each chain (section 12.2), and release 1.3 the length and inversion of
lane chains 12k, 12k + 1, 12k + 10 and 12k + 11 and of top chain 61
(section 13.2).

.. table:: scan chains of fec_rx

   ================ ======= ============================================= ======= ======== =====================================
   chains           flops   clocks, in order                              lockups inverted pins
   ================ ======= ============================================= ======= ======== =====================================
   12k, 12k + 1     313     ``lanek_clk``, ``core_clk``, ``ring_clk``     2       yes      south, under lane k: ``scan_in`` at
                                                                                           the west end, ``scan_out`` at the
                                                                                           east end
   12k + 2 to       312     ``lanek_clk``, ``core_clk``, ``ring_clk``     2       no       as above
   12k + 11
   48 to 55         307     ``core_clk``, ``ring_clk``                    1       yes      west, y 76.524 to 81.900
   56 to 60         307     ``core_clk``, ``ring_clk``                    1       yes      east, y 72.396 to 81.756
   61 to 63         306     ``core_clk``, ``ring_clk``                    1       no       east, as above
   ================ ======= ============================================= ======= ======== =====================================

The chains hold 14,984 lane flops and 4,909 top flops, 19,893 in all. The
lane chains' ``scan_in`` pins run from x 5.052 + 101.952 k to
9.804 + 101.952 k and their ``scan_out`` pins from x 97.500 + 101.952 k to
102.252 + 101.952 k. The top chain's lockup latch sits between its
rising-edge and falling-edge core flops, and the falling-edge core flops
pass to the ring without one.

In release 1.3 the scan shift simulation shifted a pattern through each of
the strip's chains 48 to 63 on its final netlist in run 116. Every chain
passed, which needs the pattern back after as many shift cycles as the
table above gives flops, and inverted where that table says. The strip's simulation takes the
partitions as stubs. The partition's 12 chains were shifted on its final
netlist by the same check (``make shift-lane-final``) after its sign-off
run 111 and before run 116, outside the numbered runs. They returned the
pattern after 313 cycles inverted on chains 0 and 1, and after 312 cycles
on chains 2 to 11, and all 12 passed. In release 1.2 the chains of the
partition and the strip passed the same check in run 82, and those of
all three configurations in the release run (run 86). In run 116 the
ECO strip's chains 48 to 63 passed the same check, after 315 and 314
shift cycles.

The chain hops between clock domains were timed in ``shift`` at FF at
each level alone and at the strip flat. In release 1.3 (run 116) every hop
met setup and hold, with the least hold slack 4,942.2 ps, on the
lane-to-core hops of ``u_lane0`` at the strip flat, and the least setup
slack 785.2 ps, on the top's core-to-ring hops. In release 1.2 (run 82)
the least hold slack was 4,944.6 ps, on the lane-to-core hops of
``u_lane1`` at the strip flat, and the least setup slack 780.2 ps, on the
top's core-to-ring hops.

In shift, ``test_mode`` and ``scan_enable`` are high, all six clock pins
take one 100 MHz tester clock, and the tester holds every reset pin high
(section 7). The tester
must drive ``scan_in`` within 2.5 ns after the clock edge and sample
``scan_out`` no earlier than 2.5 ns before the next one.

9. Caveats
==========

* The SRAMs have a typical-only Liberty, timed with a 10% derate, so every
  figure that involves the SRAM pins is an estimate, and so is the SRAM
  power (section 6.2).
* The kit has no GDS of the SRAM. The strip's GDS holds each SRAM as an
  empty macro.
* The half-cycle SRAM paths hold only while ``core_clk`` keeps the duty
  cycle of section 4, which the chip's clock must meet and the strip
  cannot check.
* The MAC output setup margin of section 4 is sign-off's slack, counted
  from the reference pin's late arrival. Its value from the mean arrival
  was not measured.
* The lane chains were shifted in the partition's netlist alone, and the
  strip's shift takes the partitions as stubs, so these runs did not shift
  a lane chain through the strip's south pins (section 8).
* In every release the DRC deck ran on a sample of windows, 36 of the
  partition's 50 and 76 of the strip's 378 (runs 34 and 36 of release 1.0,
  79 and 80 of release 1.2, 111 and 112 of release 1.3), and 76 of the
  ECO strip's 378 (runs 81 and 115).
  Markers of the rules that the kit's own blocks also break were not
  judged. The kit has no LVS deck, so the GDS of both levels was traced
  from metal to the cells' pins, with no device extracted.
* The flow's extraction was compared with sign-off's in total capacitance
  and resistance (run 102) and on one MAC path (run 100) on the layouts of
  release 1.2, and not on those of release 1.3. The slack differences of
  section 10.3 are release 1.0's.
* No item failed in the sign-off runs 111, 112 and 115 of release 1.3,
  nor in the own checks and hand-off timing of the partition and the
  strip in run 116. The ECO strip's first sign-off of release 1.3
  (run 114) failed its levels item alone, which found no sign-off run of
  the partition that had judged the partition's GDS, and run 115 signed
  off the same layout again. No item failed in runs 79 to 86 of release
  1.2.

10. Hand-off views
==================

``make handoff`` gathers the views of both levels for the chip into
``build/handoff/fec_lane/`` and ``build/handoff/fec_rx/`` (``build`` being
replaced by the folder that ``BUILD`` names, where given). It first brings
the routed levels, their GDS and the lane's timing views up to date, as
``make signoff`` does, and takes the parasitics from the sign-off run of
each level, which must have read the same final DEF. Nothing in these
folders is committed. ``make handoff-lane`` and ``make handoff-rx`` make
one level each, and ``make handoff-timing`` times each level from its
views alone (section 10.6). The ECO strip's views are gathered into
``build/handoff/fec_rx_eco/`` by the same target (section 11.3) and timed
alone by ``make handoff-timing-eco``.

10.1 Views
----------

The views of each level are listed below, with ``LEVEL`` standing for
``fec_lane`` or ``fec_rx``. The stage databases, their DEFs and the GDS
are links to the flow's own files in ``build/LEVEL/``. The other views are
written or copied into the hand-off folder.

.. table:: hand-off views of each level

   ================ ============================================ ============================================
   view             files in build/handoff/LEVEL/                contents
   ================ ============================================ ============================================
   stage databases  ``STAGE.odb``, ``STAGE.def`` for STAGE =     database and DEF at the end of each stage,
                    floorplan, pdn, place, cts, route, final     final being the routed and repaired layout
   layout           ``LEVEL.gds``                                final GDS with the kit's cells, and at the
                                                                 top the lanes' GDS merged in
   abstract         ``LEVEL.lef``                                pins, obstructions over M1 to the top
                                                                 routing layer, VDD and VSS pins
   timing models    ``LEVEL.slow.lib``, ``LEVEL.typical.lib``,   SS, TT and FF models of the ``func`` mode
                    ``LEVEL.fast.lib``
   timing models    ``LEVEL.shift.slow.lib``,                    SS, TT and FF models of the ``shift`` mode
                    ``LEVEL.shift.typical.lib``,
                    ``LEVEL.shift.fast.lib``
   netlists         ``LEVEL.v``, ``LEVEL.pg.v``                  final netlist, without and with supply pins
   parasitics       ``LEVEL.slow.spef``,                         the sign-off extraction of the final layout
                    ``LEVEL.typical.spef``, ``LEVEL.fast.spef``  for SS, TT and FF
   constraints      ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``      plain SDC of each mode, written from the
                                                                 final layout with every port budget resolved
   manifest         ``MANIFEST.txt``                             size and SHA-256 of every view
   ================ ============================================ ============================================

The ``.odb`` files can be read by the router alone (Migmatite-FEC tools,
section 4.3), so other tools take the DEF with the kit's LEF. The lane's
supply pins are its M5 straps and the top's its M7 straps (section 6.1).

The project's own SDC files source the sign-off tool's helper, which sets
each port budget against the mean clock arrival at the level's registers.
The hand-off SDC files need no helper. They are written by the router's
``write_sdc`` from the final database with propagated clocks and with all
three corners loaded, so that each budget stands as ``-clock CLOCK
-reference_pin PIN``, where PIN is the register clock pin nearest the
clock's mean arrival at every corner. In the hand-off constraints of
release 1.3 (run 116) each pin stands within 0.2 ps of each corner's mean,
the farthest being the ECO strip's ``core_clk`` pin at 0.18 ps off at SS
and at FF. In those of release 1.2 (run 82) each pin stood within 0.1 ps,
except the ``ring_clk`` pins of the strip and the ECO strip, which stood
up to 0.85 ps and 0.99 ps off, both at FF. A clock that reaches no
register of the level (the lane clocks at the strip) keeps
``-clock CLOCK`` alone. ``set_driving_cell`` names the cell alone, which
every corner's Liberty has. Each file holds plain SDC commands alone, with
object queries as their only nested commands, and names no file. One
file of a mode serves all three corners.

10.2 Timing models
------------------

Each level has a timing model of each mode at each corner. A chip-level
analysis reads the model of the mode that it times, one corner a session,
and never both modes' models at once, because both hold one cell named
after the level. The models are listed below.

.. table:: timing models of each level

   ======= ============================ ========================= =====================================
   mode    files                        libraries                 timed at chip level
   ======= ============================ ========================= =====================================
   func    ``LEVEL.slow.lib``,          ``LEVEL_slow``,           functional operation, 941 ps clocks
           ``LEVEL.typical.lib``,       ``LEVEL_typical``,        and the 5 ns ring clock
           ``LEVEL.fast.lib``           ``LEVEL_fast``
   shift   ``LEVEL.shift.slow.lib``,    ``LEVEL_shift_slow``,     scan shift, one 10 ns tester clock
           ``LEVEL.shift.typical.lib``, ``LEVEL_shift_typical``,  on every clock pin
           ``LEVEL.shift.fast.lib``     ``LEVEL_shift_fast``
   ======= ============================ ========================= =====================================

Each model is written in a session of its own, with that corner's Liberty
alone loaded, from the constraints of its mode without their
``set_driving_cell`` lines, with propagated clocks and on the flow's final
extraction. A model from a session with several corners would give the
fast corner the slow clock-to-output delays, and a driving cell in the
constraints would be counted into every arc. The top's model is written
with each lane as the lane's model of the same mode and corner, so the
arcs of ports that enter or leave a lane (``laneN_rx_data``,
``laneN_rst_n``, the lane scan chains) run through the partition to its
registers.

The ``scan_in`` and ``scan_out`` arcs are the same in both models, because
the kit's scan flops check SI whatever SE holds. The ``shift`` models
differ in the reset arcs, which then pass the synchronizers' test bypass,
and in the top's minimum period of ``core_clk``, which comes from the
half-cycle SRAM paths under the tester clock's duty-cycle allowance. In
the strip's models of release 1.3 (run 116) the reset arcs differed by
up to 18.3 ps at SS (the setup of ``ring_rst_n`` to ``ring_clk``), and
the top's minimum period was 1,575 ps at SS in ``shift`` against 811 ps
in ``func``, so a ``shift`` model would fail a 941 ps clock. In those of
release 1.2 (run 82) the setup of ``laneN_rst_n`` to ``core_clk``
differed by 57.9 ps at SS, and the periods were 1,550 ps and 785 ps.
``scan_enable`` and ``test_mode`` have no arc in either model, because
both modes hold them by case analysis, so neither the models nor the
strip's sign-off time a change of ``scan_enable`` between shift and
capture.

The models leave out path exceptions that name ``-to`` or ``-through``,
which in these constraints are the clock-to-clock maximum delays and hold
exceptions of the crossings. A model is therefore at worst tighter than
its level's sign-off. The hand-off refuses lane views made from an earlier
stage (``LANE_VIEW_STAGE`` other than final).

The strip's own checks read the partition in ``shift`` as listed below.

.. table:: partition view in the strip's checks of shift

   =================================== ====================================================
   check                               partition view in ``shift``
   =================================== ====================================================
   sign-off of the strip               ``func`` model of each corner, the same in both
                                       modes
   the strip's flow                    ``func`` model of each corner. The flow reads the
                                       ``func`` constraints alone and does not time shift
   chain hops, strip alone             ``func`` model of FF
   chain hops, strip flat              final netlist and extraction of the partition
   flat timing                         final netlist and extraction of the partition
   clock trees through both levels     final netlist and extraction of the partition, in
                                       ``func`` alone
   SRAM half-cycle paths               ``func`` model of each corner, in both modes
   hold buffers by cause               ``func`` model of SS, to read the layout, with no
                                       timing
   the strip's ``shift`` model         ``shift`` model of the same corner
   hand-off timing of the strip        ``func`` model, and the ``shift`` model in a second
                                       session
   =================================== ====================================================

In ``shift`` the strip's hand-off timing gave the same worst figures with
either partition model, at every corner in releases 1.3 (run 116) and
1.2 (run 82). Flat timing reads both netlists with
their extraction and covers what no model holds:

* the partitions' inner paths with their clocks arriving through the
  strip's tree, where the worst setup and hold of both levels lie in
  release 1.3 (run 116),
* the exceptions that name ``-to`` or ``-through``, the crossings' bounds
  and hold exceptions among them, which the models leave out and flat
  timing sets again for every lane clock,
* the chain hops between clock domains inside the partitions, with the
  lockup latches' hold margin,
* the insertion and skew from the strip's clock pins to every register of
  both levels.

10.3 Parasitics
---------------

The hand-off SPEF files are the sign-off command's own extraction of the
final layout, copied from the sign-off run of the level once its report
shows that it read the same final DEF and that its parasitics check
passed. A chip analysis on these files therefore times each level as it
was signed off. The flow's own extraction, on which the flow and the
timing models work, is not handed off. On the layouts of release 1.2
(run 102) it carries 10.0% more capacitance than sign-off's in the
partition and 5.6% more at the strip (5.8% at the ECO strip), with 1.4 to
1.8% less resistance, as on those of release 1.0 (run 44). On release
1.0's layouts it read up to 8.4 ps less setup and up to 1.6 ps more hold
(run 44). The slacks were not timed on the flow's extraction of release
1.2, and neither the totals nor the slacks were compared on the layouts
of release 1.3.

The ASAP7 kit has one set of extraction rules, which holds a single model,
and has no per-corner rules. The three files of a level are identical byte
for byte, and all difference in delay between corners comes from the
Liberty. The files are kept per corner so that a flow that reads one a
corner finds each.

The top's SPEF holds the top's nets alone, with the lanes and SRAMs as
cells. Flat timing of the strip reads the lane's SPEF once for each of
``u_lane0`` to ``u_lane3`` below the top's.

10.4 Netlists
-------------

``LEVEL.v`` is the final netlist as the flow writes it. ``LEVEL.pg.v`` is
the same netlist with ``VDD`` and ``VSS`` ports and every cell's, SRAM's
and lane's supply pins connected. Both leave out the tap and filler cells,
which hold no devices and of which the kit's cell netlists have no filler.

10.5 Manifest
-------------

``MANIFEST.txt`` has one line a view: the file, its size in bytes, its
SHA-256 and, for a link, the build file that it points to. It is written
again on every call. A view that cannot be made must be given with its
reason on make's command line or in ``scripts/handoff.mk``, as
``handoff_reason.LEVEL.VIEW=REASON``, and the manifest then lists the
reason in its place. Any other view that is missing fails the target.
In release 1.3 (run 116) every view was made, 27 for the partition, 27
for the strip and 21 for the ECO strip, which has three stage databases,
as in the release run of release 1.2 (run 86).

10.6 Timing from the views alone
--------------------------------

``make handoff-timing`` times each level in OpenSTA from its hand-off
folder and the kit's Liberty alone, with the SRAM's Liberty and, at the
strip, the partition's hand-off model. ``make handoff-timing-eco`` does
the same for the ECO strip. In release 1.3 (run 116) every object of the
constraints matched at the partition and the strip, and the worst slacks
of every mode and corner came within 1.5 ps of the sign-off runs 111 and
112, and those of the ECO strip within 0.5 ps of its run 115. The worst slacks of the partition and the strip in run 116 are given
below for each mode and corner, beside those of the sign-off runs on the
same layouts. The strip's rows read the partition's ``func`` model, as
its sign-off does.

.. table:: worst slack from the hand-off views and in sign-off, release 1.3, run 116 (ps)

   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========
   level      mode   corner setup    setup    hold     hold     output   output   output   output
                                                                setup    setup    hold     hold
                            views    sign-off views    sign-off views    sign-off views    sign-off
   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========
   fec_lane   func   SS     +87.1    +85.6    +11.9    +13.2    +112.0   +113.5   +44.4    +45.8
   fec_lane   func   TT     +141.3   +140.6   +11.7    +11.6    +135.1   +135.8   +26.7    +27.8
   fec_lane   func   FF     +172.6   +172.7   +5.4     +5.4     +148.1   +148.0   +17.1    +17.1
   fec_lane   shift  SS     +242.3   +240.8   +11.9    +13.2    +7,126.6 +7,126.6 +44.4    +45.8
   fec_lane   shift  TT     +325.9   +325.2   +11.7    +11.6    +7,171.6 +7,171.6 +26.7    +27.8
   fec_lane   shift  FF     +372.2   +372.3   +5.4     +5.4     +7,198.0 +7,197.9 +17.1    +17.1
   fec_rx     func   SS     +134.7   +134.7   +14.5    +14.5    +214.2   +214.9   +77.6    +77.4
   fec_rx     func   TT     +195.8   +195.8   +14.5    +14.5    +300.4   +300.8   +52.3    +51.9
   fec_rx     func   FF     +230.4   +230.4   +8.8     +8.8     +348.6   +348.9   +30.0    +29.7
   fec_rx     shift  SS     +379.0   +379.0   +14.5    +14.5    +7,163.9 +7,164.3 +77.6    +77.4
   fec_rx     shift  TT     +513.6   +513.6   +14.5    +14.5    +7,246.9 +7,247.4 +52.3    +51.9
   fec_rx     shift  FF     +583.1   +583.1   +8.8     +8.8     +7,293.9 +7,294.3 +30.0    +29.7
   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========

Every difference in the table lies on a path that starts or ends at a
port, whose budget counts from a reference pin. A hand-off file uses one
pin at all three corners, chosen on the router's extraction, where
sign-off picks one a corner on its own (section 10.1). The partition's
port paths differ most at SS and least at FF. In release 1.2 (run 82)
the worst setup and hold came within 0.7 ps of sign-off and the output
figures within 1.0 ps.

Two settings belong to the chip's session and not to the constraints. In
``shift``, OpenSTA takes the conditional arc of a clock gate whose SE is
held at 1, which has a falling edge alone, and loses the clock behind the
partition's 11 gates. Holding SE at 0 on those gate pins, as flat timing
does, keeps the clock. In release 1.0 the partition's lane clock
reference pin lay behind such a gate.

11. Release 1.1
===============

Release 1.1 adds the four lane counters ``SYMBOL_ERRORS_LANE0`` to
``SYMBOL_ERRORS_LANE3`` at top node addresses 0x0B to 0x0E (interface
datasheet, section 6.4). They are made as an ECO on the routed strip of
release 1.0, so the partitions, their views and everything that the
sections above give for the partition are unchanged. This section gives
what differs for the strip (Run record: release 1.1 strip ECO).

11.1 Outline, pins and supply
-----------------------------

Ports, pin shapes, pin order, die and core are those of release 1.0. The
sign-off command's frozen check compared them with the 1.0 final layout in
run 62 and found them unchanged, and found no 1.0 cell moved or resized.
Sections 2, 3, 5 and 6 hold for release 1.1 with the figures of release
1.0, and section 4 with those of 11.4.

11.2 Scan chains
----------------

The 128 new flops are rising-edge ``core_clk`` scan flops, eight on each
top chain, between two rising-edge core flops of that chain. The lane
chains are unchanged. The top chains of release 1.1 are given below.

.. table:: top scan chains of release 1.1

   ================ ======= ============================================= ======= ======== ======================
   chains           flops   clocks, in order                              lockups inverted pins
   ================ ======= ============================================= ======= ======== ======================
   48 to 55         315     ``core_clk``, ``ring_clk``                    1       yes      west, as in section 8
   56 to 61         315     ``core_clk``, ``ring_clk``                    1       yes      east, as in section 8
   62, 63           314     ``core_clk``, ``ring_clk``                    1       no       east, as in section 8
   ================ ======= ============================================= ======= ======== ======================

Each chain gained an even number of flops, so each delivers its data
inverted exactly where it did in release 1.0. The top chains hold 5,038
flops, and all chains 20,006. The shift simulation of the final netlist
returned the pattern of each of chains 48 to 63 after the number of
cycles above, with the inversion above (run 63).

11.3 Hand-off views
-------------------

``make handoff`` also gathers the views of the release 1.1 strip into
``build/handoff/fec_rx_eco/``, with the file names of section 10.1
(``fec_rx.gds``, ``fec_rx.lef`` and so on). The stage databases are
``edit``, ``route`` and ``final``. The views are written by the same
scripts as those of release 1.0, from the ECO's final database and its
sign-off run. The LEF keeps the pins and outline of release 1.0, and every
other view is new. A chip took the release 1.0 partition's views for both
releases 1.0 and 1.1. Release 1.2 gives new views of all three (section
12.1).

11.4 Timing and clocks
----------------------

The worst slacks and clock figures of the release 1.1 strip, from its
sign-off run 62 and the project's own checks in run 63, are given below
beside release 1.0 (runs 36 and 37).

.. table:: strip figures of releases 1.0 and 1.1

   ==================================== ============= ============= =======
   figure                               release 1.0   release 1.1   run
   ==================================== ============= ============= =======
   setup at SS, strip                   +130.2 ps     +131.7 ps     62
   hold at FF, strip                    +3.2 ps       +5.0 ps       62
   setup at SS, flat                    +64.8 ps      +64.8 ps      63
   hold at FF, flat                     +1.4 ps       +1.4 ps       63
   core clock insertion, latest         277.8 ps      286.6 ps      63
   core clock skew at the registers     27.4 ps       35.8 ps       63
   core clock slew, worst pin at TT     27.9 ps       34.5 ps       62
   static IR drop                       1.69%         1.69%         62
   SRAM half-cycle paths                met           met           63
   ==================================== ============= ============= =======

In release 1.1 the worst flat paths lay inside a partition and did not
change. The mean core clock arrival at the strip's port registers, against
which the port budgets of section 5 count, came 1.5 ps later at SS
(250.1 ps against 248.6 ps) and 0.8 ps later at FF, and the ring clock's
moved by 0.1 ps. The new flops reach the core tree through 11 leaf
buffers of their own, each beside an existing leaf and driven from that
leaf's parent net.

12. Release 1.2
===============

Release 1.2 lays out the partition and the strip again from the same RTL,
netlists and floorplans, with the scan hops ordered once more on the built
clock tree and hold repaired to a margin of 5 ps at sign-off (Run record:
release 1.2 hold margin). It then applies the release 1.1 ECO to the new
strip by the same scripts. This section gives what differs for the chip.

12.1 Outline, pins and supply
-----------------------------

Ports, pin shapes, pin order, die and core, the partition's outline and
channels and the SRAM sites are those of release 1.0. The partition's LEF,
floorplan and placement are byte for byte those of release 1.0, and the
strip's floorplan too, because the flow changes begin at the clock tree.
Sections 2, 3, 5 and 6 hold as written, each figure with its release. The
views of section 10 are new for all three configurations, and a chip must
take them as a set, since the strip's tree was balanced against the
partition's new timing models.

12.2 Scan chains
----------------

The chain count, the lengths, the clocks in order, the lockup latches and
the inversion of every chain are those of releases 1.0 and 1.1
(section 11.2). The chains are stitched by location after global
placement, as before, and each run of a chain (its flops of one clock
and edge) keeps its members and its first and last flop. The order
inside each run now comes from the clock tree stage, where
``flow/scan/reorder.tcl`` keeps the flops of one clock leaf together,
nearest flop next, and goes from each leaf to the one whose hop loses
least hold by an estimate from the early arrivals at FF, so
that few hops capture on a clock that arrives later than their launch
clock. A chip's test program must take the order of a run from the
hand-off netlist of release 1.2, not from an earlier release. The strip's
chains of release 1.2 begin and end on other flops than those of release
1.0, because its placement followed the partition's new timing models.

The chains of release 1.2 are listed below, from the stitch reports of
the layouts of runs 79 to 81.

.. table:: scan chains of release 1.2

   ================ ============ ======= ======= ======== ==========================================
   chains           level        flops   lockups inverted clocks, in order
   ================ ============ ======= ======= ======== ==========================================
   12k to 12k + 9   fec_lane     312     2       no       ``lanek_clk``, ``core_clk``, ``ring_clk``
   12k + 10, 12k+11 fec_lane     311     2       yes      ``lanek_clk``, ``core_clk``, ``ring_clk``
   48 to 61         fec_rx       307     1       yes      ``core_clk``, ``ring_clk``
   62, 63           fec_rx       306     1       no       ``core_clk``, ``ring_clk``
   48 to 61         fec_rx_eco   315     1       yes      ``core_clk``, ``ring_clk``
   62, 63           fec_rx_eco   314     1       no       ``core_clk``, ``ring_clk``
   ================ ============ ======= ======= ======== ==========================================

The pins of each chain are those of section 8.

12.3 Hand-off views
-------------------

``make handoff`` writes the views of all three configurations again, with
the file names of sections 10.1 and 11.3. ``make handoff-timing`` times
the partition and the strip from their views alone, and ``make
handoff-timing-eco`` the release 1.1 strip of release 1.2, each against
its own sign-off run. In run 82 every object of the constraints matched,
and the worst setup and hold of every mode and corner came within 0.7 ps
of sign-off's, and the output figures within 1.0 ps. The worst figures of
the ECO strip, which release 1.1 had not timed from its views, are given
below.

.. table:: worst slack of the ECO strip from its hand-off views beside sign-off, run 82 (ps)

   ====== ================== ================== ================== ==================
   mode   setup, SS          hold, FF           output setup, SS   output hold, FF
          views / sign-off   views / sign-off   views / sign-off   views / sign-off
   ====== ================== ================== ================== ==================
   func   +145.0 / +145.0    +7.8 / +7.8        +209.3 / +208.3    +27.7 / +28.4
   shift  +300.1 / +300.1    +7.8 / +7.8        +7,162.6 /         +27.7 / +28.4
                                                +7,162.6
   ====== ================== ================== ================== ==================

12.4 Timing and clocks
----------------------

The worst slacks and clock figures of release 1.2, from its sign-off runs
79 to 81 and the own checks of run 82, are given below beside the earlier
release: release 1.0 (runs 34, 36 and 37) and, for the ECO strip, release
1.1 (run 62). Hold is at FF in both modes.

.. table:: figures of release 1.2 beside the earlier release

   ==================================== ============= ============= ========
   figure                               earlier       release 1.2   run
   ==================================== ============= ============= ========
   setup at SS, partition               +64.8 ps      +83.4 ps      79
   hold at FF, partition                +1.4 ps       +7.8 ps       79
   setup at SS, strip                   +130.2 ps     +155.5 ps     80
   hold at FF, strip                    +3.2 ps       +9.1 ps       80
   setup at SS, ECO strip               +131.7 ps     +145.0 ps     81
   hold at FF, ECO strip                +5.0 ps       +7.8 ps       81
   setup at SS, flat                    +64.8 ps      +116.7 ps     82
   hold at FF, flat                     +1.4 ps       +7.8 ps       82
   MAC port hold at FF, strip           +25.3 ps      +29.1 ps      80
   lane clock insertion, skew           207.5, 20.1   208.3, 21.1   82
                                        ps            ps
   core clock insertion, skew           277.8, 27.4   274.3, 25.6   82
                                        ps            ps
   ==================================== ============= ============= ========

The MAC outputs now hold by 29.1 ps beyond the MAC's 40 ps at FF, against
25.3 ps in release 1.0, and by 28.4 ps at the ECO strip. Measured from the
mean core arrival, the allowance of section 4 for the MAC's flops is
19.0 ps at the strip and 18.2 ps at the ECO strip (run 100). Port budgets count from the
mean clock arrivals at the registers, which the hand-off constraints of
release 1.2 carry, so a chip must take those constraints with the views.

13. Release 1.3
===============

Release 1.3 changes the RTL of the ring nodes alone. A lane node's
``CONTROL`` now crosses to the lane clock through a request and
acknowledge handshake that carries a held copy, and a read of a lane or
core register while that domain's reset is asserted is answered RESET
even with that domain's clock stopped (interface datasheet, sections 1
and 6.4). The flow, its settings and the constraints are unchanged but
for comments. All three configurations were laid out again from the new
RTL by that flow, the partition and the strip from synthesis on. The
release 1.1 ECO was then applied to the new strip by the same scripts,
with its frozen table and cell bounds taken again from the new patch
report, which adds 758 cells and removes 231. This section gives what
differs for the chip (Run record: ring node crossings).

13.1 Outline, pins and supply
-----------------------------

Ports, pin shapes, pin order, die and core, and the partition's outline
and channels are those of earlier releases. The pins of the final
layouts of runs 111 and 112 were compared with sections 2, 3, 6.1 and 8,
and each edge's pins, layers, order, span and pitch, the south pins under
the partition pins that they feed, the ring pin pairs, the lanes' places
and channels and the 38 supply pairs agree with them. The ECO strip's
frozen check found its ports, pins, pin order and outline unchanged
against the new strip (run 115). Sections 2, 3, 5 and 6 hold as written,
each figure with its release. The views of section 10 are new for all
three configurations, and a chip must take them as a set, since the
strip's tree was balanced against the partition's new timing models and
the hand-off constraints name reference pins of the new layouts.

13.2 Scan chains
----------------

The chains are stitched and ordered by the flow of release 1.2
(section 12.2), on the new placement and clock trees. The partition's
chains hold four flops more than in release 1.2 and the top's one flop
fewer. Chains 12k and 12k + 1 now have an odd number of flops and
deliver their data inverted, and chains 12k + 10 and 12k + 11 and chain
61 of both strips have an even number and no longer do. A chip's test
program must take the order of every chain and its inversion from the
hand-off netlists of release 1.3. The chains of release 1.3 are listed
below, from the stitch reports of the layouts of runs 111, 112 and 115.

.. table:: scan chains of release 1.3

   ================ ============ ======= ======= ======== ==========================================
   chains           level        flops   lockups inverted clocks, in order
   ================ ============ ======= ======= ======== ==========================================
   12k, 12k + 1     fec_lane     313     2       yes      ``lanek_clk``, ``core_clk``, ``ring_clk``
   12k + 2 to       fec_lane     312     2       no       ``lanek_clk``, ``core_clk``, ``ring_clk``
   12k + 11
   48 to 60         fec_rx       307     1       yes      ``core_clk``, ``ring_clk``
   61 to 63         fec_rx       306     1       no       ``core_clk``, ``ring_clk``
   48 to 60         fec_rx_eco   315     1       yes      ``core_clk``, ``ring_clk``
   61 to 63         fec_rx_eco   314     1       no       ``core_clk``, ``ring_clk``
   ================ ============ ======= ======= ======== ==========================================

The pins of each chain are those of section 8. The chains hold 19,893
flops at the strip and 20,021 at the ECO strip. The shift simulation
passed every chain of the strip in run 116 and every chain of the
partition before it (section 8).

13.3 Hand-off views
-------------------

``make handoff`` wrote the views of all three configurations again in
run 116, with the file names of sections 10.1 and 11.3, and made every
view (section 10.5). ``make handoff-timing`` timed the partition and the
strip from their views alone against their sign-off runs 111 and 112.
Every object of the constraints matched, and the views came close to
sign-off. At the strip the worst setup and hold of every mode and corner
equalled sign-off's to 0.1 ps and the output figures came within 0.6 ps.
At the partition all came within 1.5 ps, the largest on port paths at
SS (section 10.6). The worst setup at SS and hold at FF from the views
are given below beside sign-off. ``make handoff-timing-eco`` timed the
ECO strip's views alone in the same run against its sign-off run 115,
and every figure came within 0.5 ps.

.. table:: worst slack from the hand-off views beside sign-off, release 1.3, run 116 (ps)

   ============ ====== ========== ========== ========== ==========
   level        mode   setup, SS  setup, SS  hold, FF   hold, FF
                       views      sign-off   views      sign-off
   ============ ====== ========== ========== ========== ==========
   fec_lane     func   +87.1      +85.6      +5.4       +5.4
   fec_lane     shift  +242.3     +240.8     +5.4       +5.4
   fec_rx       func   +134.7     +134.7     +8.8       +8.8
   fec_rx       shift  +379.0     +379.0     +8.8       +8.8
   fec_rx_eco   func   +117.3     +117.3     +6.9       +6.9
   fec_rx_eco   shift  +273.7     +273.7     +6.9       +6.9
   ============ ====== ========== ========== ========== ==========

The sign-off figures are those of runs 111, 112 and 115.

13.4 Timing and clocks
----------------------

The worst slacks and clock figures of release 1.3, from its sign-off runs
111, 112 and 115 and the own checks of run 116, are given below beside
those of release 1.2 (section 12.4). Hold is at FF in both modes.

.. table:: figures of release 1.3 beside release 1.2

   ==================================== ============= ============= ========
   figure                               release 1.2   release 1.3   run
   ==================================== ============= ============= ========
   setup at SS, partition               +83.4 ps      +85.6 ps      111
   hold at FF, partition                +7.8 ps       +5.4 ps       111
   setup at SS, strip                   +155.5 ps     +134.7 ps     112
   hold at FF, strip                    +9.1 ps       +8.8 ps       112
   setup at SS, ECO strip               +145.0 ps     +117.3 ps     115
   hold at FF, ECO strip                +7.8 ps       +6.9 ps       115
   setup at SS, flat                    +116.7 ps     +116.0 ps     116
   hold at FF, flat                     +7.8 ps       +8.1 ps       116
   MAC port hold at FF, strip           +29.1 ps      +29.7 ps      112
   MAC port hold at FF, ECO strip       +28.4 ps      +28.7 ps      115
   lane clock insertion, skew           208.3, 21.1   205.9, 17.8   116
                                        ps            ps
   core clock insertion, skew           274.3, 25.6   280.6, 29.4   116
                                        ps            ps
   ==================================== ============= ============= ========

The worst setup of the strip and of the ECO strip lies on paths into an
SRAM's write data, so both figures are estimates (section 9). Every level
keeps the hold margin of at least 5 ps at FF that release 1.2 set. The
mean ring arrival at the strip's registers came 5.7 ps later at SS and
the mean core arrival 0.9 ps earlier (section 4). Port budgets count from
these means, which the hand-off constraints of release 1.3 carry, so a
chip must take those constraints with the views.

14. Release 1.4
===============

Release 1.4 changes the RTL of the lane node alone. Its ``CONTROL`` copies
run on through a ring reset and carry the reset value, and the held copy
changes only when no copy is crossing (interface datasheet, sections 6.4
and 7). The flow, its settings and the constraints are unchanged. All
three configurations were laid out again from the new RTL by that flow,
and the release 1.1 ECO was applied to the new strip by the same scripts,
with its frozen table taken again from the new patch report, which again
adds 758 cells and removes 231. This section gives what differs for the
chip (Run record: lane CONTROL through a ring reset).

14.1 Outline, pins and supply
-----------------------------

Ports, pin shapes, pin order, die and core, and the partition's outline
and channels are those of earlier releases. The outline, the band beside
the SRAMs and the pin pitches of the final layouts were measured again in
run 131 and equal those of release 1.2. The ECO strip's frozen check found
its ports, pins, pin order and outline unchanged against the new strip
(run 129). The views of section 10 are new for all three configurations,
and a chip must take them as a set, since the strip's tree was balanced
against the partition's new timing models and the hand-off constraints
name reference pins of the new layouts.

14.2 Scan chains
----------------

The chains are stitched and ordered by the flow of release 1.2 on the new
placement and clock trees. The partition holds one flop more than in
release 1.3, the lane node's ``control_armed``, so chain 12k + 2 now has
an odd number of flops and delivers its data inverted. A chip's test
program must take the order of every chain and its inversion from the
hand-off netlists of release 1.4. The chains of release 1.4 are listed
below, from the stitch reports of the layouts of runs 127 to 129.

.. table:: scan chains of release 1.4

   ================ ============ ======= ======= ======== ==========================================
   chains           level        flops   lockups inverted clocks, in order
   ================ ============ ======= ======= ======== ==========================================
   12k to 12k + 2   fec_lane     313     2       yes      ``lanek_clk``, ``core_clk``, ``ring_clk``
   12k + 3 to       fec_lane     312     2       no       ``lanek_clk``, ``core_clk``, ``ring_clk``
   12k + 11
   48 to 60         fec_rx       307     1       yes      ``core_clk``, ``ring_clk``
   61 to 63         fec_rx       306     1       no       ``core_clk``, ``ring_clk``
   48 to 60         fec_rx_eco   315     1       yes      ``core_clk``, ``ring_clk``
   61 to 63         fec_rx_eco   314     1       no       ``core_clk``, ``ring_clk``
   ================ ============ ======= ======= ======== ==========================================

The pins of each chain are those of section 8. The chains hold 19,897
flops at the strip and 20,025 at the ECO strip. The shift simulation
passed every chain of the partition, the strip and the ECO strip in run
130.

14.3 Hand-off views
-------------------

``make handoff`` wrote the views of all three configurations again in
run 130, with the file names of sections 10.1 and 11.3, and made every
view (section 10.5). ``make handoff-timing`` timed the partition and the
strip from their views alone against their sign-off runs 127 and 128, and
``make handoff-timing-eco`` the ECO strip's against run 129. Every object
of the constraints matched. At the strip every figure came within 0.8 ps
of sign-off, at the partition within 1.7 ps, the largest on hold into
scan inputs at SS, and at the ECO strip within 1.3 ps. The worst
setup at SS and hold at FF from the views are given below beside
sign-off.

.. table:: worst slack from the hand-off views beside sign-off, release 1.4, run 130 (ps)

   ============ ====== ========== ========== ========== ==========
   level        mode   setup, SS  setup, SS  hold, FF   hold, FF
                       views      sign-off   views      sign-off
   ============ ====== ========== ========== ========== ==========
   fec_lane     func   +73.5      +73.6      +8.0       +8.0
   fec_lane     shift  +242.8     +242.9     +8.0       +8.0
   fec_rx       func   +141.7     +141.7     +9.3       +9.3
   fec_rx       shift  +350.6     +350.6     +9.3       +9.3
   fec_rx_eco   func   +128.7     +128.7     +7.7       +7.7
   fec_rx_eco   shift  +245.6     +245.6     +7.7       +7.7
   ============ ====== ========== ========== ========== ==========

The sign-off figures are those of runs 127 to 129.

14.4 Timing and clocks
----------------------

The worst slacks and clock figures of release 1.4, from its sign-off runs
127 to 129 and the own checks of run 130, are given below beside those of
release 1.3 (section 13.4). Hold is at FF in both modes.

.. table:: figures of release 1.4 beside release 1.3

   ==================================== ============= ============= ========
   figure                               release 1.3   release 1.4   run
   ==================================== ============= ============= ========
   setup at SS, partition               +85.6 ps      +73.6 ps      127
   hold at FF, partition                +5.4 ps       +8.0 ps       127
   setup at SS, strip                   +134.7 ps     +141.7 ps     128
   hold at FF, strip                    +8.8 ps       +9.3 ps       128
   setup at SS, ECO strip               +117.3 ps     +128.7 ps     129
   hold at FF, ECO strip                +6.9 ps       +7.7 ps       129
   setup at SS, flat                    +116.0 ps     +82.3 ps      130
   hold at FF, flat                     +8.1 ps       +8.0 ps       130
   MAC port hold at FF, strip           +29.7 ps      +25.5 ps      128
   MAC port hold at FF, ECO strip       +28.7 ps      +24.8 ps      129
   lane clock insertion, skew           205.9, 17.8   207.4, 15.9   130
                                        ps            ps
   core clock insertion, skew           280.6, 29.4   272.5, 28.5   130
                                        ps            ps
   ==================================== ============= ============= ========

The worst setup of the partition now lies on the read side's clock gate
enable (``u_eb_read.u_read_gate``), and that of the strip and of the ECO
strip on paths into an SRAM's write data, so those two figures are
estimates (section 9). Every level keeps the hold margin of at least 5 ps
at FF that release 1.2 set.
