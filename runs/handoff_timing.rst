.. ===========================================================================
.. handoff_timing.rst    Hand-off views timed on their own
.. ===========================================================================

===============================================================
Run record: hand-off views timed on their own (runs 44 and 47)
===============================================================

The hand-off constraints of both levels were copies of the project's SDC
files, which source the sign-off tool's helper for ``at_mean_arrival``
and cannot be read where that tool is not installed. They are now written
from the signed-off final databases with every port budget resolved, and
each level was timed in OpenSTA from its hand-off folder alone. Both
levels also gained timing models of ``shift``.

Run 44 timed the views with the hand-off parasitics that the flow then
wrote, its own extraction of the final layout, and found that extraction
to be the cause of nearly every difference from sign-off (section 4). The
hand-off parasitics are now the sign-off run's own extraction, and run 47
timed the views again with them. Run 44 was made at commit c80d0cb with
these changes in the working tree, and run 47 with the scripts of commit
f0fc767, both in a copy of the release build whose final databases and
DEFs are those of runs 34 and 36 byte for byte, and both left them so.
Run 47 compared against the sign-off runs 41 and 42 of the same layouts,
whose figures equal those of runs 34 and 36.

.. code-block:: text

   make clean-handoff
   make abstract-shift THREADS=4
   make handoff-sdc THREADS=4
   make handoff THREADS=4
   make handoff-timing THREADS=4
   make handoff-timing-bad THREADS=4
   make handoff-timing-compare

1. Constraints read alone
=========================

``make handoff-sdc`` (part of ``make handoff``) opens ``final.odb`` of each
level in the router with its ``final.spef``, sets ``::clock_tree_built``,
reads the project's SDC of the mode with propagated clocks, and writes it
back with ``write_sdc``. Every ``at_mean_arrival`` budget then stands as
``-clock CLOCK -reference_pin PIN``, or as ``-clock CLOCK`` alone where the
clock reaches no register of the level (the lane clocks at the strip). The
written file is changed in two ways only. The header that names the kit's
Liberty files is dropped, and ``set_driving_cell`` loses the ``-library``
of the first corner and keeps ``BUFx4_ASAP7_75t_L``, which every corner
has. The SRAM's derates, written once for each corner's copy of its one
view, are kept once. Each statement is then checked to be a plain SDC
command whose only nested commands are object queries, with no variable,
procedure or file in it. Each file begins with a banner and names no file.

One file per mode serves all three corners. The session that writes it
loads SS, TT and FF together, and the helper then picks for each clock the
register whose mean arrival is nearest the clock's mean at every corner.
The offsets below are what that shared pin leaves against each corner's
mean, all under 0.3 ps, so a file per corner would gain nothing that the
budgets could show. The pins are the same in both modes.

.. table:: reference pins against the clock's mean arrival (ps)

   ========== ========== ========================================================= ====== ====== ======
   level      clock      reference pin                                             SS     TT     FF
   ========== ========== ========================================================= ====== ====== ======
   fec_lane   lane_clk   ``u_eb_write.g_entry[2].storage[59]$_DFF_P_/CLK``         +0.009 -0.019 +0.004
   fec_lane   core_clk   ``u_eb_read.core_data[126]$_DFF_P_/CLK``                  -0.215 -0.046 +0.147
   fec_lane   ring_clk   ``u_ring_node.scratch[15]$_SDFFE_PP0P_/CLK``              -0.001 +0.012 +0.017
   fec_rx     core_clk   ``u_decoder.syndrome[1]$_DFF_P_/CLK``                     +0.285 +0.061 -0.220
   fec_rx     ring_clk   ``u_ring_node.u_station.ring_out_data[43]$_DFF_P_/CLK``   +0.217 -0.118 -0.271
   ========== ========== ========================================================= ====== ====== ======

The offsets are in ``build/LEVEL/reports/handoff_sdc.MODE.rpt``. Each
reference pin is a register clock pin of the hand-off netlist, which the
sessions below confirm.

2. Timing sessions from the views
=================================

``make handoff-timing`` runs ``scripts/handoff_timing.tcl`` in OpenSTA once
for each level, mode and corner, two sessions at a time. A session reads
the hand-off netlist, the SPEF of the corner and the SDC of the mode from
``build/handoff/LEVEL/``, the kit's LVT and SLVT Liberty of the corner (the
files that the flow's ``liberty_files`` picks), and at the strip the SRAM's
Liberty and the partition's hand-off model of the corner. It reads nothing
else and sources nothing. Every warning while these load stops the session
with a failure, and only the kit's message 1212 (timing groups on output
ports, which sign-off also sets aside) is suppressed by number. An
instance without a timing view, a loaded net without parasitics and an
unconstrained endpoint fail it too. The strip's shift sessions run twice,
with the partition's func model as sign-off reads it and with its new
shift model. Each of the 21 sessions loaded with no warning, as in this
excerpt of the strip in shift at FF, which ends with the summary lines of
both levels.

.. code-block:: text

   loaded Liberty fakeregfile_64x64.lib, no warning
   loaded Liberty fec_lane.fast.lib, no warning
   loaded netlist, no warning
   loaded link, no warning
   leaf instances 21942
   loaded parasitics, no warning
   loaded constraints, no warning
   PASS handoff_timing fec_rx shift fast
   PASS handoff_timing fec_lane: views load with every object matched, setup and hold met in func and shift at slow, typical, fast
   PASS handoff_timing fec_rx: views load with every object matched, setup and hold met in func and shift at slow, typical, fast

Two settings belong to the session and stay out of the constraints. With
``test_mode`` high in shift, OpenSTA takes the clock gate's conditional arc
from SE, which has a falling edge alone, and the partition lost the clock
of 2,435 endpoints behind its 11 clock gates. As in the flat timing check,
SE is held at 0 at each gate whose SE is 1, which passes the clock too.
OpenSTA also lists ``u_eb_read.lane_reset_core$_DFF_P_/D`` as unconstrained
in the partition's shift mode, where the reset reaches it through the test
bypass alone. A ``set_max_delay`` from ``lane_rst_n`` bounds that path
(871.9 ps of slack at FF), so the session counts an endpoint as
unconstrained only where no timed path reaches it.

3. Figures against sign-off
===========================

The worst slack of each kind of check in run 47 is given below beside the
sign-off command's item for the same layouts. Setup and hold count
registers, latches, clock gates, SRAM pins and partition pins, and the
output ports are given apart, as sign-off reports them. Every session
timed exactly the endpoints that sign-off timed in the same mode and
corner (7,523 setup and 7,490 hold endpoints in the partition's func mode,
11,973 and 11,916 at the strip). The strip's rows read the partition's
func model, as its sign-off does.

.. table:: worst slack from the hand-off views and in sign-off, run 47 (ps)

   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========
   level      mode   corner setup    setup    hold     hold     output   output   output   output
                                                                setup    setup    hold     hold
                            hand-off sign-off hand-off sign-off hand-off sign-off hand-off sign-off
   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========
   fec_lane   func   SS     +64.8    +64.8    +3.9     +3.8     +100.8   +102.4   +44.6    +45.8
   fec_lane   func   TT     +135.4   +135.2   +3.8     +3.8     +128.7   +128.9   +26.2    +26.4
   fec_lane   func   FF     +167.5   +167.5   +1.4     +1.4     +144.7   +144.7   +16.0    +16.3
   fec_lane   shift  SS     +305.3   +303.7   +3.9     +3.8     +7,130.3 +7,130.2 +44.6    +45.8
   fec_lane   shift  TT     +371.1   +370.9   +3.8     +3.8     +7,173.9 +7,173.8 +26.2    +26.4
   fec_lane   shift  FF     +406.4   +406.4   +1.4     +1.4     +7,199.5 +7,199.5 +16.0    +16.3
   fec_rx     func   SS     +130.2   +130.2   +17.0    +17.0    +244.8   +244.9   +73.5    +73.5
   fec_rx     func   TT     +216.3   +216.3   +10.6    +10.6    +320.5   +320.4   +50.3    +50.0
   fec_rx     func   FF     +248.3   +248.3   +3.2     +3.2     +363.3   +363.6   +25.5    +25.3
   fec_rx     shift  SS     +352.1   +352.1   +17.0    +17.0    +7,156.4 +7,156.5 +73.5    +73.5
   fec_rx     shift  TT     +499.0   +499.0   +10.6    +10.6    +7,242.2 +7,242.6 +50.3    +50.0
   fec_rx     shift  FF     +572.9   +572.9   +3.2     +3.2     +7,290.1 +7,290.3 +25.5    +25.3
   ========== ====== ====== ======== ======== ======== ======== ======== ======== ======== ========

With the partition's shift model in place of its func model, every figure
of the strip in shift was the same to 0.1 ps.

4. Differences
==============

The differences that remain in run 47 come from the reference pins, and
reach 1.6 ps. Sign-off, one corner a session, takes the register nearest
the mean at that corner, while the hand-off file has one register for all
three. Both stand at the mean to 0.3 ps, but a port budget counts from the
pin's early arrival for setup and its late arrival for hold, and these
spread differently on different branches of the tree. Sign-off's pin for
``core_clk`` in the partition at SS sits behind the read clock gate, and
the hand-off pin on the plain tree. That gives 1.6 ps less output setup
and 1.2 ps less output hold at SS, and 1.6 ps more setup in shift on
``u_eb_write.u_core_reset_sync.stage1``, whose D is reached from
``core_srst`` through the test bypass. At TT, at FF and at the strip the
differences are 0.4 ps or less.

In run 44 the hand-off SPEF was the router's own extraction of the final
layout, while sign-off extracts afresh in OpenROAD with the same rules and
via resistances of its own. The router's files carry 9.8% more
capacitance in the partition (20.35 pF against 18.53 pF over 15,900 nets)
and 5.7% more at the strip (56.67 pF against 53.64 pF), with 1.4 to 1.9%
less resistance. The worst slacks of run 44 that differed most are
compared below.

.. table:: worst slack with the flow's extraction and with sign-off's (ps)

   ========== ====== ====== ============ ============ ============
   level      mode   check  run 44, flow run 47,      sign-off
                            extraction   sign-off
                                         extraction
   ========== ====== ====== ============ ============ ============
   fec_lane   func   setup  +56.4 SS     +64.8 SS     +64.8 SS
   fec_lane   func   hold   +2.0 FF      +1.4 FF      +1.4 FF
   fec_rx     func   setup  +125.5 SS    +130.2 SS    +130.2 SS
   fec_rx     func   hold   +4.8 FF      +3.2 FF      +3.2 FF
   fec_rx     shift  setup  +566.9 FF    +572.9 FF    +572.9 FF
   ========== ====== ====== ============ ============ ============

With the flow's extraction, the endpoint-by-endpoint difference had a
median of -2.0 ps of setup and +1.5 ps of hold in the partition at SS, and
-1.3 ps and +0.9 ps at the strip. Single endpoints moved further where
long nets sit on the path, up to 35.6 ps less setup at
``u_decoder.syndrome[0]`` and 19.5 ps more hold at ``u_slice4.data_q[60]``,
both at SS. Hold read up to 1.6 ps better than sign-off, which would have
let a chip analysis pass a hold miss that sign-off finds, so the hand-off
now carries the parasitics that sign-off read. The flow's extraction stays
the basis of the flow's repairs and of the timing models.

The other likely sources were checked and add nothing. The hand-off SDC
drives every input with ``BUFx4_ASAP7_75t_L`` and loads every output with
4 fF, the values of both levels' ``[[timing.port]]`` tables. The SRAM's
typical-only view is read at every corner in both, with the 10% derate
that the constraints put on its cell, and its ``wdata_in[5]`` is the worst
setup endpoint at TT and FF in both. The partition stands as its func
model of the corner at the strip in both. The helper's redirect of
``set_input_delay`` only refuses to replace a referenced delay, and the
plain file needs none of it. No constraint was changed to close a
difference.

5. Timing models of shift
=========================

``make abstract-shift`` (also part of ``make handoff``) writes
``LEVEL.shift.CORNER.lib`` beside the func models, one session a corner,
from the shift SDC without its ``set_driving_cell`` lines. The strip's
session reads the partition's shift model of the same corner. The
libraries are named ``fec_lane_shift_slow`` and so on, and the cells keep
their names. Both levels' hand-off folders now hold 27 views. The func
models and LEFs came out with the release checksums, and the func recipe
run again in a scratch folder gave the TT models of both levels byte for
byte.

``scripts/liberty_arcs.py`` found setup and hold arcs to ``lane_clk`` (at
the strip also ``laneN_clk`` and ``core_clk``) on every ``scan_in`` pin and
a clock-to-output arc from ``ring_clk`` on every ``scan_out`` pin, in all
12 models. The func models already carry the same arcs, identical to
0.5 ps. The kit's scan flops have a setup and hold check on SI without a
condition beside those conditioned on SE, and the timer applies it
whatever the enable holds. ``scan_enable`` and ``test_mode`` have no arc in any model, since
both modes hold them by case analysis. The arcs that differ by more than
0.5 ps are listed below with their largest difference at SS. TT and FF
differ in the same arcs and by less.

.. table:: arcs that differ between the func and shift models, SS

   ========== ============================== ===================== ==============================
   level      pins                           arc                   difference
   ========== ============================== ===================== ==============================
   fec_lane   ``lane_rst_n``                 setup to ``core_clk`` 54.9 ps, and a falling-input
                                                                   table in the shift model alone
   fec_lane   ``lane_rst_n``                 setup to ``lane_clk`` 2.3 ps
   fec_rx     ``lane0_rst_n`` to             setup to ``core_clk`` as in the partition
              ``lane3_rst_n``                and ``laneN_clk``
   fec_rx     ``core_rst_n``                 setup to ``core_clk`` 7.3 ps
   fec_rx     ``ring_rst_n``                 setup to ``ring_clk`` 18.1 ps
   fec_rx     ``core_clk``                   minimum period        815.6 ps in func, 1,570.4 ps
                                                                   in shift
   ========== ============================== ===================== ==============================

In shift the resets pass their synchronizers' test bypass, which changes
the reset arcs. The strip's shift model also takes its ``core_clk``
minimum period from the half-cycle SRAM paths under the shift mode's
530 ps duty-cycle uncertainty, so it must never time ``func``.

6. Failing case
===============

``make handoff-timing-bad`` moves the first reference pin of the
partition's func constraints to a register that the netlist lacks. The
session stopped on it and exited non-zero, as it must.

.. code-block:: text

   Warning 363: fec_lane.func.sdc line 27, pin 'u_no_such_register/CLK' not found.
   FAIL handoff_timing fec_lane func slow: constraints: Error 130: fec_lane.func.sdc line 27, pin  not found.
   handoff_timing failed the bad input, as it must

7. Run times and what was not checked
=====================================

The targets took the times below on four threads in run 47.

.. table:: run times

   =========================== ======== ==================================
   target                      time     sessions
   =========================== ======== ==================================
   ``abstract-shift``          46 s     6, in the router (run 44)
   ``handoff-sdc``             38 s     4, in the router (run 44)
   ``handoff``                 46 s     2 for netlists and 4 for the
                                        constraints, after ``make
                                        clean-handoff``, and the copy of
                                        the sign-off parasitics
   ``handoff-timing``          3.5 min  21 in OpenSTA, two at a time,
                                        and the arc check
   ``handoff-timing-bad``      20 s     1 (run 44)
   ``handoff-timing-compare``  3 s      none
   =========================== ======== ==================================

Every other view of both levels came out with the checksum of the release
manifest, and the final databases and DEFs of both levels were unchanged.
The hand-off SPEF files changed, being now the sign-off extraction. The
copy refuses a sign-off run whose report names another final DEF, or whose
parasitics check did not pass.

No chip-level tool other than OpenSTA read the views, and the shift models
were checked for their arcs but were not timed against a chip's shift
clocking. The reference pins are chosen on the flow's extraction, not on
sign-off's.
