.. ===========================================================================
.. interface.rst    Ports, streams and registers of the receiver
.. ===========================================================================

==========================================
Migmatite-FEC receiver interface datasheet
==========================================

1. Design
=========

``fec_rx`` receives four SerDes lanes of 200 bits each, aligns and deskews
them, decodes RS(160,156) and delivers every beat twice on the MAC side: at
once as a speculative copy, and later as the checked word with its correction
applied. A register ring gives access to configuration and status. The four
lane partitions are copies of ``fec_lane``. Everything a testbench can see at
the ports of both levels is defined here.

The behaviour is that of the RTL frozen for release 1.0. Release 1.1 adds
the top node's lane counters (section 6.4), and release 1.2 changes no RTL,
port or pin. Release 1.3 carries a lane node's ``CONTROL`` to the lane
clock whole (6.4) and answers a read of a domain in reset with RESET while
that domain's clock is stopped (6.2). Release 1.4 keeps that copy running
through a ring reset, so ``CONTROL``'s reset value reaches each lane while
the reset lasts (6.4). Neither changes a port, pin or register.

2. Code and data layout
=======================

2.1 Code
--------

The code is RS(160,156) over GF(2^10) with the field polynomial
x^10 + x^3 + 1 and generator roots alpha^0 to alpha^3, where alpha is the
element ``10'h002``. A codeword holds 160 symbols c_0 to c_159 in the order of
transmission, and its polynomial is c(x) = sum c_i x^(159-i). Symbols c_0 to
c_155 carry data and c_156 to c_159 are parity. Syndromes are
S_j = c(alpha^j) for j = 0 to 3. A symbol value has its bit 0 in the lowest bit
of its field.

2.2 Striping and beats
----------------------

Symbol i travels on lane i mod 4. Each lane carries a codeword as two words of
20 symbols, word w of lane k holding symbols i = 80w + 4m + k for m = 0 to 19,
with symbol m in bits 10m to 10m + 9 of the word. A beat is 80 symbols
(800 bits) and a codeword is two beats in consecutive cycles. Beat w of a
codeword holds symbol 80w + s in bits 10s to 10s + 9, so lane k symbol m lands
in beat bits 40m + 10k to 40m + 10k + 9.

2.3 Lane stream and alignment marker
------------------------------------

Each lane is a bit stream. A lane period is one marker word followed by 2048
data words (1024 codewords), 2049 words in all, and every lane sends its
marker at the same codeword boundary. Word bit j is stream bit j of that word.
The marker word is the 200-bit constant below, bit 0 being its lowest bit.

.. code-block:: text

   200'h8622a62b54d8aa86f8be0097d7fb5f86a13ab654fb7d645a37

The SerDes presents 200 consecutive stream bits at each lane clock on
``rx_data``, with bit 0 the earliest, at an unknown offset of 0 to 199 bits
from the word boundary. One marker in 2049 words leaves 488 ppm of rate
slack, more than twice the 100 ppm lane-to-core difference.

3. Ports of fec_rx
==================

The ports are listed below by interface. Every input except the clocks and
resets is sampled on the rising edge of the clock named, and every output is
driven from a register on that edge.

.. table:: fec_rx ports

   ========================= ========= ===== =========== ==================================================
   port                      direction width clock       function
   ========================= ========= ===== =========== ==================================================
   ``laneN_clk``             in        1     own         recovered clock of lane N (N = 0 to 3), 941 ps
   ``laneN_rst_n``           in        1     async       reset of lane N, active low
   ``laneN_rx_data``         in        200   laneN_clk   lane N stream bits
   ``core_clk``              in        1     own         core clock, 941 ps
   ``core_rst_n``            in        1     async       core reset, active low
   ``mac_spec_valid``        out       1     core_clk    speculative beat valid
   ``mac_spec_last``         out       1     core_clk    beat is the second of its codeword
   ``mac_spec_data``         out       800   core_clk    speculative beat, as received
   ``mac_chk_valid``         out       1     core_clk    checked beat valid
   ``mac_chk_last``          out       1     core_clk    beat is the second of its codeword
   ``mac_chk_corrected``     out       1     core_clk    codeword had 1 or 2 symbol errors, now corrected
   ``mac_chk_uncorrectable`` out       1     core_clk    codeword could not be corrected
   ``mac_chk_data``          out       800   core_clk    checked beat
   ``ring_clk``              in        1     own         register ring clock, 5 ns
   ``ring_rst_n``            in        1     async       ring reset, active low
   ``ring_in_valid``         in        1     ring_clk    message on ``ring_in_data``
   ``ring_in_data``          in        64    ring_clk    ring message from the west
   ``ring_out_valid``        out       1     ring_clk    message on ``ring_out_data``
   ``ring_out_data``         out       64    ring_clk    ring message to the east
   ``port_id``               in        8     static      number of this port on the ring, tied
   ``scan_enable``           in        1     static      scan shift
   ``test_mode``             in        1     static      test mode, resets and clock gates under tester control
   ``scan_in``               in        64    tester      scan chain inputs
   ``scan_out``              out       64    tester      scan chain outputs
   ========================= ========= ===== =========== ==================================================

Scan chains 12k to 12k + 11 belong to lane partition k and chains 48 to 63 to
the top. ``port_id``, ``scan_enable`` and ``test_mode`` must be held stable
in functional operation.

4. MAC streams
==============

4.1 Speculative stream
----------------------

Each beat leaves the elastic buffers in lockstep across the four lanes and
appears on ``mac_spec_data`` three core cycles later, with
``mac_spec_valid`` high for one cycle. Both beats of a codeword appear in
consecutive cycles, the second with ``mac_spec_last`` high. The data is the
received beat, uncorrected. Codewords follow each other back to back, so the
stream has gaps only at lane markers, while the receiver deskews, and while
the lanes deliver more slowly than the core reads. A marker costs at most one
cycle, and a slower lane one cycle for each word that it falls behind.

4.2 Checked stream
------------------

Each beat appears on ``mac_chk_data`` exactly nine core cycles after its
speculative copy, with the same ``mac_chk_valid`` and ``mac_chk_last``
pattern. ``mac_chk_corrected`` and ``mac_chk_uncorrectable`` are the same on
both beats of a codeword, and never both high.

The table below gives the checked stream's contents for each outcome of the
decode.

.. table:: checked word by outcome

   ==================================== ============= ================= =====================================
   outcome                              corrected     uncorrectable     ``mac_chk_data``
   ==================================== ============= ================= =====================================
   no error (all syndromes zero)        0             0                 as received
   one or two symbol errors found       1             0                 corrected, unless ``bypass`` is set
   more errors detected                 0             1                 as received
   codeword cut by a lane reset (5.3)   0             1                 as received, which may be anything
   ==================================== ============= ================= =====================================

The decoder finds one error when S_0 S_2 = S_1^2, S_0 S_3 = S_1 S_2 and
S_1 S_3 = S_2^2 with S_0 and S_1 non-zero, and its position lies in 0 to 159.
It finds two errors when D = S_0 S_2 + S_1^2 is non-zero, the locator
x^2 + L_1 x + L_2 (L_1 = (S_0 S_3 + S_1 S_2)/D, L_2 = (S_1 S_3 + S_2^2)/D)
has two distinct roots X_1 and X_2 that are both alpha^(159-i) for positions
i in 0 to 159, and both error values are non-zero. Every other non-zero
syndrome is uncorrectable. A pattern of three or more errors can be decoded as
a different codeword, and is then flagged as corrected, as with any code of
this distance.

4.3 Latency
-----------

Latency is counted in core clock edges from the edge that loads a beat into
the elastic buffer read register (edge 0).

.. table:: latency in core cycles

   ================================================ ======= =====
   stream                                           edge    limit
   ================================================ ======= =====
   speculative beat                                 3       5
   checked first beat, from the last beat's edge 0  11      14
   checked last beat, from the last beat's edge 0   12      14
   ================================================ ======= =====

5. Lane partition behaviour
===========================

5.1 Alignment
-------------

Each lane hunts for the marker at every bit offset, comparing the marker's
first 40 bits with the stream at all 200 offsets and then the whole word. The
first marker found sets the offset. The lane locks when the next marker
follows 2049 words later at the same offset. Only data words of a locked lane
are written to the elastic buffer, starting with the first word after the
locking marker. Each word carries two tags: ``first`` on the first word of
each codeword, and ``marker`` on the first word after each marker.

While locked, the marker is checked at each expected place, and a marker
place that differs from the marker in any of its 200 bits is a miss.
``CONTROL.miss_limit`` consecutive misses drop the lock (a value of 0 acts
as 1), and each lock lost is counted in ``LOCK_LOSSES``. The limit is
compared at each marker place that misses, so a limit lowered below the
misses already counted acts at the next miss, and a clean marker clears the
count. The lane hunts from the next marker on, so it relocks two lane
periods after the miss that dropped the lock. Setting ``CONTROL.hunt_hold``
drops a lock, counted in ``LOCK_LOSSES``, and keeps the lane hunting until
it is cleared.

5.2 Elastic buffer
------------------

The elastic buffer holds ``EB_DEPTH`` = 10 words of 200 bits and their tags,
written in the lane clock and read in the core clock. Pointers cross in a
one-bit-change code through two-stage synchronizers. A word written into a
full buffer is dropped and counted in ``EB_OVERFLOWS``, and every following
word up to the next marker is dropped too, so the lane never delivers a
codeword that has lost a word.

5.3 Deskew and release
----------------------

The top releases codewords in lockstep from all four lanes. After any reset,
and whenever deskew is lost, it hunts. It discards head words that do not
carry the ``marker`` tag and holds a head that does, and after an overflow
it discards every head word of that lane until the buffer has drained. When
all four heads carry the tag, it runs. While running, a codeword is released
when every lane shows at least its first word, and the second word is read in
the next cycle. Deskew is lost, counted in ``DESKEW_LOSSES``, when a lane goes
down, a lane overflows, or the tags of the four words of a release disagree.

While every lane is up, a held head whose lane shows 9 words is discarded and
counted in ``DESKEW_TIMEOUTS``, since the lane skew is then beyond what the
buffer holds. While a lane is down the other lanes' marker heads are held
without a timeout, and the top runs again on the marker at which that lane
relocks. The top discards at most one head word every second cycle, so a
lane that keeps writing overflows once after a loss of deskew, and once at
each marker while another lane is down, each time counted in its
``EB_OVERFLOWS``.

A released codeword always completes with both beats. A word read from a
lane that went down or was flushed meanwhile marks its codeword as cut, and
the codeword is flagged uncorrectable. One lane going down cuts at most two
codewords. Its buffer is cleared from the moment its reset or loss of lock
reaches the core side, so only the reads at the last core edge before the
clear and at the first edge after it lose a word. The top sees the lane down
one edge after the clear starts and releases no codeword after that first
edge. Releases are at least two cycles apart, so the two reads belong to at
most two codewords.

6. Register ring
================

6.1 Messages
------------

The ring runs from the west port through lane 0, lane 1, the top, lane 2 and
lane 3 to the east port. A message is one ring cycle with ``ring_in_valid``
high. Its fields are given below.

.. table:: ring message fields

   ======= ========== ==================================================================
   bits    field      meaning
   ======= ========== ==================================================================
   63      response   0 request, 1 response
   62      write      1 write, 0 read; kept in the response
   61:60   status     response status: 0 OK, 1 RESET, 2 REFUSED; 0 in a request
   59:52   port       target port, compared with ``port_id``
   51:48   node       target node: 0 to 3 lane 0 to 3, 4 the top
   47:40   address    register address
   39:32   tag        requester's tag, kept in the response
   31:0    data       write data, kept in a write's response, or the value read
   ======= ========== ==================================================================

6.2 Node behaviour
------------------

Each node registers every message once, so a message passes a node in one
ring cycle. A node registers a message at ring edge E + p, where E is the
edge at which the west port takes it and p is the node's place from the west
(0 lane 0, 1 lane 1, 2 the top, 3 lane 2, 4 lane 3). A node takes a request
whose port and node match its own at that edge and forwards everything else
unchanged. It answers with a response that keeps the request's write, port,
node, address and tag fields. The response enters the ring in the first
cycle in which the node has no message to forward. A node holds one request
at a time, and a request that reaches it while it still holds one is
forwarded unchanged, so that it leaves the east port as a request and the
requester can send it again.

The status field of a response is set as follows. A request to an address
that is not in the node's map, or a write to a read-only register, gets
REFUSED and changes nothing. A REFUSED response carries data 0 and has the
latency of a write. A read of a register of the lane or core domain while
that domain is in reset gets RESET with data 0, at once and without a
handshake, whether its clock runs or is stopped, and so does one whose
domain enters reset before its value is taken. ``EB_STATUS`` counts as in
reset while either its lane or the core is in reset, because the buffer is
then cleared as a whole. Registers of the ring domain are always accessible.
The response to an accepted write carries the request's data unchanged, even
where ``CONTROL`` keeps only some of its bits. A read of a lane or core
register takes its value through a request and acknowledge handshake. The
request crosses at the ring edge after the node takes it, and the register
is sampled at the third rising edge of its own domain's clock after that
ring edge. For every register of the top, for example, that is the third
``core_clk`` edge after ring edge E + 3.

The latency of each kind of access on an idle ring is given below, from the
``ring_clk`` edge at which the west port takes the request to the edge that
drives the response onto ``ring_out``. It is the same at every node, and was
measured in the registers and lane_reset runs of the testbench on the RTL
of release 1.0 (run 26). A busy ring adds the cycles in which the
answering node has a message to forward.

.. table:: ring access latency

   ================================================== ===========
   access                                             ring cycles
   ================================================== ===========
   write, or read of a ring-domain register           6
   read of a lane-domain register                     9
   read of a core-domain register                     9
   read answered RESET, its domain held in reset      7
   ================================================== ===========

While the ring domain is in reset, ``ring_in`` is ignored.
``ring_out_valid`` is low from the first rising ``ring_clk`` edge after
``ring_rst_n`` falls, so a message on ``ring_out`` when it falls is still
taken by the next strip at that edge.

6.3 Lane node registers
-----------------------

Every lane node has the registers below. Counters are 32 bits wide, wrap, and
are cleared by their own domain's reset. Bits that no field names read as 0
and ignore writes.

.. table:: lane node registers

   ======= ================ ====== ====== ======== ================================================================
   address name             access domain reset    contents
   ======= ================ ====== ====== ======== ================================================================
   0x00    ``NODE_ID``      RO     ring   n/a      [11:4] ``port_id``, [3:0] node number
   0x01    ``CONTROL``      RW     ring   0x3      [2:0] ``miss_limit``, [8] ``hunt_hold``. Setting ``hunt_hold``
                                                   drops a lock, counted in ``LOCK_LOSSES``, and keeps the lane
                                                   hunting until it is cleared.
   0x02    ``SCRATCH``      RW     ring   0x0      free for software
   0x03    ``LANE_STATUS``  RO     lane   0x0      [0] locked, [15:8] ``rx_data`` bit where each word starts
   0x04    ``LOCK_LOSSES``  RO     lane   0x0      times the lock was lost
   0x05    ``EB_OVERFLOWS`` RO     lane   0x0      words that found the buffer full, not counting the words
                                                   dropped after one up to the next marker
   0x06    ``EB_STATUS``    RO     core   0x0      [3:0] words visible to the core, [4] lane up
   ======= ================ ====== ====== ======== ================================================================

6.4 Top node registers
----------------------

The top node is node 4 and has the registers below.

.. table:: top node registers

   ======= ========================== ====== ====== ===== ======= ==========================================================
   address name                       access domain reset release contents
   ======= ========================== ====== ====== ===== ======= ==========================================================
   0x00    ``NODE_ID``                RO     ring   n/a   1.0     [11:4] ``port_id``, [3:0] 4
   0x01    ``CONTROL``                RW     ring   0x0   1.0     [0] ``bypass``: checked data left uncorrected, flags kept
   0x02    ``SCRATCH``                RW     ring   0x0   1.0     free for software
   0x03    ``STATUS``                 RO     core   0x0   1.0     [0] deskewed (running), [7:4] lane up, one bit a lane
   0x04    ``CODEWORDS``              RO     core   0x0   1.0     codewords on the checked stream, uncorrectable and cut
                                                                   ones included
   0x05    ``CORRECTED``              RO     core   0x0   1.0     codewords flagged corrected
   0x06    ``UNCORRECTABLE``          RO     core   0x0   1.0     codewords flagged uncorrectable
   0x07    ``SYMBOL_ERRORS``          RO     core   0x0   1.0     symbols corrected
   0x08    ``DESKEW_LOSSES``          RO     core   0x0   1.0     times deskew was lost while running
   0x09    ``DESKEW_TIMEOUTS``        RO     core   0x0   1.0     held marker heads discarded at a full buffer
   0x0A    ``SEQ_ERRORS``             RO     core   0x0   1.0     codewords whose stored sequence number missed the decode
   0x0B    ``SYMBOL_ERRORS_LANE0``    RO     core   0x0   1.1     symbols corrected that lane 0 carried
   0x0C    ``SYMBOL_ERRORS_LANE1``    RO     core   0x0   1.1     symbols corrected that lane 1 carried
   0x0D    ``SYMBOL_ERRORS_LANE2``    RO     core   0x0   1.1     symbols corrected that lane 2 carried
   0x0E    ``SYMBOL_ERRORS_LANE3``    RO     core   0x0   1.1     symbols corrected that lane 3 carried
   ======= ========================== ====== ====== ===== ======= ==========================================================

The release column gives the first release with the register. In release 1.0
an access to 0x0B to 0x0E is REFUSED like any other address outside the map.
Release 1.2 builds the strip both without and with the release 1.1 ECO,
and only the ECO strip has these registers.

Counters are 32 bits wide, wrap, and are cleared by the core reset. A
codeword is counted at edge 9 of its last beat (4.3), two cycles before its
first checked beat. It adds to ``SYMBOL_ERRORS`` the symbols that its
correction changes, one or two, when it is flagged corrected, and nothing
when it is flagged uncorrectable or needs no correction.
``SYMBOL_ERRORS_LANEk`` adds exactly those of the same symbols that lane k
carried under the striping of 2.2 (symbol i on lane i mod 4), so the four
lane counters always sum to ``SYMBOL_ERRORS`` modulo 2^32 when sampled at
one ``core_clk`` edge. ``CONTROL.bypass`` leaves the checked data
uncorrected but changes no counter, so the lane counters count in bypass
exactly as ``SYMBOL_ERRORS`` does.

A node's ``CONTROL`` register takes a write at ring edge E + p + 1 (6.2).
The top's ``CONTROL.bypass`` is a single bit, which crosses to ``core_clk``
through a two-stage synchronizer and takes effect within four core cycles of
that edge.

A lane node's ``CONTROL`` reaches the lane clock whole, at one ``lane_clk``
edge, so ``miss_limit`` and ``hunt_hold`` are each seen old or new as a
whole, never bit by bit. The node copies ``CONTROL`` into a held register
and flips a request each time the previous copy has been acknowledged, so
copies follow one another continuously, while the ring is in reset too. The
held register changes only when the previous copy has been acknowledged. A
write is in the next copy, made at edge E + p + 1 or, while the previous
copy is still crossing, at most three ring cycles later (two at the nominal
clocks). The lane takes the held copy at the one ``lane_clk`` edge at which
the synchronized request differs from its acknowledge, and uses the new
value from the fourth ``lane_clk`` edge after the copy's ring edge. While
``ring_rst_n`` is low the copies carry the reset value 0x3, which reaches
the lane with the same timing, counted from the first ring edge of the
reset. A lane reset returns the lane's copy to 0x3 until the next copy
arrives, at most about four ring cycles after the lane leaves reset.

7. Resets
=========

Each clock domain has one active-low reset, and each can be asserted alone.
The table below states what a reset of each domain alone does. The SerDes
keeps delivering all four lanes while any reset is asserted.

.. table:: reset of one domain

   =============== =================================================================================================
   reset           effect
   =============== =================================================================================================
   ``laneN_rst_n`` Lane N loses lock and its elastic buffer is cleared on both sides. The top loses deskew, finishes
                   a codeword it has started (flagged uncorrectable if it was cut, 5.3), hunts meanwhile (5.3)
                   and runs again on the marker at which lane N relocks. The lane node answers lane and core
                   reads of lane N with RESET.
   ``core_rst_n``  Both MAC streams are invalid from the first rising ``core_clk`` edge after ``core_rst_n`` falls,
                   so a codeword may lack its second beat. The decoder and counters of the core domain are
                   cleared. Every elastic buffer is cleared on both sides, the lanes keep their lock, and the
                   top hunts again after the reset. Core reads get RESET.
   ``ring_rst_n``  ``ring_out_valid`` is low from the first rising ``ring_clk`` edge after ``ring_rst_n`` falls
                   (6.2). All nodes drop any request they hold and return ``CONTROL`` and ``SCRATCH`` to their
                   reset values, which then reach the lane and core domains while the reset lasts (6.4), so a
                   lane that was held by ``hunt_hold`` hunts and relocks during the reset. Data streams are not
                   affected beyond that.
   =============== =================================================================================================

The table below gives the top's ``STATUS`` bits for lane N as a read
samples them at each rising ``core_clk`` edge after a lane reset. Edge 0 is
the first one after ``laneN_rst_n`` falls while the top runs, and the edges
were measured in the lane_reset run of the testbench on the RTL of release
1.0 (run 26).

.. table:: top STATUS after a lane reset

   ============ ==================================== ====================
   core edge    lane-up bit N                        deskewed bit
   ============ ==================================== ====================
   0 and 1      1                                    1
   2            0                                    1
   3 and later  0                                    0
   ============ ==================================== ====================

Each reset input asserts its domain's reset at once, with or without a clock
edge, and reaches the domain's outputs at the first rising edge of its
clock, since every output is a register (section 3). An output keeps its
value up to that edge, so a MAC beat or ring message on the outputs when a
reset falls is still taken at that edge, and with the clock stopped the
outputs hold until its first edge. Each reset is released through a reset
synchronizer and one distribution register. A domain is out of reset from
the fourth rising edge of its own clock after its reset input rises. A ring
message, or a lane word whose first bit is presented at that edge, is taken,
and one presented earlier is ignored. In ``test_mode`` the reset
synchronizers pass each reset input straight through, so the tester controls
every reset.

8. Ports of fec_lane
====================

The lane partition's ports are listed below. Its core side is a pop interface
for the top's deskew.

.. table:: fec_lane ports

   ======================= ========= ===== ========= ================================================================
   port                    direction width clock     function
   ======================= ========= ===== ========= ================================================================
   ``lane_clk``            in        1     own       lane clock
   ``lane_rst_n``          in        1     async     lane reset, active low, synchronized inside
   ``rx_data``             in        200   lane_clk  lane stream bits
   ``core_clk``            in        1     own       core clock
   ``core_srst``           in        1     core_clk  synchronous core reset, active high
   ``core_read``           in        1     core_clk  pop the head word at this edge
   ``core_data``           out       200   core_clk  popped word, one edge after the pop
   ``core_data_ok``        out       1     core_clk  the popped word was present and the lane up
   ``core_data_first``     out       1     core_clk  popped word's ``first`` tag
   ``core_data_marker``    out       1     core_clk  popped word's ``marker`` tag
   ``core_syndrome``       out       40    core_clk  partial syndromes {T_3, T_2, T_1, T_0}
   ``core_fill``           out       4     core_clk  words visible to the core
   ``core_head_first``     out       1     core_clk  head word's ``first`` tag
   ``core_head_marker``    out       1     core_clk  head word's ``marker`` tag
   ``core_lane_up``        out       1     core_clk  lane out of reset and locked, as the core sees it
   ``core_overflow``       out       1     core_clk  one-cycle pulse for each overflow event of the write side
   ``ring_clk``            in        1     own       ring clock
   ``ring_srst``           in        1     ring_clk  synchronous ring reset, active high
   ``ring_in_valid``       in        1     ring_clk  ring message in
   ``ring_in_data``        in        64    ring_clk  ring message in
   ``ring_out_valid``      out       1     ring_clk  ring message out
   ``ring_out_data``       out       64    ring_clk  ring message out
   ``node_id``             in        12    static    {``port_id``, node number}
   ``scan_enable``         in        1     static    scan shift
   ``test_mode``           in        1     static    test mode
   ``scan_in``             in        12    tester    scan chain inputs
   ``scan_out``            out       12    tester    scan chain outputs
   ======================= ========= ===== ========= ================================================================

The core-side timing is exact. When ``core_read`` is high at edge e, the head
word is loaded into the read register at edge e and appears on ``core_data``
with its tags and ``core_data_ok`` after edge e + 1. ``core_fill``,
``core_head_first`` and ``core_head_marker`` after edge n account for every
pop at edges up to n - 1. A pop of an empty buffer returns
``core_data_ok`` = 0 and moves nothing. The top forms ``core_read`` in the
cycle that follows edge n from that status and its own registers, with no
register in between, so that a pop decided on the status after edge n takes
place at edge n + 1. This keeps the deskew loop to one cycle, which the
buffer depth needs. The lane pairs each popped word that
carries ``first`` with the next popped word, and ``core_syndrome`` holds that
codeword's partial syndromes in the same cycle as the second word on
``core_data``. The partial syndrome of lane k is
T_j = sum over n = 0 to 39 of c_(4n+k) alpha^(4j(39-n)), so that
S_j = sum over k of alpha^(j(3-k)) T_j of lane k.

9. Requests that meet
=====================

The outcome wherever two requests can meet on one register or memory is
given below.

.. table:: contention outcomes

   ==================================================== ==============================================================
   case                                                 outcome
   ==================================================== ==============================================================
   ring write to ``CONTROL`` while its domain uses it   the domain sees the old value until the new one arrives, each
                                                        field whole (6.4)
   counter read in the cycle the counter increments     the value is taken at one core or lane edge, and includes every
                                                        increment up to that edge
   read of a lane counter of the top node in the cycle  the value is taken at one core edge, and includes every
   that it increments (release 1.1)                     increment up to that edge, as for ``SYMBOL_ERRORS``
   ring request to a node that still holds one          forwarded unchanged (6.2)
   ring access to a lane or core register in reset      answered at once with RESET (6.2)
   ring access while the ring is in reset               ignored, nothing is answered
   elastic buffer read and write of one entry           cannot meet; the lane writes only entries that the
                                                        synchronized read pointer shows free, and the core reads a
                                                        codeword's first word once the synchronized write pointer
                                                        shows it, and its second word, written one lane cycle later,
                                                        at least three core cycles after that
   SRAM read and write of one entry                     cannot meet; the read address trails the write address by 9
   lane reset while the top reads that lane             the read returns ``core_data_ok`` = 0 and the codeword is cut
   ==================================================== ==============================================================
