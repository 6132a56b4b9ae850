.. ===========================================================================
.. constraints.rst    Timing exceptions and mode settings of both levels
.. ===========================================================================

=============================================
Migmatite-FEC receiver constraints datasheet
=============================================

1. Design
=========

The receiver is timed at two levels, the lane partition ``fec_lane`` and the
strip ``fec_rx``, each in two modes. In ``func`` the clocks are asynchronous
to each other and run at their own periods. In ``shift`` every clock pin is
driven by one tester clock at 100 MHz, so all domains are timed against each
other. The strip is timed on the partitions' timing models in its own
sign-off, and on both levels' netlists and parasitics together in flat
timing.

Every constraint set defines the clocks of the Migmatite-FEC receiver
specification (section 7.1) with 30 ps of setup and 10 ps of hold
uncertainty and a 5% early and late derate on cell and net delays, as the
sign-off limits require. Those settings are not repeated below. The tables
list every setting that departs from them: case analysis, the shift clocks,
the SRAM's derate and duty-cycle uncertainty, and every false path and
maximum delay. Objects are named as in the constraints.

Every maximum delay is set with ``-ignore_clock_latency``, so it bounds the
data path alone, from the launching clock pin to the capturing data pin. A
crossing row carries two exceptions, the bound and a hold false path.

Since release 1.2 the scan order of the clock tree stage
(``flow/scan/reorder.tcl``) estimates the hold loss of each chain hop with
the 5% derate taken as a fixed ratio (1.05 / 0.95). A change of the derate
in the constraints must be carried into that script by hand.

2. Lane partition
=================

2.1 Functional mode
-------------------

The functional settings of ``fec_lane`` are listed below. All three clocks
are asynchronous, and every path between two of them ends in a two-stage
synchronizer, a reset synchronizer, or a register whose data is qualified by
a synchronized pointer or handshake.

.. list-table:: fec_lane, func
   :header-rows: 1
   :widths: 6 26 26 42

   * - id
     - setting
     - scope
     - reason
   * - LF1
     - case analysis 0
     - ports ``scan_enable``, ``test_mode``
     - Functional operation: scan shift off, resets and clock gates under
       functional control.
   * - LF2
     - max delay 941 ps, hold false path
     - clock ``lane_clk`` to clock ``core_clk``
     - Write pointer, lock flag, overflow toggle and buffer entries. One
       period lets the Johnson pointer's bits reach their synchronizer
       within one source period of each other, and qualified data settle
       before the qualifier has passed two stages. Hold has no meaning
       between asynchronous clocks.
   * - LF3
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to clock ``lane_clk``
     - Read pointer and the core reset's synchronizer on the write side.
       Bound and hold as LF2.
   * - LF4
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to clock ``lane_clk``
     - The ``CONTROL`` handshake's request and held copy, and read
       requests. Bound and hold as LF2.
   * - LF5
     - max delay 941 ps, hold false path
     - clock ``lane_clk`` to clock ``ring_clk``
     - Status words held under a handshake, and the acknowledges of the read
       and ``CONTROL`` handshakes. Bound and hold as LF2.
   * - LF6
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to clock ``core_clk``
     - Read requests. Bound and hold as LF2.
   * - LF7
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to clock ``ring_clk``
     - Status words held under a handshake, and its acknowledge. Bound and
       hold as LF2.
   * - LF8
     - max delay 941 ps, hold false path
     - from port ``lane_rst_n``
     - Asserted asynchronously into the reset synchronizers of the lane and
       core sides, which must both see it within one period. No hold
       relation to any clock.
   * - LF9
     - max delay 941 ps, hold false path
     - from ports ``node_id*``
     - Tied at the top and never changes, so it only has to settle within
       one period after power-up.

``lane_rst_n`` and ``node_id`` carry no input delay in the partition, so
LF8 and LF9 start unclocked and lie inside no clock.

2.2 Shift mode
--------------

The shift settings of ``fec_lane`` are listed below. The functional ports
keep their functional budgets, so their hold is checked on the same trees.

.. list-table:: fec_lane, shift
   :header-rows: 1
   :widths: 6 26 26 42

   * - id
     - setting
     - scope
     - reason
   * - LS1
     - case analysis 1
     - ports ``scan_enable``, ``test_mode``
     - Every scan flop takes its scan input, and the tester holds the
       resets and opens the clock gates.
   * - LS2
     - period 10,000 ps
     - clocks ``lane_clk``, ``core_clk``, ``ring_clk``
     - One 100 MHz tester clock drives every clock pin, so the three clocks
       are timed against each other.
   * - LS3
     - max delay 941 ps, hold false path
     - clock ``lane_clk`` to the functional data pins of ``core_clk``
     - Functional crossings and the chain hops from lane to core keep the
       bound of one core period. Shift selects the scan input at every
       flop, so hold is released only at the data pins that the functional
       crossings reach.
   * - LS4
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to the functional data pins of ``lane_clk``
     - Functional crossings, as LS3.
   * - LS5
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to the functional data pins of ``lane_clk``
     - Functional crossings, as LS3.
   * - LS6
     - max delay 941 ps, hold false path
     - clock ``lane_clk`` to the functional data pins of ``ring_clk``
     - Functional crossings, as LS3.
   * - LS7
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to the functional data pins of ``core_clk``
     - Functional crossings, as LS3.
   * - LS8
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to the functional data pins of ``ring_clk``
     - Functional crossings and the chain hops from core to ring, as LS3.
   * - LS9
     - max delay 941 ps, hold false path
     - from port ``lane_rst_n``
     - As LF8. In test mode the port also passes the synchronizers' bypass,
       and keeps its functional bound.
   * - LS10
     - max delay 941 ps, hold false path
     - from ports ``node_id*``
     - As LF9.

The functional data pins of a clock are found by the procedure
``functional_data_pins`` in the shift constraints: the D pins of the flops
and latches clocked by that clock. The scan input ``SI``, the scan enable
``SE`` and the pins of partitions and SRAMs keep their hold checks. A chain
hop between domains ends on a scan input, so it stays timed for setup and
hold. Each hop leaves a lockup latch that the launching clock opens on its
falling edge, which gives it half a shift cycle of hold margin, and the hold
check keeps that margin measured.

3. Receiver strip
=================

3.1 Functional mode
-------------------

The functional settings of ``fec_rx`` are listed below. The top holds only
the core and ring clocks' crossings. The lane clocks reach only the lane
partitions, whose crossings are closed inside them (section 2).

.. list-table:: fec_rx, func
   :header-rows: 1
   :widths: 6 26 26 42

   * - id
     - setting
     - scope
     - reason
   * - RF1
     - case analysis 0
     - ports ``scan_enable``, ``test_mode``
     - Functional operation, as LF1.
   * - RF2
     - setup uncertainty 77 ps, hold uncertainty 57 ps
     - ``-rise_from core_clk -fall_to core_clk`` and
       ``-fall_from core_clk -rise_to core_clk``
     - The SRAM write port takes the inverted core clock and the read
       address leaves falling-edge registers. These half-cycle paths lose
       up to 5% of the period (47 ps) to duty-cycle error, on top of the
       uncertainty. No other core path changes edge.
   * - RF3
     - cell derate 0.90 early, 1.10 late
     - library cells ``*/fakeregfile_64x64``
     - The SRAM has a typical view only.
   * - RF4
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to clock ``core_clk``
     - The bypass bit's synchronizer and read requests. One core period lets
       qualified data settle before its qualifier has passed two stages.
       Hold has no meaning between asynchronous clocks.
   * - RF5
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to clock ``ring_clk``
     - Counters held under a handshake, and its acknowledge. Bound and hold
       as RF4.
   * - RF6
     - max delay 941 ps, hold false path
     - from ports ``lane*_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - Asserted asynchronously into reset synchronizers, those of the lanes
       inside the partitions. Every synchronizer of a reset must see it
       within one period. No hold relation to any clock.
   * - RF7
     - max delay 941 ps, hold false path
     - from ports ``port_id*``
     - Tied and never changes, so it only has to settle within one period
       after power-up.
   * - RF8
     - input delay 0 ps
     - ``port_id*`` on ``ring_clk``, ``laneN_rst_n`` on ``laneN_clk``
     - The partitions' ``node_id`` and ``lane_rst_n`` pins are reached only
       from these ports. A nominal arrival on the clock that samples them
       makes those pins clocked endpoints, and RF6 and RF7 still set their
       required times.

RF8 gives ``port_id`` and the lane resets a launching clock, so part of RF6
and all of RF7 lie inside one clock (section 5). ``core_rst_n`` and
``ring_rst_n`` carry no input delay and start unclocked.

3.2 Shift mode
--------------

The shift settings of ``fec_rx`` are listed below. As in the partition, the
functional ports keep their functional budgets.

.. list-table:: fec_rx, shift
   :header-rows: 1
   :widths: 6 26 26 42

   * - id
     - setting
     - scope
     - reason
   * - RS1
     - case analysis 1
     - ports ``scan_enable``, ``test_mode``
     - Shift, as LS1.
   * - RS2
     - period 10,000 ps
     - clocks ``lane0_clk`` to ``lane3_clk``, ``core_clk``, ``ring_clk``
     - One 100 MHz tester clock drives every clock pin, so the six clocks
       are timed against each other.
   * - RS3
     - setup uncertainty 530 ps, hold uncertainty 510 ps
     - ``-rise_from core_clk -fall_to core_clk`` and
       ``-fall_from core_clk -rise_to core_clk``
     - The half-cycle paths at the SRAM ports lose up to 5% of the tester
       period (500 ps) to duty-cycle error, on top of the uncertainty.
   * - RS4
     - cell derate 0.90 early, 1.10 late
     - library cells ``*/fakeregfile_64x64``
     - As RF3.
   * - RS5
     - input delay reference
     - ``laneN_rx_data*`` on ``laneN_clk``
     - The SerDes window of 60 to 380 ps counts from each lane's mean clock
       arrival here, as the other ports do, because the window at the pin
       binds in functional mode alone.
   * - RS6
     - max delay 941 ps, hold false path
     - clock ``ring_clk`` to the functional data pins of ``core_clk``
     - Functional crossings keep their bound of one core period. Shift
       selects the scan input at every flop, so hold is released only at
       the data pins that they reach.
   * - RS7
     - max delay 941 ps, hold false path
     - clock ``core_clk`` to the functional data pins of ``ring_clk``
     - Functional crossings and the chain hops from core to ring, as RS6.
   * - RS8
     - max delay 941 ps, hold false path
     - from ports ``lane*_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - As RF6. In test mode the resets also pass the synchronizers' bypass,
       and keep their functional bound.
   * - RS9
     - max delay 941 ps, hold false path
     - from ports ``port_id*``
     - As RF7.
   * - RS10
     - input delay 0 ps
     - ``port_id*`` on ``ring_clk``, ``laneN_rst_n`` on ``laneN_clk``
     - As RF8.

The functional data pins are found as in the partition (section 2.2). The
top's chains make one hop between domains, from core to ring, and it stays
timed. It leaves a lockup latch opened by the launching clock's falling
edge, or a falling-edge flop, which gives it half a shift cycle of hold
margin.

The partitions are timing models at this level, and their pins count as
data pins of registers of both clocks. Because the procedure takes D pins
alone, those pins keep their hold checks in ``shift``. An earlier form that
took every data pin but ``SI`` and ``SE`` also cut the hold of the 65
``ring_in`` ports into the partitions, and run 24 (fec_rx sign-off) failed
its constrained check on them. Run 36 (fec_rx sign-off, release 1.0)
passes it, and so do runs 80 and 81 (fec_rx and ECO strip sign-off,
release 1.2).

4. Flat timing
==============

``scripts/flat_timing.tcl`` times the strip with both levels' netlists and
parasitics, one mode and corner a session. It reads the strip's constraints
of the mode unchanged, propagates every clock, and adds the settings below.

.. list-table:: flat timing additions
   :header-rows: 1
   :widths: 6 26 26 42

   * - id
     - setting
     - scope
     - reason
   * - FT1
     - case analysis 0, shift only
     - pin ``SE`` of every ``ICG*`` clock gate whose ``SE`` is at 1
     - With ``SE`` at 1 the timer takes the gate's conditional arc, which
       has a falling edge alone, and the gated registers lose their clock.
       The gate passes the clock in both cases.
   * - FT2
     - max delay 941 ps, in both directions
     - each of ``lane0_clk`` to ``lane3_clk`` with ``core_clk``, and with
       ``ring_clk``
     - The strip's constraints leave the lane clocks' crossings to the
       partition. They are repeated here for each lane clock, bounded to
       one core period as in LF2 to LF7.
   * - FT3
     - hold false path, func, in both directions
     - the same clock pairs, whole clocks
     - As LF2 to LF7.
   * - FT4
     - hold false path, shift, in both directions
     - the same clock pairs, to the functional data pins of the capturing
       clock
     - As LS3 to LS8. The chain hops from each lane clock to ``core_clk``
       stay timed.

5. Exceptions inside one clock
==============================

No multicycle path is set at either level, and the partition has no
exception inside one clock. Four settings of the strip lie inside one
clock. They are listed below with what holds each.

.. list-table:: exceptions inside one clock
   :header-rows: 1
   :widths: 14 22 64

   * - ids
     - clock
     - held by
   * - RF2, RS3
     - ``core_clk``, rise to fall and fall to rise
     - The requirement on the chip's clock that ``core_clk`` keep a high
       time of 45% to 55% of the period at the strip's pin (Migmatite-FEC
       receiver integration datasheet, section 4), which is the allowance
       that RF2 and RS3 add. The own check of the half-cycle paths times
       every half-cycle path of the signed-off strip in both modes at SS,
       TT and FF with the allowance shown apart (Run record: half-cycle
       paths of the SRAMs). In release 1.2 (run 82) the least slack with
       the allowance counted is 155.5 ps of setup at SS and 361.9 ps of
       hold at FF. On the layouts of release 1.0 (run 43) it was 146.2 ps
       and 359.3 ps in ``func``. The figures rest on the SRAM's
       typical-only Liberty.
   * - RF6, RS8 for ``laneN_rst_n``, with RF8 and RS10
     - ``laneN_clk`` to the partition's ``lane_rst_n`` pin, whose model
       checks it against ``lane_clk`` (and ``core_clk``)
     - In ``func``, by the partition's crossings check, whose item
       ``reset/lane_rst_n`` finds all 5 crossings of ``lane_rst_n`` ending
       in the two-stage reset synchronizers of the lane and core sides. It
       passed in run 20 (Run record: sign-off of both levels, section 4),
       in runs 23, 34 and 41 (fec_lane sign-off) and in run 79 (fec_lane
       sign-off, release 1.2). The check is of structure alone.
       Testbench run ``lane_reset`` asserts lane 2's reset in mid-traffic
       and checks the RESET answers, the cut codeword (``no codeword was
       read across the lane reset, so the cut was not checked``) and the
       relock, and passed in runs 23, 34, 45 and 79. None of these runs
       times the release, which the synchronizers make safe. In ``shift``,
       by the rule of the test program that every reset pin is held high
       while shifting (Migmatite-FEC receiver integration datasheet,
       section 7). The scan shift simulation of both levels holds the
       resets so, and shifted every chain in run 43 on the layouts of
       release 1.0 and in run 82 on those of release 1.2.
   * - RF7, RS9 with RF8 and RS10
     - ``ring_clk``, from ``port_id`` to the top ring node and the
       partitions' ``node_id`` pins
     - The requirement that ``port_id`` be tied before any reset is
       released (Migmatite-FEC receiver integration datasheet, section 7).
       The testbench ties ``port_id`` to ``B4`` in eleven runs and to
       ``4B``, its complement, in run ``ring_reset``, and reads
       ``NODE_ID`` of every node in ``registers`` and, before and after
       the ring reset, in ``ring_reset``. Both passed in runs 45 and 46
       (Run record: testbench, coverage and mutants, runs 45 and 46), and
       again in the sign-off runs 79 and 80 of release 1.2. No
       run changes ``port_id`` while the strip operates, which the
       requirement forbids.

6. Open items
=============

No exception inside one clock is open. The three of section 5 rest on
requirements of the chip (the duty cycle of ``core_clk``, the resets held
while shifting and the tied ``port_id``), which the strip's own runs
cannot check. They must be met by the chip's clock, its test program and
its netlist.
