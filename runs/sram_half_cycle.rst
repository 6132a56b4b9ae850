.. ===========================================================================
.. sram_half_cycle.rst    Half-cycle paths of the SRAMs
.. ===========================================================================

==================================================
Run record: half-cycle paths of the SRAMs (run 43)
==================================================

Each of the strip's 13 SRAMs writes on the inverted core clock, and its
read enable and address leave falling-edge registers (``SDFL``) in the
slice. These paths change edge inside ``core_clk``, so the constraints add
a duty-cycle allowance of 5% of the period to their uncertainty (RF2 and
RS3 of the Migmatite-FEC receiver constraints datasheet): 47 ps in
``func`` and 500 ps in ``shift``, on top of 30 ps of setup and 10 ps of
hold uncertainty.

``make sram-half-cycle`` times the strip on its final netlist and
extraction, with each partition as its model of the same corner, in one
OpenSTA session for each mode and corner. It reports three groups:

* ``write_port``, every path into an SRAM's write pins, captured on the
  inverted clock,
* ``read_launch``, every path into the 91 falling-edge registers (7 in
  each slice),
* ``read_port``, every path from those registers to an SRAM's read pins.

For the worst path of each group it reads the uncertainty from the path
report and shows the allowance apart, with the slack that would remain
without it. The check fails when a group has no path, when the allowance
in a path is not the mode's, or when any slack is negative. On a copy of
the strip's SS extraction with every capacitance 30 times larger
(``make sram-half-cycle-bad``) it fails all three setup groups:

.. code-block:: text

   FAIL sram_half_cycle func slow: 3 groups failed
   sram_half_cycle failed the bad input, as it must

Run 43 is the project's own checks that followed the sign-off runs 41 and
42 in one ``make signoff``, with this check as committed in c80d0cb. It
timed the netlist and extraction of run 42, whose final layout is that of
release 1.0. Every group met in both modes at every corner.

.. table:: worst half-cycle slack in func, run 43

   ============ ====== ============= ============= ============= =================
   group        check  SS (ps)       TT (ps)       FF (ps)       without allowance,
                                                                 worst (ps)
   ============ ====== ============= ============= ============= =================
   write_port   setup  159.4         216.3         248.3         206.4
   read_launch  setup  146.2         219.6         265.0         193.2
   read_port    setup  179.9         227.9         258.1         226.9
   write_port   hold   359.9         359.5         359.3         406.3
   read_launch  hold   430.8         419.1         414.4         461.4
   read_port    hold   372.0         371.7         370.9         417.9
   ============ ====== ============= ============= ============= =================

In ``shift`` the least setup slack was 4,222.7 ps (``read_launch`` at SS)
and the least hold slack 4,435.8 ps (``write_port`` at FF), each with the
500 ps allowance counted.

The least margin lies on the paths from the write address into the
falling-edge read-address registers at SS. With the 47 ps allowance
counted, 146.2 ps remain. Without the allowance, the falling edge of
``core_clk`` could come 193.2 ps (20.5% of the period) early before a
rise-to-fall path failed at SS, and 226.9 ps late before a fall-to-rise
path did. The clock tree's own distortion of the duty cycle is already in
these paths, which are timed on the propagated rise and fall arrivals. The integration datasheet therefore
asks the chip for a duty cycle of 45% to 55% at the strip's ``core_clk``
pin and states the 146.2 ps that remain. Hold is never at risk from the
duty cycle, because every half-cycle path holds by more than 359 ps.

The SRAM's Liberty is typical-only and timed with a 10% derate, so these
figures, like every figure at the SRAM pins, are estimates. The session
reads the partitions as their ``func`` models in both modes, as the
strip's sign-off does. No partition path reaches an SRAM.
