.. ===========================================================================
.. README.rst    Table of runs
.. ===========================================================================

=======================
Migmatite-FEC run table
=======================

Each row below is one run of the flow or of the sign-off command, at the
commit given. Timing is at the SS corner with 5% OCV and 30 ps of setup
uncertainty, by the router's estimate at placement. A record of each run
that decided something follows the table in its own file.

.. table:: runs

   === ================= ======== ========= ======== ======== ======== ======== ===== ============ =====================
   id  level             stage    commit    WNS (ps) TNS (ps) hold     overflow DRC   area (um2)   record
   === ================= ======== ========= ======== ======== ======== ======== ===== ============ =====================
   1   fec_lane          synth    d0f12e1   +24.0    0        n/a      n/a      n/a   2,028        synthesis.rst
   2   fec_rx            synth    d0f12e1   -2.4     -2.4     n/a      n/a      n/a   5,463        synthesis.rst
   3   fec_lane          place    90d4db2   +29.9    0        +3.0     n/a      n/a   2,437        placement.rst
   4   fec_rx            place    90d4db2   +41.2    0        +16.0    n/a      n/a   3,755        placement.rst
   5   both              function 90d4db2   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   6   both              early    2e2a755   n/a      n/a      n/a      n/a      n/a   n/a          placement.rst
   7   fec_lane          mutants  8794640   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   === ================= ======== ========= ======== ======== ======== ======== ===== ============ =====================

Areas are standard-cell area without the SRAMs and partitions. Synthesis
slack is by ideal clocks and wires by fan-out, before scan and repair.
