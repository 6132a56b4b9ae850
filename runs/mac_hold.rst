.. ===========================================================================
.. mac_hold.rst    MAC port hold, flow estimate against sign-off
.. ===========================================================================

======================================
Run record: MAC port hold estimate
======================================

1. The gap
==========

The MAC outputs are constrained against the mean arrival of ``core_clk``
at the strip's registers. The constraints give the budget as
``set_output_delay -min -40`` with a ``-reference_pin``, a register clock
pin chosen at the mean. At FF the flow's final stage reads the worst MAC
port of the release 1.2 strip at +10.7 ps of hold, where sign-off reads
+29.1 ps (run 80). The same gap stood on release 1.0's strip (+8.1 ps
against +25.3 ps). Hold repair aims at 10 ps in the strip's final stage,
so the flow buffered paths that sign-off would have passed.

``make mac-hold-terms`` (run 100, at commit 9090a4d) reads the final
layouts of the release 1.2.1 run in five sessions: the strip's and the ECO
strip's of runs 96 and 97, which are byte for byte those of runs 80 and
81, with the extraction of those sign-off runs. It times the flow's worst MAC
port (``mac_chk_data[614]``) in each, and reports its reference pin's
early and late arrival. The sessions are listed below.

.. table:: sessions of run 100

   ============ ======== ================ ============================ ===============
   session      timer    corners loaded   parasitics                   port slack (ps)
   ============ ======== ================ ============================ ===============
   final        router   slow, fast       the flow's extraction,       +10.65
                                          constraints read first
   late_sdc     router   slow, fast       the flow's extraction,       +12.17
                                          constraints read after it
   fast         router   fast             the flow's extraction        +12.17
   signoff      OpenSTA  fast             sign-off's FF extraction     +29.44
                                          (run 96)
   signoff_eco  OpenSTA  fast             sign-off's FF extraction     +38.90, least
                                          (run 97)                     +28.44
   ============ ======== ================ ============================ ===============

The ``final`` session gives the flow's figure, and ``signoff`` gives
sign-off's, with the least MAC port at +29.09 ps as in runs 80 and 96.

2. Terms
========

The path runs from ``u_slice9.chk_data[38]`` through an inverter and the
port's delay cell ``output3469`` (``HB4xp67``) to the port, which carries
4 fF. Its terms at FF are given below in ps, from the two reports.

.. table:: hold of mac_chk_data[614] at FF by term

   ======================================= ================== ==================
   term                                    flow, final stage  sign-off
   ======================================= ================== ==================
   launch clock at ``u_slice9``, early     135.64             136.24
   clock to ``QN``                         30.78              30.48
   inverter ``_17724_``                    6.24               6.10
   delay cell ``output3469``               44.48              44.21
   wire to the port (4.52 and 4.46 fF)     0.74               0.75
   data arrival                            217.87             217.79
   reference pin                           ``u_broadcast_     ``u_slice1.
                                           west.desc_         chk_data[38]``
                                           position1[0]``
   its arrival, early and late             139.36, 159.71     138.35, 158.51
   arrival taken for the check             159.71, late       138.35, early
   hold uncertainty                        10.00              10.00
   common path credit                      -2.49              0.00
   output delay                            40.00              40.00
   required time                           207.22             188.35
   slack                                   +10.65             +29.44
   ======================================= ================== ==================

The capture side of the two reports is given below, first the flow's
final stage and then sign-off's. The clock buffer ``clkbuf_1_0__f`` alone
shows the two derates: 37.75 ps late against 33.19 ps early.

.. code-block:: text

   final session
     3   21.00   17.48   37.75   57.90 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
                 16.78    1.38  159.71 ^ u_broadcast_west.desc_position1[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         10.00  169.71   clock uncertainty
                         -2.49  167.22   clock reconvergence pessimism
                         40.00  207.22   output external delay
                                 10.65   slack (MET)

   signoff session
     3   19.66   16.63   33.19   50.78 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
                 15.03    1.23  138.35 ^ u_slice1.chk_data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         10.00  148.35   clock uncertainty
                          0.00  148.35   clock reconvergence pessimism
                         40.00  188.35   output external delay
                                 29.44   slack (MET)

The launch, the cells, the wire and the port load agree within 0.6 ps, so
the two extractions and the delay calculation are not the cause. Of the
18.8 ps between the slacks, 18.9 ps lie in the required time:

* 20.35 ps because the router takes the reference pin's late arrival and
  sign-off its early one,
* 1.01 ps from the two reference pins' early arrivals,
* less 2.49 ps of common path credit, which the router gives for the clock
  root that the launch and the reference share.

The term that makes the difference is the capture clock's arrival at the
reference pin. Both timers carry the 5% derates onto the clock path to
that pin. The router treats the pin's arrival as the capture clock of a
hold check and takes it late, as it would for a register. OpenSTA, which
sign-off runs, takes the reference pin on the same side as the path, early
for hold and late for setup. With the early arrival there is no
pessimism left to credit, so sign-off's common path credit is zero.

The ``final`` and ``late_sdc`` sessions differ only in when the
constraints are read. Read before the parasitics, as the final stage
reads them, the helper chooses another reference pin, and the slack is
1.5 ps lower. Loading both corners changes nothing on its own (``late_sdc``
against ``fast``).

3. Against the budget's mean
============================

The budget counts from the mean arrival, which the helper takes midway
between early and late. Sign-off's reference pin lies at 148.43 ps on that
measure, 10.08 ps after the early arrival that sign-off times against.
The router's reading is as far the other way. Measured from the mean, the
least MAC port of the strip therefore holds by about 19.0 ps beyond the
MAC's 40 ps, not 29.1 ps, and the ECO strip's by about 18.2 ps
(28.44 ps less 10.26 ps).

4. What a fix would change
==========================

The flow could judge MAC hold as sign-off does. In each stage that
repairs hold at the strip (clock tree, global route and final), the MAC
ports' minimum output delay would be read again after the constraints,
raised by the reference pin's late arrival less its early one at FF
(about 20 ps). The router's check would then meet sign-off's within the
2.5 ps of common path credit. Nothing in the constraints that sign-off
reads would change.

The run counted what that would save. On each MAC port's worst hold path
in sign-off's session, the hold cells were taken out, least delay first,
while the port's slack stayed at the strip's aim of 10 ps, each cell's
delay counted from its input pin to the next cell's. The estimate leaves
out the change of load when a cell goes. It is given below.

.. table:: hold cells on MAC paths, run 100

   ============ ============= ============= ============ ===================
   level        hold cells on removable at  area (um2)   share of cell area
                MAC paths     10 ps aim
   ============ ============= ============= ============ ===================
   ``fec_rx``   330           330           25.66        0.76%, 6.21% to
                                                         5.45%
   ECO strip    371           371           28.05        0.80%, 6.07% to
                                                         5.27%
   ============ ============= ============= ============ ===================

These are the cells of the hold-buffer report's output line, and every
one would go. Each MAC port would then hold by about 10 ps at sign-off,
and by about 0 ps against the mean arrival, so the chip would lose the
margin that section 3 gives. A fix of the flow therefore needs an aim for
the MAC ports that covers the half spread of about 10 ps, which would keep
most of these cells. The layout was not changed, and this estimate was
not built or signed off.

5. Not checked
==============

* Only the worst hold path of each port was read, and the removal
  estimate was not tried on a layout.
* The setup side of the same reading was not compared. Sign-off takes
  the reference pin late for setup, which is the optimistic side there
  too.
* The router was not run on sign-off's extraction, nor OpenSTA on the
  flow's. The terms show that the extractions agree within 0.6 ps on
  this path.
