.. ===========================================================================
.. specification.rst    Architecture, floorplan and budgets of the receiver
.. ===========================================================================

====================================
Migmatite-FEC receiver specification
====================================

1. Design
=========

Migmatite-FEC is the FEC receiver of one 800 Gb/s switch port, built on ASAP7
for a core clock of 1.0625 GHz (941 ps). It is a strip with an aspect ratio of
5:1 that lies between the SerDes quad to the south and the port MAC to the
north. Four lanes of 200 bits arrive on their own recovered clocks. Each lane
is aligned on its markers, passed into the core clock through an elastic
buffer and reduced to partial syndromes. The top sums the partial syndromes,
solves for up to two symbol errors in closed form and corrects each codeword
while the codeword waits in thirteen two-port SRAMs. Each beat leaves on the
north edge twice, first as a speculative copy and nine cycles later as the
checked word with its corrected and uncorrectable flags. A register ring
gives access to configuration and status.

In release 1.3 the block has 80,054 placed standard cells and 13 SRAMs in
two hardened levels, with EB_DEPTH = 10, the top of its range (runs 111 and
112). The names below are fixed, because the sign-off limits refer to them.

.. table:: design names

   ====================== ================================================================
   item                   name
   ====================== ================================================================
   top level              ``fec_rx``
   lane partition         ``fec_lane``, placed as ``u_lane0`` to ``u_lane3``
   modes                  ``func``, ``shift``
   clocks of ``fec_rx``   ``lane0_clk`` to ``lane3_clk``, ``core_clk``, ``ring_clk``
   clocks of ``fec_lane`` ``lane_clk``, ``core_clk``, ``ring_clk``
   limits                 ``signoff/fec_rx.limits.toml``, ``signoff/fec_lane.limits.toml``
   ====================== ================================================================

Everything seen at the ports of both levels (ports, streams, latency, ring
messages, registers and reset behaviour) is defined in the Migmatite-FEC
receiver interface datasheet. This specification describes the design behind
those ports.

2. Code and data layout
=======================

2.1 Code
--------

The code is RS(160,156) over GF(2^10), shortened from RS(1023,1019), and
corrects t = 2 symbol errors. The field polynomial is x^10 + x^3 + 1 and the
generator roots are alpha^0 to alpha^3, the same field and roots as
IEEE 802.3, Clause 91. Symbol order, the codeword polynomial and the
syndromes S_0 to S_3 follow section 2.1 of the interface datasheet. An error
of value Y at position i has the locator X = alpha^(159-i) and adds Y X^j to
S_j.

2.2 Striping and shuffle
------------------------

Symbol i travels on lane i mod 4, so a lane carries 40 symbols of each
codeword as two words of 20 symbols, and a codeword is two 800-bit beats in
consecutive core cycles. The partitions deliver words in lane order. The
shuffle into output order is done once, in the wiring between the partition
outputs and the slice input registers. Lane k symbol m goes to beat bits
40m + 10k to 40m + 10k + 9, in both beats (interface datasheet, section 2.2).
The speculative stream and the SRAM write both take their data from the slice
input registers, so only 800 data bits cross the strip.

2.3 Partial syndromes
---------------------

Each lane forms T_0 to T_3 over its 40 symbols with weights that do not
depend on the lane number, so the four partitions are one netlist. With
beta_j = alpha^(4j), the first word gives
A_j = sum over m = 0 to 19 of c_(4m+k) beta_j^(19-m), the second word gives
B_j in the same way, and T_j = A_j beta_j^20 + B_j. This is one Horner step
over the two words. The top forms S_j = sum over k of alpha^(j(3-k)) T_j of
lane k. All weights are constants, so the products in both sums are fixed XOR
networks.

3. Units
========

3.1 Lane partition
------------------

Nothing in ``fec_lane`` depends on the lane number except the tied
``node_id`` input. Its units are listed below.

.. table:: units of fec_lane

   ====================== ====== =========================================================================
   unit                   clock  function
   ====================== ====== =========================================================================
   capture                lane   200 input registers in one row along the south edge
   aligner                lane   marker hunt over all 200 bit offsets, lock, word extraction, marker
                                 removal, ``first`` and ``marker`` tags
   elastic buffer write   lane   10 entries of 200 bits and two tags, one clock gate an entry, write
                                 pointer, read pointer synchronizer
   elastic buffer read    core   read pointer, write pointer synchronizer, fill and head status, read
                                 register, ``core_data`` register
   partial syndrome       core   T_0 to T_3 by Horner over the two words of a codeword
   ring node              ring   lane node registers, ``CONTROL`` handshake to the lane domain, read
                                 handshakes to the lane and core domains
   reset synchronizers    lane,  lane reset in the lane and core domains, core reset in the lane domain
                          core
   ====================== ====== =========================================================================

3.2 Top
-------

The units of the top are listed below. The decoder units sit together at the
centre of the top band.

.. table:: units of fec_rx

   ====================== ================= ====== =============================================================
   unit                   place             clock  function
   ====================== ================= ====== =============================================================
   deskew                 band centre       core   marker hunt across the four lanes, release of whole codewords
                                                   in lockstep (6.2)
   syndrome sum           band centre       core   S_0 to S_3 from the weighted partial syndromes
   locator                band centre       core   D, N_1 and N_2, two inversions, L_1 and the quadratic's
                                                   constant (5.1, 5.2)
   roots and values       band centre       core   roots by a linear map, positions by table, values in closed
                                                   form, classification (5.3 to 5.5)
   descriptor broadcast   band              core   descriptor of about 40 bits, one repeater register in each
                                                   half of the strip
   slices 0 to 12         band, by its SRAM core   64 output bits each: input registers, SRAM, read address
                                                   copies, mask decode, correction, output registers
   ring node              band centre       ring   top node registers, synchronizers and handshake to the core
                                                   domain
   reset synchronizers    band              core,  ``core_rst_n`` and ``ring_rst_n``, distribution registers
                                            ring
   ====================== ================= ====== =============================================================

4. Pipeline and latency
=======================

Latency is counted in core clock edges from the edge that loads a beat into
the elastic buffer read register (edge 0), as in section 4.3 of the
interface datasheet. The limits are 5 edges for the speculative copy and 14
for the checked word. The design reaches 3 and 12, which leaves two edges of
margin on each stream. The stages are listed below.

.. table:: pipeline stages

   ====== ================ ============================== ================================================
   edge   place            speculative beat               codeword's last beat
   ====== ================ ============================== ================================================
   0      lane             read register                  read register
   1      lane boundary    ``core_data`` register         ``core_data`` and partial syndrome registers
   2      slice, centre    slice input register           syndrome sum S_0 to S_3
   3      slice, centre    ``mac_spec_*`` register        products D, N_1 and N_2
   4 to 8 centre                                          inverses, L_1 and the constant, roots, positions,
                                                          values and classification
   9      band                                            descriptor at the repeater register
   10     slice                                           descriptor and decoded masks at each slice
   11     slice                                           first beat's ``mac_chk_*`` register
   12     slice                                           last beat's ``mac_chk_*`` register
   ====== ================ ============================== ================================================

The split of edges 4 to 8 among the decoder's steps follows synthesis timing
and is not visible at the ports.

The SRAM acts as a fixed delay line. Each slice writes its 64 bits in each
cycle, valid or not, on the falling edge after edge 2, and reads the entry at
edge 11 for the checked register at edge 12, all counted from that beat's
edge 0. The read address therefore trails the write address by 9 of the 64
entries, and the two never meet. The valid and last bits of the checked
stream travel beside the SRAM in a pipeline of resettable flops, not
through it, so no stale or unknown entry can raise ``mac_chk_valid`` after a
reset. The thirteenth SRAM's spare 32 bits hold the codeword sequence number,
which slice 12 compares with the descriptor's. A mismatch is counted in
``SEQ_ERRORS``.

5. Decoder
==========

5.1 Two-error solve
-------------------

Two errors at locators X_1 and X_2 have the locator polynomial
z^2 + L_1 z + L_2, with L_1 = X_1 + X_2 and L_2 = X_1 X_2. Newton's
identities S_(j+2) = L_1 S_(j+1) + L_2 S_j for j = 0 and 1 give the Peterson
solution for t = 2.

.. code-block:: text

   D   = S_0 S_2 + S_1^2
   N_1 = S_0 S_3 + S_1 S_2
   N_2 = S_1 S_3 + S_2^2
   L_1 = N_1 / D
   L_2 = N_2 / D

For exactly two errors D = Y_1 Y_2 (X_1 + X_2)^2, which is non-zero, so the
solve needs no iteration and no case of a singular matrix. The decoder uses
two inverses, 1/D and 1/N_1, formed in parallel.

.. code-block:: text

   L_1 = N_1 (1/D)
   c   = L_2 / L_1^2 = N_2 D (1/N_1)^2
   Y_1 = (S_1 + S_0 X_2) / L_1 = (S_1 + S_0 X_2) D (1/N_1)
   Y_2 = S_0 + Y_1

A single error has D = N_1 = N_2 = 0, X_1 = S_1/S_0 and Y_1 = S_0. The
inverter of D takes S_0 instead when D is zero, so the single error needs no
third inverter.

5.2 Inversion
-------------

Each inverse is taken in the composite field GF((2^5)^2). A fixed linear map
(a 10 x 10 binary matrix) takes the element to a + b w, where
w^2 + w + lambda = 0 is irreducible over GF(2^5). The inverse is
((a + b) + b w) / (a^2 + a b + lambda b^2), so the only division is one
inversion in GF(2^5), a 31-entry table in logic. A second linear map returns
the result to GF(2^10). The whole inverse is a few XOR levels, three GF(2^5)
products and the small table, with no iteration.

5.3 Roots
---------

Substituting z = L_1 y turns the locator into y^2 + y = c. The map
y -> y^2 + y is linear over GF(2), with the kernel {0, 1}. A fixed 10 x 10
binary matrix M therefore gives a root y = M c whenever the trace of c is
zero, and the other root is y + 1. The locators are X_1 = L_1 y and
X_2 = X_1 + L_1. A trace of one means the roots are not in the field, and
L_1 = 0 means a repeated root. Both are uncorrectable.

5.4 Positions
-------------

Position i = 159 - log(X). A table of 1,024 entries in logic maps each
locator to its 8-bit position and a valid bit, which is set only for
alpha^0 to alpha^159. The entry for zero is invalid.

5.5 Classification
------------------

The decoder's tests are listed below. They are equivalent to the conditions
in section 4.2 of the interface datasheet, written in terms of D, N_1 and N_2.

.. table:: decoder classification

   ============== ========================================================================
   result         tests
   ============== ========================================================================
   no error       S_0 = S_1 = S_2 = S_3 = 0
   one error      D = N_1 = N_2 = 0, S_0 and S_1 non-zero, position valid
   two errors     D, N_1 and N_2 non-zero, trace of c zero, both positions valid,
                  Y_1 and Y_2 non-zero
   uncorrectable  any other non-zero syndrome, or a codeword cut at the lane boundary
   ============== ========================================================================

5.6 Descriptor and correction
-----------------------------

The decoder's result leaves the centre as a descriptor
{valid, uncorrectable, p_1, Y_1, p_2, Y_2} with the codeword's sequence
number, about 40 bits in all. It passes one repeater register in each half of
the strip (edge 9) and reaches the descriptor register of each slice at
edge 10.
Each slice decodes the positions into error masks for its 64 bits, so the
correction crosses the strip as the descriptor and not as an 800-bit mask. A
position p lies in beat p div 80, at bits 10 (p mod 80) to 10 (p mod 80) + 9.
A symbol that spans two slices is corrected by both. The mask is XORed into
the SRAM's read data on the way to the checked register. When
``CONTROL.bypass`` is set, the masks are forced to zero and the flags are
kept.

6. Elastic buffer and deskew
============================

6.1 Buffer
----------

The elastic buffer holds EB_DEPTH = 10 entries of 200 data bits with the
``first`` and ``marker`` tags. Each entry has a clock gate, enabled by
the decoded write pointer, so an entry is clocked only when it is written.
The pointers are 10-bit Johnson counts of 20 states, so each step, the wrap
included, changes one bit, and the buffer is full when the write pointer is
the complement of the synchronized read pointer. The write pointer reaches
the core side through two stages, and the read pointer reaches the lane side
through two stages. The lane writes only into an entry that its synchronized
read pointer shows free. Word data crosses without synchronizers, because the
core reads an entry only after the synchronized write pointer shows it, and
reads the second word of a codeword at least three core cycles after it was
written (6.3).

6.2 Deskew and release
----------------------

The observable behaviour is given in section 5.3 of the interface datasheet.
The deskew keeps its hunting or running state, a flag for a pending second
word and the pop it made at the previous edge. It forms ``core_read`` in the
same cycle from the four lanes' registered ``core_fill``, ``core_head_first``,
``core_head_marker`` and ``core_lane_up`` and from this state, with no
register in between. A pop at edge n is thus decided on status registered at
edge n - 1. That status accounts for pops up to edge n - 2, so the deskew
subtracts the pop of edge n - 1, which is still in flight. While running, the
pop after a codeword's first word is its second word. Otherwise a first word
is popped when all four lanes show at least one word beyond the pop in flight.
Codewords then leave back to back, one every two cycles, which is 80 symbols
a cycle.

Note that the path from the lanes' status registers through the deskew to
``core_read`` crosses both partition boundaries in one cycle. Its budget is
given in 6.4, and the reason for leaving out a register is derived in 6.3.

6.3 Depth
---------

The worst case is the deskew after a reset or a loss of deskew, with lane 0
leading lane 3 by 2.5 ns. Lane 0 must keep its marker head in entry 0 until
lane 3's head is visible and released, and until that release has reached
lane 0's write side. Lane 0 writes one word a lane cycle, and its eleventh
word goes into entry 0 again at lane edge 10. The depth is enough if the
release of the head reaches the write side by then.

The timeline below follows that case. Time is in word periods from lane 0's
head write, since lane and core periods agree within 100 ppm.

.. table:: deskew timeline, worst case

   ====== =======================================================================================
   time   event
   ====== =======================================================================================
   0.00   Lane 0 writes its marker head into entry 0.
   3.66   Lane 3 writes its marker head. The skew is 2.5 ns / 0.941 ns = 2.66 periods, and the
          word phase after alignment adds up to one period.
   4.66   Core stage 1 captures lane 3's write pointer. The core edge at 3.66 is taken to miss the
          change, which costs a full period.
   5.66   Core stage 2.
   6.66   Lane 3's fill register shows one word with the ``marker`` tag. All four lanes now show a
          marker head.
   7.66   The deskew raises ``core_read`` from the fill registers in the same cycle, and the four
          heads are popped. This is edge 0 of the first beat.
   8.00   Lane 0's stage 1 captures the read pointer at the first lane edge after the pop.
   9.00   Lane 0's stage 2. Lane 0 writes its tenth word into entry 9, and the buffer is full.
   10.00  Lane 0's write side sees entry 0 free and writes its eleventh word into it.
   ====== =======================================================================================

Lane 3's second word is written at 4.66 and read at 8.66, four core cycles
later. With the most favourable core phase the gap is three cycles, which is
the least that any second word sees. Releasing on the first word costs
nothing at lane 0, where waiting for lane 3's second word would cost one
period.

On the lane side, the phase of the read pointer's first stage does not add to
the sum, because the eleventh write is itself on a lane edge. A pop made
before lane edge 8 is seen by the write side at edge 10. After the first
release, the core pops all four lanes in lockstep at the rate at which
lane 3's words become visible, so lane 0 stays at this level. Lanes that are
100 ppm fast gain 2048 x 100 ppm = 0.20 word on the core before the next
marker, whose missing word lets the core catch up. Lanes that are slow drain
the buffers instead, and the core waits. The terms add up as below.

.. table:: elastic buffer need

   ================================================================== =========
   term                                                               periods
   ================================================================== =========
   lane skew, 2.5 ns at 941 ps                                        2.66
   word phase after alignment                                         1.00
   release on the first word, second word not awaited                 0.00
   write pointer to the core, stage 1 with its phase, stage 2, fill   3.00
   release from the fill registers to the pop                         1.00
   read pointer to the lane, stage 1 and stage 2                      2.00
   rate creep between markers, 100 ppm over 2049 words                0.20
   total, against EB_DEPTH = 10                                       9.86
   ================================================================== =========

Ten entries hold the worst case with 0.14 period (0.13 ns) of margin, so the
buffer tolerates about 2.63 ns of lane skew at 100 ppm in either direction. A
register between the fill registers and ``core_read`` would add one period
and make the total 10.86. Lane 0's eleventh word would then be dropped as an
overflow at 2.5 ns, and the buffer would hold only about 1.7 ns. The depth is
set by this function and is never lowered to meet a cell count.

The deskew discards a held marker head when its lane shows 9 words while
every lane is up. The core sees the fill about three words late, through the
two synchronizer stages and the fill register, so a held head's buffer has
overflowed before the timeout fires. In the worst legal case lane 0 shows at
most 5 words to the core before the first release, so the timeout fires only
when the lanes are skewed beyond what the buffer holds, for example when
they locked on different markers. While a lane is down there is no timeout.
The other lanes then overflow and drop words up to their next marker, once a
lane period, and the deskew runs again on the marker at which the lane
relocks.

One marker word in 2049 leaves the lanes sending data on 2048 of 2049
cycles, a rate slack of 1/2049 = 488 ppm. This is more than the 200 ppm that
twice the 100 ppm lane-to-core difference needs. With lanes 100 ppm fast, the
data arrives at 2048/2049 x 1.0001 = 0.99961 of the core's read rate.

6.4 Release loop timing
-----------------------

The release loop runs from a lane's status registers to the deskew at the
band centre and back as ``core_read`` to the read pointer and the read
register's clock gate of all four lanes, in one core period. The status and
``core_read`` pins sit at the middle of each partition's north edge, up to
about 170 um of route from the deskew. The split of the loop that the
``fec_lane`` constraints use at the slow corner is given below.

.. table:: release loop split

   ============================================================= =======
   segment                                                       ps
   ============================================================= =======
   status register to the ``fec_lane`` output pin                200
   route to the deskew, decision, route to ``core_read`` pins    420
   ``core_read`` pin to the read pointer and clock gate, setup   291
   setup uncertainty                                             30
   period                                                        941
   ============================================================= =======

The constraints give the status outputs 710 ps outside the partition and
``core_read`` an arrival of 620 ps, which leaves the partition 200 ps and
291 ps. The middle line is the top's, about 180 ps of deskew logic and
120 ps of wire each way. The split keeps nothing for the 100 ps core clock
tree offset between the partitions and the top, so that offset is covered
only by flat timing of the whole loop across the hierarchy, which leaves
152.3 ps of slack (run 116).

7. Clocks and resets
====================

7.1 Clocks
----------

The clocks are asynchronous to each other in ``func``. In ``shift`` the
six clock pins are driven by one tester clock at 100 MHz, and all domains
are timed against each other. The clocks are listed below, with insertion
delays at the slow corner.

.. table:: clocks

   ============= ======== ================= ===================================== ========================= ========
   clock         period   enters            tree                                  insertion                 skew
   ============= ======== ================= ===================================== ========================= ========
   ``laneN_clk`` 941 ps   south edge, at    shallow tree inside its partition     350 ps ceiling, 150 ps    80 ps
                          the centre of                                           planned
                          lane N
   ``core_clk``  941 ps   north edge,       spine along the band, taps to each    600 ps pin to sink        100 ps
                          centre            partition pin and to the slices,      through the hierarchy     across
                                            then the partition's tree                                       partitions
                                                                                                            and top
   ``ring_clk``  5 ns     west edge         top tree to the five ring nodes       not limited               not
                                                                                                            limited
   ============= ======== ================= ===================================== ========================= ========

7.2 Clock trees
---------------

The SerDes inputs are timed against the lane clock pin, so the lane tree's
insertion appears in full as hold on the 200 inputs. The lane tree is
therefore built shallow, well under its ceiling, and the capture registers
sit in one row behind the pins.

The partition's core tree is built first, and its insertion at each corner is
read from its timing model. The top's spine reaches each partition's
``core_clk`` pin that much earlier than the top's sinks, so the flops on
both sides of a partition boundary see the same arrival within the 100 ps
skew target. The SRAM clock pins are balanced on the slice registers' tree,
not on a separate macro tree.

The MAC and ring ports are timed against the mean clock arrival at their
registers. Chip integration balances the block with the insertion delays of
7.1.

7.3 Half-cycle SRAM clocking
----------------------------

The SRAM hold windows are met by construction, not by buffers. The write
clock ``wclk`` is the inverted core clock, so the slice input registers,
placed against the SRAM pin edge, launch on the rising edge and the SRAM
writes half a cycle later. The read clock ``rclk`` is the core clock, and each
slice keeps a copy of the read address and read enable in falling-edge
registers. Each SRAM input therefore changes about half a period away from
the edge that samples it. The constraints give these half-cycle paths a 5%
duty-cycle allowance.

The margins are derived below. They rest on the SRAM's typical-only Liberty
(setup and hold 50 ps, clock to output 218 ps) with a 10% derate, so they are
estimates.

.. table:: SRAM half-cycle margins (estimates)

   =================================================================== ========
   item                                                                ps
   =================================================================== ========
   half period                                                         470.5
   duty-cycle allowance, 5% of the period                              47.0
   hold margin, half period less duty-cycle allowance                  423.5
   SRAM hold window with derate                                        55.0
   hold uncertainty                                                    10.0
   hold slack before the launching flop's clock to output              358.5
   SRAM setup with derate                                              55.0
   setup uncertainty                                                   30.0
   setup budget for the launching flop's clock to output and route     338.5
   read data, clock to output with derate                              240.0
   read data to the checked register, less setup uncertainty           671.0
   =================================================================== ========

7.4 Clock-domain crossings
--------------------------

Only the following crossings are used:

* Elastic buffer, lane to core and core to lane: pointers in the one-bit-change
  code through two-stage synchronizers, and words qualified by the
  synchronized write pointer.
* Ring to lane: ``CONTROL`` through a request and acknowledge handshake
  that carries a held copy of the register, taken whole at one lane edge.
* Ring to core: the single ``CONTROL.bypass`` bit through a two-stage
  synchronizer.
* Ring to lane and ring to core: status and counter reads through a request
  and acknowledge handshake.
* Resets: reset synchronizers in each receiving domain.

In ``shift`` all clocks come from the tester, so these crossings become
timed paths between trees. They keep their ``func`` exceptions in ``shift``,
because ``scan_enable`` selects the scan input at each flop that they reach.

7.5 Resets
----------

The behaviour of each reset alone is given in section 7 of the interface
datasheet. Each reset input asserts at once and is released through a
two-stage reset synchronizer and one distribution register in its
domain. ``laneN_rst_n`` is synchronized inside its partition. ``core_rst_n``
and ``ring_rst_n`` are synchronized once in the top and reach the partitions
as the timed synchronous inputs ``core_srst`` and ``ring_srst``, with the same
register depth to all destinations, so each domain leaves reset on one edge.
In ``test_mode`` the synchronizers pass each reset input straight through.

Each side of an elastic buffer sees the other side's reset through a reset
synchronizer on its own side. A lane reset asserts the core side's
synchronizer at once, so the core side stops using the synchronized write
pointer before the write pointer returns to zero, and stays in reset until
the write pointer is stable. A core reset reaches the write side through a
two-stage synchronizer on the lane clock. While the read side clears, its
read pointer follows the synchronized write pointer, so the buffer empties.
While either side is in reset the buffer is empty and ``core_lane_up`` is
low. On leaving reset the read side reloads its read pointer from the
synchronized write pointer, so the two sides need not leave reset on
matching edges. The deskew then hunts again before
``mac_spec_valid`` rises.

A codeword that the deskew has started always completes with both beats. A
word read from a lane that went down or was flushed meanwhile returns
``core_data_ok`` = 0, and the codeword is flagged uncorrectable.

Each ring node holds ring-domain copies of the lane and core reset states,
taken through two-stage synchronizers. Each copy asserts from the reset
input with no edge of that domain's clock, because the read handshake's flag
for a far side in reset is set by the reset synchronizer's output as well as
by the distribution register. A read of a domain in reset is answered with
RESET at once, whether that domain's clock runs or is stopped, and a read
whose domain enters reset before its value is taken is answered the same
way. A handshake that a reset cuts must leave no request or acknowledge
pending once both sides are out of reset.

8. Floorplan
============

8.1 Regions
-----------

The floorplan follows the data from south to north. The regions of the first
cut are listed below. The first cut is re-derived from the measured area
(section 11).

.. table:: floorplan regions

   ============== ============================= ================================================================
   region         first cut                     content
   ============== ============================= ================================================================
   die            420 x 84 um                   aspect ratio 5:1, long edges north and south
   south strip    full width, 3 um              top-level rows for the port buffers of the SerDes, lane clock,
                                                lane reset and lane scan ports
   lane row       four of 100 x 48 um           partitions above the south strip, lane 0 westmost
   channels       4 um between partitions and   plain routing channels with no cells, 10 um at most
                  at the west and east ends
   top band       full width, 33 um             slices, SRAMs, output registers, decoder at the centre, ring
                                                port buffers at the west and east ends
   ============== ============================= ================================================================

8.2 SRAMs and slices
--------------------

The thirteen SRAMs are the platform's ``fakeregfile_64x64``, a two-port
64 x 64 register file of 8.36 x 28 um with all pins on one long edge on M4.
The platform's model has the wrong ports and there is no GDS, so the project
provides a model with the right ports and merges the GDS with the macro
empty. Each SRAM is used through a wrapper module.

The SRAMs stand upright in one row across the band, one under each 64-bit
slice of the output bus, with the pin edge facing the slice's logic. The
decoder takes the band's centre between slices 6 and 7, and the slices spread
to either side. The slice input registers sit against the SRAM pin edge. The
output registers sit in rows against the north edge under their pins, in the
5 um left above the SRAMs (4.65 um on the layout, run 99).

8.3 Pins
--------

Pins are placed by query from the data flow. The edges of ``fec_rx`` are
given below.

.. table:: fec_rx pin placement

   ========================================== ==================================================================
   pins                                       placement
   ========================================== ==================================================================
   lane N: clock, reset, data, scan chains    south edge under lane N, clock at the centre of the lane
   MAC speculative and checked streams        north edge, bit 0 westmost, checked bit i beside speculative bit i
   ``core_clk``, ``core_rst_n``               north edge, centre
   ring in, ``ring_clk``, ``ring_rst_n``      west edge, at the top band
   ring out                                   east edge, at the top band
   top scan chains and static inputs          west and east edges, at the top band
   ========================================== ==================================================================

``fec_lane`` has ``rx_data``, ``lane_clk``, ``lane_rst_n`` and its scan
chains on the south edge, ``core_*`` on the north edge and ``ring_*`` on the
west (in) and east (out) edges. ``core_data`` pins are ordered by their
destination slices. The status outputs and ``core_read`` sit at the middle of
the north edge (6.4).

8.4 Routing and power grid
--------------------------

Partitions route on M1 to M5 and keep their supply on M5. The top routes on
M1 to M7 and crosses over the partitions on M6 and M7. The power grid is M1
and M2 rails with M5 straps in each partition and M6 and M7 straps at the
top, and the top's supply pins are its M7 straps.

The static drop limit of 3% per rail is shared out because the drops of the
two levels add. A partition may drop 1.0% and the top 2.0%, with 4 mW taken
for each SRAM (52 mW in all). The top's drop analysis must carry the
partitions' current as well as its own. The sign-off drop check of the top
adds to each hardened partition instance the power of that partition's own
sign-off run, taken from the sustained workload, so the top's figure
includes the partitions' current.

9. Test structures
==================

Scan is full, with balanced chains of at most 400 flops that are stitched by
location after global placement. Each partition has 12 chains and the top 16,
which gives the 64 chains of the interface datasheet and room for 4,800 flops
in a partition and 6,400 in the top. Each partition's chains end at the
partition's scan ports.

Rising-edge flops are swapped to ``SDFH`` and falling-edge flops to ``SDFL``
by script after the floorplan. Chains are ordered by clock domain and by
edge, and each change of domain or edge within a chain passes a lockup latch
clocked by the launching clock. Clock gates are the ICG cell behind a wrapper,
with its test enable driven by ``scan_enable`` or ``test_mode``.

From release 1.2 on, the flops of each run between lockup latches are put
in order again in the clock tree stage, by clock leaf and arrival, so that
few hops capture on a clock that arrives later than their launch clock.
Only the order inside a run changes. The ends, lengths, domain order and
lockup latches of every chain stay as stitched (Run record: release 1.2
hold margin).

The reset synchronizer flops assert asynchronously, and the library has no
scan flop with an asynchronous reset. They are left off the chains, and
``test_mode`` bypasses them.

10. Budgets
===========

10.1 Hold buffers
-----------------

Hold buffers may take 8% of cell area in each partition and 10% of the top's
own. The budget is planned by cause as below, and the hold-buffer report
measures it by the same causes.

.. table:: hold-buffer budget by cause, share of cell area

   ============================================================== ========= =====
   cause                                                          partition top
   ============================================================== ========= =====
   input, SerDes pins to capture registers                        2.5%      0%
   output, MAC and ring ports, the port buffer being a delay cell 0%        3%
   partition boundary, core and ring paths across an edge         1.5%      2%
   SRAM pins                                                      0%        0.5%
   shift, scan paths                                              2.5%      3%
   margin                                                         1.5%      1.5%
   total                                                          8%        10%
   ============================================================== ========= =====

Hold itself must be met by at least 5 ps at the fast corner in both modes
at every level, flat across the hierarchy and at the ECO strip. Two
extractions of one layout have differed by up to 1.6 ps, and a chip
analysis extracts the block again. The margin is bought at its cause, the
scan hops that capture on a later clock than they launch on, and not by
repair alone (Run record: release 1.2 hold margin). Release 1.3 holds by
+5.4 ps in the partition, +8.8 ps at the strip, +6.9 ps at the ECO strip
and +8.1 ps flat, each at FF (runs 111, 112, 115 and 116).

The input line comes from the lane tree. At 150 ps of insertion against
60 ps of minimum input delay, each of the 200 inputs needs roughly 100 ps of
added delay, and 2.5% of a partition's 2,784 um2 of cells is room for about
four small buffers an input. The shift line is planned at about 0.28 hold
buffers a flop, which for about 2,750 flops in a partition comes to 2.1% of
its cell area. The output line covers the MAC's 40 ps of hold, which the
output flop and a plain port buffer do not meet at the fast corner.

10.2 Threshold voltage
----------------------

LVT is the default. SLVT goes only where a path needs it, such as the locator
solve, the error values and the release loop, and is at most 35% of cells at
each level.

11. Sizes and margins
=====================

The main sizes and margins are derived below. The first cut of the sizes
rests on the planned instance counts and a 420 um strip, and the band and
pin rows are derived on the real outline of 413.2 x 82.6 um. The measured column names the
run of the run table that gave each figure. Runs 111, 112, 116 and 117
measured the final layouts of release 1.3, run 99 those of release 1.2,
and the earlier runs layouts of the same outline. Figures that rest on the SRAM's typical-only Liberty are
estimates, and the two rows that no run has measured are explained in
section 13.

.. table:: sizes and margins

   ========================================================================= =============== =================================
   item and derivation                                                       first cut       measured (run)
   ========================================================================= =============== =================================
   die width, 4 x 100 um of partitions, 3 x 4 um and 2 x 4 um of channels    420 um          413.2 um (4)
   die height, 3 um strip, 48 um lane row, 33 um band                        84 um           82.6 um (4)
   aspect ratio                                                              5.0 : 1         5.001 : 1 (4)
   partition outline                                                         100 x 48 um     97.6 x 44.0 um (3)
   partition utilization                                                     58%             57.5% sized, 61.0% placed (3),
                                                                                             63.5% routed (111)
   partition cell area, 4,800 um2 at 58%                                     2,784 um2       2,437 um2 placed (3),
                                                                                             2,522 um2 routed (111)
   partition instances, about 0.14 um2 each                                  20,000          12,274 synth.,
                                                                                             14,412 placed (111)
   top's own instances                                                       17,000          16,216 synth.,
                                                                                             22,406 placed (112)
   instances at all levels, four partitions and the top's own                97,000          65,312 synth.,
                                                                                             80,054 placed (111, 112)
   SRAM row, 13 x 8.36 um                                                    108.7 um        108.7 um (4)
   slice pitch, 420 um x 64 / 800                                            33.6 um         33.1 um (4)
   band area left beside the SRAMs, 413.2 x 33.2 um less 13 x 8.36 x 28 um   10,675 um2      11,126 um2 (117)
   north pin pitch, 1,608 pins over the 413.2 um outline                     0.257 um        0.256 um, 1,608 pins (117)
   south pin pitch, 226 pins over a 97.6 um partition                        0.432 um        0.432 um, 226 pins a lane (117)
   elastic buffer need against EB_DEPTH = 10 (6.3)                           9.86 entries    to be measured
   lane skew held at 100 ppm (6.3)                                           2.63 ns         to be measured
   release loop slack in the partition split, tree offset not counted (6.4)  0 ps            152.3 ps flat (116)
   SRAM hold slack before clock to output, estimate (7.3)                    358 ps          362.7 ps hold slack at the write
                                                                                             port, FF (116)
   SRAM half-cycle setup budget, estimate (7.3)                              338 ps          134.7 ps setup slack at the write
                                                                                             port, SS (116)
   lane clock insertion at SS                                                150 ps          205.9 ps (116)
   scan chain length, partition and top                                      at most 400     313 and 307 (116)
   hold buffers, partition and top                                           8% and 10%      2.50% and 7.03% (116)
   ========================================================================= =============== =================================

The partition outline is sized at 58% from the netlist after the scan swap,
with the growth from the clock tree, hold buffers and repair measured at the
first placement. The die is then redrawn at 5:1 around it. The planned size
is corrected from measurement and is not reached by changing function. With
EB_DEPTH = 10, the top of its range, the planned sizes are now the measured
ones of release 1.3: 12,274 synthesized and 14,412 placed cells in each
partition, 16,216 synthesized and 22,406 placed cells of the top's own, and
80,054 placed cells at all levels against the first cut of 97,000 (runs 111
and 112). Release 1.0 placed 15,586, 21,925 and 84,269 cells (runs 34 and
36). The difference lies mostly in the hold cells, which fell from 1,860 to
787 in each partition and rose from 1,915 to 2,207 at the top, as the
hold-buffer report gives them. Placed counts leave out taps and fillers.

The band is measured as the full width of the die above the partition row,
413.208 x 34.290 um from the row's top at 48.330 um to the north edge, less
the 13 SRAMs of 8.36 x 28 um. Its height holds the band's 33.21 um of
rows, the lane gap of 0.54 um below them and the core margin of 0.54 um
above them. A pin pitch is measured as the span between
the centres of the outermost pins of an edge, divided by the number of gaps
between them. The 1,608 north pins span 411.888 um, and no two centres lie
closer than 0.192 um. The 226 south pins of each partition span 97.200 um
at an even 0.432 um, on the partition's own edge and under each of the four
partitions at the edge of the strip (run 99).

12. Verification plan
=====================

12.1 Reference model and cases
------------------------------

The reference model ``model/fec_model.py`` is bit-exact for the code and its
closed-form decoder, the lane and beat layout, the partial syndromes, the
lane stream framing, the checked-stream outcome and the ring messages and
registers. ``model/make_cases.py`` generates the test inputs and expected
outputs in ``tests/cases/``. The self-checking testbench drives the ports of
``fec_rx`` and checks both MAC streams and the ring against the model.

12.2 Testbench runs
-------------------

The testbench runs are listed below. Every run scoreboards both MAC streams
against the reference model's cases, checks that a checked beat follows its
speculative copy by exactly 9 core cycles, and ends with a watchdog.

.. table:: testbench runs

   ============= ==============================================================================================
   run           checks
   ============= ==============================================================================================
   workload      The mixed case back to back. Reports ``FIGURE symbols_per_cycle`` over 1,200 core cycles
                 without a marker, which must read 80, and gives the activity for power.
   errors        The cases with no error, one, two, three and four to eight errors, in data and parity: every
                 data bit of both streams and both flags.
   skew_fast     2.5 ns of skew from the first lane to the last, lanes 100 ppm fast, several lane phases, and a
                 second deskew after a core reset. ``EB_OVERFLOWS`` and ``DESKEW_LOSSES`` must read 0.
   skew_slow     The same with the lanes 100 ppm slow.
   skew_over     12 ns of skew, past what the buffers hold. The top never runs, ``DESKEW_TIMEOUTS`` counts,
                 and no wrong beat is delivered.
   relock        Corrupted markers on one lane: the lock is lost and counted, the lane relocks when they
                 return, and traffic resumes. ``miss_limit`` 2 and 0 are exercised, and lanes 0 and 2 miss
                 two markers in a row at the reset value 3 and stay locked.
   lane_reset    One lane reset alone in mid-traffic. Its lane and buffer registers read RESET meanwhile, a
                 ring read in the first cycle after release is answered, and a cut codeword is flagged. Then
                 lane 2's clock stops low, its reset falls 1 ns later, and its lane and buffer registers must
                 read RESET in 7 ring cycles while ``NODE_ID`` answers in 6. The lane relocks after the clock
                 restarts and the reset is released. Last, all four lanes are reset in traffic and released so
                 that the third rising edge after release presents a marker, which no lane may take: each must
                 read its offset and no lock 100 edges after the next marker, and lock one lane period later.
   core_reset    The core reset alone in mid-traffic. Both streams are invalid from the first core edge, the
                 counters clear, core reads get RESET, and traffic resumes after a new deskew. Then
                 ``core_clk`` stops low, ``core_rst_n`` falls 1 ns later, and the top's ``STATUS`` and
                 ``CODEWORDS`` and every lane's ``EB_STATUS`` must read RESET in 7 ring cycles, while ring and
                 lane registers answer as usual. The top hunts again after the restart and release.
   ring_reset    The ring reset alone. Traffic continues, ``CONTROL`` and ``SCRATCH`` return to their reset
                 values, and a request at the fourth ring edge after release is answered. Then six trials on
                 lanes 0 to 3 in turn: ``hunt_hold`` stops the streams, the ring reset falls 120 to 470 ns
                 later at six phases of the ``CONTROL`` handshake, and the lane must relock and the top
                 deliver codewords again while ``ring_rst_n`` is low. Last, ``miss_limit`` 1 is written to
                 lanes 0 and 2, and both miss two markers in a row inside a ring reset and stay locked.
   registers     Every register of the five nodes, ``port_id`` in ``NODE_ID``, REFUSED, requests for another
                 port and to a busy node forwarded, counters against the traffic, ``bypass`` and ``hunt_hold``.
   overrun       Lanes 1% fast, far past the rate slack. Overflows are counted, deskew is lost and regained,
                 and no wrong beat is delivered.
   offsets       All four lanes reset three times with new bit offsets, twelve more offsets in all.
   ============= ==============================================================================================

Release 1.1 adds no run. Its patched testbench checks the four lane
counters of the top node in the workload, errors, core_reset, registers and
ring_reset runs, against per-lane counts that the patched reference model
also gives (Run record: testbench, coverage and mutants, run 62).

Release 1.2 adds no run, and its sign-off runs 79 to 81 passed the twelve
runs on the RTL and in gate-level simulation of the new netlists. Release
1.3 adds the stopped-clock reads at the ends of the lane_reset and
core_reset runs, in the testbench and in its release 1.1 patch, and keeps
every earlier check. The RTL before release 1.3 answers none of these
reads (run 109). Release 1.4 adds the trials at the end of the ring_reset
run, in the testbench and in the context of its release 1.1 patch. Three of
the six fail on the RTL of release 1.3 (run 125).

12.3 Further checks
-------------------

The following checks complete the plan:

* Coverage from RTL freeze, and mutants from the first landing whose
  testbench passes. A surviving mutant gets a better test.
* Gate-level simulation of every testbench run on the synthesized and final
  netlists, starting from random and from all-ones flop states.
* Scan shift simulation through every chain, which checks each chain's
  length and data in ``shift`` mode.
* A short four-state simulation from an unknown state, in which no control
  output (``mac_spec_valid``, ``mac_spec_last``, ``mac_chk_valid``,
  ``mac_chk_last``, ``mac_chk_corrected``, ``mac_chk_uncorrectable``,
  ``ring_out_valid``) is unknown once the resets have been asserted.
* Flat timing across the hierarchy, with both levels' netlists and
  parasitics, one corner at a time, for the partition boundaries and the
  release loop of 6.4.
* Equivalence of the RTL and the synthesized netlist at each level, and of
  the last netlist of the placement flow.
* Sign-off of ``fec_lane`` and ``fec_rx`` in both modes at every corner,
  with the hold-buffer report by cause and the floorplan check
  (``scripts/check_floorplan``) for the targets that sign-off does not
  measure.

The run table gives what has run so far and where each figure comes from.

13. Open items
==============

The elastic buffer's need against its depth and the lane skew that it
holds at 100 ppm (6.3) have not been measured. The testbench checks that
no buffer overflows and no deskew is lost with 2.5 ns of skew and the lanes
100 ppm fast or slow (skew_fast and skew_slow, both passed in run 80), and
that each lane's fill, read at set points of a run, does not exceed
EB_DEPTH. It reports neither the greatest fill of a buffer nor the greatest
skew that the buffers hold, so only a new testbench run could measure
them. Release 1.3 changes the testbench only for the reads with a
stopped clock, so both rows stay open.
The band area beside the SRAMs and the north and south pin pitches, open
until now, were measured on the final layouts of release 1.2 (run 99).

The SRAM margins of 7.3 were measured as path slack with the duty-cycle
allowance counted (Run record: half-cycle paths of the SRAMs, and run 82
for release 1.2), and still rest on the SRAM's typical-only Liberty.

Release 1.1 leaves two items open. No run reaches a lane counter's wrap at
2^32, and no register can preload one. The interface datasheet does not
bound how long a read of a core or lane register is still answered RESET
after its domain leaves reset, so a value sampled at the first core edge
out of reset has not been seen (Run record: release 1.1 strip ECO).

Release 1.2 leaves these open as well:

* The MAC delay cells take 4.83% of the strip's cell area against the 3%
  planned for them in 10.1, while the strip's hold cells in all stay at
  6.21% against the budget of 10% (run 82).
* The strip's hold cells rose from 5.59% to 6.21% of its cell area for the
  5 ps margin. Of them, 330 lie on paths to the MAC ports, where the flow's
  estimate of hold lies about 17 ps under sign-off's, because the router
  takes the MAC budget's reference pin at its late arrival and sign-off at
  its early one (Run record: MAC port hold estimate, run 100).
* Two control mutants of the partition (``core_data_marker`` held at 1)
  survive, because no port of the strip can show them. Only a testbench of
  the partition alone could catch them.
* The locked testbench fails two runs, core_reset and registers, at a core
  period of 800 ps, because they count their limits in core periods while
  each ring access takes 5 ns. Both pass at 941 ps (Run record: testbench,
  coverage and mutants).
