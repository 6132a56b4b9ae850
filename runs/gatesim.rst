.. ===========================================================================
.. gatesim.rst    Decoder netlist in three simulators
.. ===========================================================================

===========================================================
Run record: decoder gate-level simulation (run 22)
===========================================================

A Verilator run of the decoder's netlist with the ASAP7 kit's Verilog cell
models had reported every decoded result wrong, while the sign-off
command's gate simulation, with cells from Liberty, passed. The cause is
Verilator's handling of the sequential UDP inside the kit's flop model. The
netlist is correct.

1. How it was run
=================

``fec_decoder`` was synthesized alone at commit f5a75a1 with the project's
synthesis script and settings (Migmatite-FEC tools, section 3.4), with the
core clock at 941 ps. The netlist has 3,725 cells. Every one of its 442
registers is a ``DFFHQNx1_ASAP7_75t_L``, and 531 cells are full adders
(``FAx1``). The equivalence check proved the netlist equal to the RTL in
4 s.

The decoder's testbench (``scripts/gatesim/``) drives the 1,536 codewords
of the six test cases as lane partial syndromes, and 54 of them a second
time with ``in_cut`` set. Every fifth cycle is left idle. The expected
descriptor of each codeword comes from the reference model, and two errors
are compared in either order. The kit's models exist for RVT alone, so the
runner renames copies of them to the LVT and SLVT cells outside the
repository. Each run used the same 1,590 vectors, and no delays. A
Verilator run took under a minute with its build, Icarus 8 s and the
simulator 2 s.

2. Results
==========

The runs are listed below. Mismatches count wrong descriptors out of
1,590.

.. table:: decoder runs at commit f5a75a1

   ======= =============================================== ================ ==========
   design  cell models                                     simulator        mismatches
   ======= =============================================== ================ ==========
   RTL     none                                            Verilator 5.046  0
   RTL     none                                            the simulator    0
   netlist kit's, as supplied                              Verilator 5.046  911
   netlist kit's, as supplied                              Icarus 13        0
   netlist kit's, as supplied                              the simulator    0
   netlist kit's, flop UDP replaced by an edge block       Verilator 5.046  0
   netlist written from the Liberty                        Verilator 5.046  0
   netlist from the Liberty, except the kit's DFFHQNx1     Verilator 5.046  910
   ======= =============================================== ================ ==========

The failing run got 319 of 324 single-error and 356 of 361 double-error
descriptors wrong, so nearly every decoded result. Of the rest, 153 of 490
uncorrectable, 23 of 54 cut and 60 of 361 clean codewords were also wrong.
The first lines of its log are given below.

.. code-block:: text

   descriptor 1: got 0000000000 sequence 01, expected 8000000000 sequence 01
   descriptor 27: got 8000000000 sequence 1b, expected 0000000000 sequence 1b
   descriptor 31: got 0000000000 sequence 1f, expected 8000000000 sequence 1f

The cut of descriptor 31 came out with descriptor 27, five cycles early,
while every sequence number was right. The ``stage_cut`` registers had
run short, and the ``stage_sequence`` registers had not.

3. Cause
========

The kit's ``DFFHQNx1`` model holds its state in the edge-sensitive UDP
``altos_dff``. Verilator 5.046 turns each edge row of a sequential UDP into
an ``always`` block on both edges of the clock that sets the output with a
blocking assignment. Its tree dump after the UDP pass shows exactly that
(``ALWAYS`` with ``SENITEM [BOTH]`` and ``ASSIGN``, and no ``ASSIGNDLY``).
A flop's new value can therefore reach the next flop within the same edge,
and a register-to-register path collapses whenever Verilator happens to
order the later flop after the earlier one.

This was shown on six ``DFFHQNx1`` cells chained through ``INVx1``. In
Verilator all six took a new input at the same edge, and in Icarus it moved
one stage per edge. The other constructs of the model were ruled out as
follows:

* Clocking the UDP on ``CLK`` and ``D`` directly, without the delayed
  signals of ``$setuphold``, still collapsed the chain.
* Replacing only the UDP by a nonblocking edge block, with the specify
  block and its delayed signals kept, shifted the chain correctly. With
  that change the whole netlist passed.
* The combinational models (``FAx1`` with its inverted ``CON`` and ``SN``,
  XOR, AO and OA cells) passed with the kit's flop replaced, and Liberty
  models failed with the kit's flop put back (910 mismatches).
* The specify blocks (402 ``SPECIFYIGN`` warnings) hold zero delays and
  are ignored by Verilator.

The sign-off's gate simulation passes because its flops are written from
the Liberty as nonblocking ``always @(posedge CLK)`` blocks.

4. Fix
======

The cause lies in how the simulation was set up, since the kit's flops
cannot be simulated by this Verilator. No committed script of the earlier
run was found. ``run_decoder_gatesim.py`` now replaces every ``altos_dff``
instance in its copies of the kit's models by a nonblocking edge block
(16 flop cells, which include the scan flops). ``--keep-udp`` leaves the
UDP in place and repeats the failure. A gate-level run in Verilator should
take Liberty models or the replaced flops, never the kit's UDPs as
supplied.

5. Not checked
==============

* The other sequential UDPs of the kit were not run in Verilator. These
  are ``altos_dff_sr_0`` (``DFFASRHQNx1``) and the level-sensitive
  ``altos_latch`` of the ``DHL`` and ``DLL`` latches and the ``ICG`` clock
  gates. The runner leaves them as supplied.
* The netlists of ``fec_lane`` and ``fec_rx`` were not simulated with the
  kit's models.
* Only Verilator 5.046 was run, so it is not known whether a later release
  translates the UDP differently.
* The command and bench of the earlier report were not found. It reported
  every codeword, where this bench found 911 of 1,590, with clean and most
  uncorrectable codewords right.
* The X rows of the UDP and timing checks play no part in a two-state run
  and were not examined.
