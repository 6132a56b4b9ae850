.. ===========================================================================
.. README.rst    Table of runs
.. ===========================================================================

=======================
Migmatite-FEC run table
=======================

Each row below is one run of the flow, of the sign-off command or of the
project's own checks, at the commit given. Setup is timed at the SS corner
with 5% OCV and 30 ps of setup uncertainty, and the notes after the table
give the source of each column. A record of each run that decided
something is in the file named in its row.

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
   8   fec_lane          cts      a0ec231*  +76.7    0        +2.6     n/a      n/a   2,723        lane_layout.rst
   9   fec_lane          sign-off a0ec231*  +79.7    0        -0.6     0        0     2,551        lane_layout.rst
   10  fec_rx            final    a0ec231*  +125.6   0        -1.2     0        2,654 3,991        top_layout.rst
   11  fec_rx            route    a0ec231*  +97.2    0        -0.4     0        1     3,990        top_layout.rst
   12  fec_rx            sign-off a0ec231*  +113.3   0        +1.3     0        0     3,878        top_layout.rst
   13  fec_rx            sign-off a0ec231*  +45.4    0        +0.3     0        n/a   n/a          top_layout.rst
   14  fec_lane          sign-off a0ec231*  +79.0    0        +0.9     0        0     2,578        signoff.rst
   15  fec_rx            sign-off a0ec231*  +45.4    0        +0.3     0        0     3,886        top_layout.rst
   16  fec_rx            sign-off a0ec231*  n/a      n/a      n/a      0        0     n/a          top_layout.rst
   17  fec_rx            sign-off a0ec231*  +78.0    0        +2.1     0        0     4,102        signoff.rst
   18  fec_lane          sign-off 497afad   +64.8    0        +1.4     0        0     2,586        signoff.rst
   19  fec_rx            sign-off 497afad   +46.9    0        +1.9     0        0     4,244        signoff.rst
   20  fec_lane          sign-off 0553798   +64.8    0        +1.4     0        0     2,586        signoff.rst
   21  fec_rx            sign-off 0553798   +46.9    0        +1.9     0        0     4,244        signoff.rst
   22  fec_decoder       gatesim  f5a75a1   n/a      n/a      n/a      n/a      n/a   n/a          gatesim.rst
   23  fec_lane          sign-off 790ef31   +64.8    0        +1.4     0        0     2,586        closure.rst
   24  fec_rx            sign-off 3f5fd86*  +164.8   0        +1.2     0        0     3,373        closure.rst
   25  fec_lane          function 5e7cfc5   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   26  fec_lane          function a043c47   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   27  fec_rx            function a043c47   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   28  fec_rx            route    5e7cfc5   -337.0   n/a      n/a      n/a      n/a   n/a          closure.rst
   29  fec_rx            final    ad90789   +158.5   0        +2.0     0        0     3,373        closure.rst
   30  fec_rx            final    5e7cfc5   +41.1    0        +2.8     0        0     4,244        closure.rst
   31  both              hops     3f5fd86   n/a      n/a      n/a      n/a      n/a   n/a          closure.rst
   32  fec_rx            sign-off 3f5fd86*  +160.0   0        -1.9     n/a      n/a   n/a          closure.rst
   33  fec_rx            sign-off 0a86b51   +161.5   0        +4.0     n/a      n/a   3,377        closure.rst
   34  fec_lane          sign-off 0a86b51   +64.8    0        +1.4     0        0     2,586        closure.rst
   35  fec_rx            sign-off 0a86b51   n/a      n/a      n/a      n/a      n/a   n/a          closure.rst
   36  fec_rx            sign-off e9c7ca0   +130.2   0        +3.2     0        0     3,375        closure.rst
   37  both              checks   e9c7ca0   +64.8    0        +1.4     n/a      n/a   n/a          closure.rst
   38  fec_lane          release  3d4017c   +64.8    0        +1.4     0        0     2,586        release.rst
   39  fec_rx            release  3d4017c   +130.2   0        +3.2     0        0     3,375        release.rst
   40  both              checks   3d4017c   +64.8    0        +1.4     n/a      n/a   n/a          release.rst
   41  fec_lane          sign-off 301b897*  +64.8    0        +1.4     0        0     2,586        release.rst
   42  fec_rx            sign-off 301b897*  +130.2   0        +3.2     0        0     3,375        release.rst
   43  both              checks   c80d0cb   +64.8    0        +1.4     n/a      n/a   n/a          sram_half_cycle.rst
   44  both              handoff  c80d0cb*  +56.4    0        +2.0     n/a      n/a   n/a          handoff_timing.rst
   45  fec_lane          function c372e29   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   46  fec_rx            function c372e29   n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   47  both              handoff  f0fc767   +64.8    0        +1.4     n/a      n/a   n/a          handoff_timing.rst
   48  fec_lane          function 755a3be*  n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   49  fec_rx            function 755a3be*  n/a      n/a      n/a      n/a      n/a   n/a          function.rst
   50  fec_lane          release  43194a9   +64.8    0        +1.4     0        0     2,586        release.rst
   51  fec_rx            release  43194a9   +130.2   0        +3.2     0        0     3,375        release.rst
   52  both              checks   43194a9   +64.8    0        +1.4     n/a      n/a   n/a          release.rst
   53  fec_rx_eco        edit     3934b72*  n/a      n/a      n/a      n/a      n/a   n/a          eco.rst
   54  fec_rx_eco        final    3934b72*  +124.5   0        +6.0     0        0     3,614        eco.rst
   55  fec_rx_eco        final    3934b72*  +124.5   0        +6.0     0        0     n/a          eco.rst
   56  fec_rx_eco        final    3934b72*  -256.5   n/a      +5.8     0        0     n/a          eco.rst
   57  fec_rx_eco        final    7075cdd   +123.6   0        +6.1     0        0     n/a          eco.rst
   58  fec_rx_eco        frozen   7075cdd   n/a      n/a      n/a      n/a      n/a   n/a          eco.rst
   59  fec_rx_eco        sign-off 7075cdd   +130.4   0        +5.0     0        0     3,510        eco.rst
   60  fec_rx_eco        checks   7075cdd   +64.8    0        +1.4     n/a      n/a   n/a          eco.rst
   61  fec_rx_eco        final    c531f76   +124.7   0        +6.0     0        0     3,594        eco.rst
   62  fec_rx_eco        sign-off 8dfd986   +131.7   0        +5.0     0        0     3,506        eco.rst
   63  fec_rx_eco        checks   8dfd986   +64.8    0        +1.4     n/a      n/a   n/a          eco.rst
   64  fec_lane          release  5a0753f   +64.8    0        +1.4     0        0     2,586        release.rst
   65  fec_rx            release  5a0753f   +130.2   0        +3.2     0        0     3,375        release.rst
   66  fec_rx_eco        release  5a0753f   +131.7   0        +5.0     0        0     3,506        release.rst
   67  all               checks   5a0753f   +64.8    0        +1.4     n/a      n/a   n/a          release.rst
   68  fec_lane          cts      eb501e7   +68.7    0        +0.3     n/a      n/a   2,562        hold_margin.rst
   69  fec_lane          cts      d01baff*  +78.4    0        +9.1     n/a      n/a   2,544        hold_margin.rst
   70  fec_rx            cts      d01baff*  +116.5   0        +10.0    n/a      n/a   n/a          hold_margin.rst
   71  fec_lane          final    c330f71   +83.1    0        +8.6     0        0     2,542        hold_margin.rst
   72  fec_rx            final    c330f71   +146.9   0        +9.9     0        0     3,482        hold_margin.rst
   73  fec_rx_eco        final    e23fea2   +97.7    0        +8.8     0        0     n/a          hold_margin.rst
   74  fec_lane          sign-off e23fea2*  +83.4    0        +7.8     0        0     2,526        hold_margin.rst
   75  fec_rx            sign-off e23fea2*  +155.5   0        +9.1     0        0     3,394        hold_margin.rst
   76  fec_rx_eco        sign-off e23fea2*  +110.1   0        +7.4     0        0     3,511        hold_margin.rst
   77  all               checks   e23fea2*  +116.7   0        +7.8     n/a      n/a   n/a          hold_margin.rst
   78  fec_rx_eco        equiv    3acdef8   n/a      n/a      n/a      n/a      n/a   n/a          hold_margin.rst
   79  fec_lane          sign-off c73dde4   +83.4    0        +7.8     0        0     2,526        hold_margin.rst
   80  fec_rx            sign-off c73dde4   +155.5   0        +9.1     0        0     3,394        hold_margin.rst
   81  fec_rx_eco        sign-off d553b78   +145.0   0        +7.8     0        0     3,517        hold_margin.rst
   82  all               checks   c73dde4   +116.7   0        +7.8     n/a      n/a   n/a          hold_margin.rst
   83  fec_lane          release  9294feb   +83.4    0        +7.8     0        0     2,526        release.rst
   84  fec_rx            release  9294feb   +155.5   0        +9.1     0        0     3,394        release.rst
   85  fec_rx_eco        release  9294feb   +145.0   0        +7.8     0        0     3,517        release.rst
   86  all               checks   9294feb   +116.7   0        +7.8     n/a      n/a   n/a          release.rst
   87  all               ci       a37c857   n/a      n/a      n/a      n/a      n/a   n/a          ci_time.rst
   95  fec_lane          release  9090a4d   +83.4    0        +7.8     0        0     2,526        release.rst
   96  fec_rx            release  9090a4d   +155.5   0        +9.1     0        0     3,394        release.rst
   97  fec_rx_eco        release  9090a4d   +145.0   0        +7.8     0        0     3,517        release.rst
   98  all               checks   9090a4d   +116.7   0        +7.8     n/a      n/a   n/a          release.rst
   99  all               measures 9090a4d   n/a      n/a      n/a      n/a      n/a   n/a          layout_measures.rst
   100 fec_rx            mac hold 9090a4d   n/a      n/a      +10.7    n/a      n/a   n/a          mac_hold.rst
   101 all               ci       28a8f68   n/a      n/a      n/a      n/a      n/a   n/a          ci_time.rst
   102 all               measures 4bd67ef   n/a      n/a      n/a      n/a      n/a   n/a          layout_measures.rst
   103 fec_rx            function none      n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   104 fec_rx            function a7b93ea   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   105 fec_lane          crossing 9de27fd   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   106 fec_lane          crossing 465bba5   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   107 fec_lane          sign-off 465bba5   +85.6    0        +5.4     0        0     2,522        ring_crossings.rst
   108 fec_rx            sign-off 465bba5   +134.7   0        +8.8     0        0     3,424        ring_crossings.rst
   109 fec_rx            function 932e140   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   110 all               function f7c9f59   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   111 fec_lane          sign-off f7c9f59   +85.6    0        +5.4     0        0     2,522        ring_crossings.rst
   112 fec_rx            sign-off f7c9f59   +134.7   0        +8.8     0        0     3,424        ring_crossings.rst
   113 fec_rx_eco        sign-off f7c9f59   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   114 fec_rx_eco        sign-off 3573e82   +117.3   0        +6.9     0        0     3,546        ring_crossings.rst
   115 fec_rx_eco        sign-off 3573e82   +117.3   0        +6.9     0        0     3,546        ring_crossings.rst
   116 all               checks   3573e82   +116.0   0        +8.1     n/a      n/a   n/a          ring_crossings.rst
   117 all               measures 3573e82   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   118 all               layout   31d8ea2   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   119 all               ci       c4999c1   n/a      n/a      n/a      n/a      n/a   n/a          ring_crossings.rst
   120 all               function 9f86d16   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   121 all               layout   9f86d16   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   122 fec_lane          sign-off a724779   +73.6    0        +8.0     0        0     2,527        control_reset.rst
   123 fec_rx            sign-off a724779   +141.7   0        +9.3     0        0     3,372        control_reset.rst
   124 fec_rx_eco        sign-off a724779   +128.7   0        +7.7     0        0     3,498        control_reset.rst
   125 fec_rx            function 0ad0657   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   126 all               function 0ad0657   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   127 fec_lane          sign-off 0ad0657   +73.6    0        +8.0     0        0     2,527        control_reset.rst
   128 fec_rx            sign-off 0ad0657   +141.7   0        +9.3     0        0     3,372        control_reset.rst
   129 fec_rx_eco        sign-off 0ad0657   +128.7   0        +7.7     0        0     3,498        control_reset.rst
   130 all               checks   5009e25   +82.3    0        +8.0     n/a      n/a   n/a          control_reset.rst
   131 all               measures 5009e25   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   132 fec_lane          release  eee74fa   +73.6    0        +8.0     0        0     2,527        control_reset.rst
   133 fec_rx            release  eee74fa   +141.7   0        +9.3     0        0     3,372        control_reset.rst
   134 fec_rx_eco        release  eee74fa   +128.7   0        +7.7     0        0     3,498        control_reset.rst
   135 all               checks   eee74fa   +82.3    0        +8.0     n/a      n/a   n/a          control_reset.rst
   136 all               ci       eee74fa   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   137 all               layout   eee74fa   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   138 fec_lane          release  eee74fa   +73.6    0        +8.0     0        0     2,527        release.rst
   139 fec_rx            release  eee74fa   +141.7   0        +9.3     0        0     3,372        release.rst
   140 fec_rx_eco        release  eee74fa   +128.7   0        +7.7     0        0     3,498        release.rst
   141 all               checks   eee74fa   +82.3    0        +8.0     n/a      n/a   n/a          release.rst
   142 all               ci       f42fb02   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   143 all               function b4bbb9f   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   144 all               ci       b4bbb9f   n/a      n/a      n/a      n/a      n/a   n/a          control_reset.rst
   145 all               layout   856408d   n/a      n/a      n/a      n/a      n/a   n/a          lane_reset_word.rst
   146 fec_rx            function ad853a4   n/a      n/a      n/a      n/a      n/a   n/a          lane_reset_word.rst
   147 all               ci       ad853a4   n/a      n/a      n/a      n/a      n/a   n/a          lane_reset_word.rst
   148 fec_lane          release  ad853a4   +73.6    0        +8.0     0        0     2,527        lane_reset_word.rst
   149 fec_rx            release  ad853a4   +141.7   0        +9.3     0        0     3,372        lane_reset_word.rst
   150 fec_rx_eco        release  ad853a4   +128.7   0        +7.7     0        0     3,498        lane_reset_word.rst
   151 all               checks   ad853a4   +82.3    0        +8.0     n/a      n/a   n/a          lane_reset_word.rst
   152 all               ci       ad853a4   n/a      n/a      n/a      n/a      n/a   n/a          lane_reset_word.rst
   === ================= ======== ========= ======== ======== ======== ======== ===== ============ =====================

Areas are standard-cell area without the SRAMs and partitions. Synthesis
slack is by ideal clocks and wires by fan-out, before scan and repair.
From run 8 on, WNS is at SS and hold at FF, both from the router's reports
or, in sign-off runs, from the sign-off command's own extraction. The rows
of own checks (stage ``checks``) give the WNS and hold of flat timing, and
runs 44 and 47, which time the hand-off views from OpenSTA alone, give the
worst of both levels. Overflow is that of global routing, and DRC counts
the router's markers. A commit marked with an asterisk carries flow
changes that were committed after it.

The release runs from a clean checkout are 38 to 40 (release 1.0, commit
3d4017c), 50 to 52 (release 1.0.1, commit 43194a9), 64 to 67 (release
1.1, commit 5a0753f), 83 to 86 (release 1.2, commit 9294feb), 95 to 98
(release 1.2.1, built from commit 9090a4d), and 132 to 135 and 138 to
141 (release 1.4, commit eee74fa). Release 1.3 has none. Runs 148 to 151
ran the release command on commit ad853a4, which is no release.

Runs 87 and 101 timed CI on fresh clones with no other run on the
machine. Run 100 reads the worst MAC port of the release 1.2 strip as the
flow's final stage does, which gives its hold of +10.7 ps at FF, and in
sign-off's own extraction, which gives +29.4 ps on the same port. Run 99
measures the outline and counts the cells of the release 1.2 final
layouts, and run 102 sets the flow's extraction of them beside
sign-off's. Ids 88 to 94 were given to runs at commits that never reached
the repository. They have no rows, and the same runs were made again as
runs 95 to 100 at the commits given.

Runs 103 to 118 belong to release 1.3 (Run record: ring node crossings).
Run 103 tested RTL that was never committed, the first try of the
mend. Run 109 is the testbench of commit f7c9f59 on the RTL of commit
932e140, and run 110 the same testbench on the new RTL at all three
configurations. Runs 105 and 106 are the crossing check of the placed
partition alone. Runs 107 and 108 are trial sign-off runs with the earlier
testbench, and run 113 was stopped at its frozen check. Runs 111, 112 and
115 are the sign-off runs of release 1.3, run 116 its own checks and
hand-off views, run 117 the outline and cell counts of its final layouts,
run 118 a fresh clone's rebuild of its three layouts, byte for byte, and
run 119 CI on a fresh clone, with the ECO strip's own checks beside it.

Runs 120 to 137 belong to release 1.4 (Run record: lane CONTROL through a
ring reset). Run 120 is the earlier testbench on the new RTL with the
four-state simulation, and run 121 the first layout of the new RTL. Runs
122 to 124 are trial sign-off runs with the earlier testbench, whose strip
run failed only the levels and record checks of a trial folder. Run 125
is the testbench of commit 0ad0657 on the RTL of release 1.3 at the strip
and the ECO strip, and run 126 the same testbench on the new RTL. Runs 127
to 129 are the sign-off runs of release 1.4, run 130 its own checks and
hand-off views, run 131 the outline and cell counts of its final layouts,
and runs 132 to 135 its release run from a fresh clone. Runs 136 and 137
were made on a replaced build machine: CI on a fresh clone, and a layout
of all three configurations, byte for byte equal to those of runs 127 to
129. Runs 138 to 141 repeat the release run of commit eee74fa from a fresh
clone on that machine.
Run 142 is CI on a fresh clone of commit f42fb02, which never reached the
repository and differs from commit 0114e60 in records only. Run 143 is the bench, coverage and mutant checks and the netlist
simulations of all three configurations with the testbench of commit
b4bbb9f, and run 144 CI on a fresh clone of that commit.

Runs 145 to 147 belong to the check of the first lane word after a lane
reset (Run record: first lane word after a lane reset). Run 145 laid out
all three configurations of commit 856408d on the build machine, byte for
byte equal to those of runs 127 to 129. Run 146 is the lane_reset run of
commit ad853a4's testbench on the RTL and on a copy of the aligner whose
``capture_valid`` loses its reset, and the other eleven runs on the RTL.
Run 147 is CI on a fresh clone of commit ad853a4, with the release run
of runs 148 to 151 beside it, and run 152 CI on another fresh clone with
no other run on the machine.

Runs 41 and 42 signed off the layouts of release 1.0 again while the
testbench was being changed in the working tree, so their function checks
ran on an unfinished testbench and count for nothing. Runs 45 and 46 are
the function checks of the committed one. Runs 48 and 49 tried a
testbench that the sign-off command refused, which was not kept (both
failed its design check).

Runs 53 to 63 are release 1.1's ECO on the strip: flow runs of its stages
(reported at their final stage), its sign-off runs, and the own checks on
its database.

Runs 68 to 86 are release 1.2's: trials at the clock tree stage (68 to
70), flow runs of each configuration (71 to 73), the first sign-off runs in
folders of their own and flat timing on them (74 to 77), the ECO's
equivalence on its patch (78), the sign-off runs that renewed the record
(79 to 81) with their own checks (82), and the release run (83 to 86).
Run 82 also timed the hand-off views of all three configurations alone,
within 0.7 ps of sign-off. It was stopped before the own checks on the
ECO database, which the release run then made (run 86).
