.. ===========================================================================
.. ci_time.rst    Time of the continuous-integration checks
.. ===========================================================================

==========================
Run record: CI time
==========================

1. Quiet machine
================

CI runs ``make ci``, which makes the checks below three at a time. Run 87
ran ``.ci/run`` on a fresh clone of commit a37c857, with an empty
``build/``, an empty home folder and no other run on the machine. It
ended with status 0 after 994 s (16.6 minutes), against the aim of 20
minutes. Earlier figures were taken with the release run beside CI: 21.8
minutes in release 1.2 and 23 minutes in release 1.1.

The checks are given below with the time at which each check's output
reached the log, which is its end, and its own time where the process
list shows its start. The list was sampled every 2 s while the run went
on. A check's time includes the stages that it was the first to need.

.. table:: checks of run 87, seconds from the start

   ============================ ===== ===== =============================================
   check                        end   time  note
   ============================ ===== ===== =============================================
   ``model-check``              16
   ``four-state``               18
   synthesis of the partition   32          needed by the partition's checks
   synthesis of the strip       52          needed by the strip's checks
   ``model-check-eco``          88    36    with the patched copy of the sources
   ``function-lane``            760   759   sign-off's function checks, mutants
                                            included
   ``function-rx``              821   818   as above
   ``function-eco``             993   905   as above, on the patched copy
   ``check-floorplan-lane``     778   18    with the partition's floorplan, grid and
                                            placement
   ``check-floorplan-bad``      781
   ``equiv-lane``               791   10
   ``shift-lane``               796   6
   ``early-lane``               902   106
   ``early-rx-netlist``         984   164   with the partition's tree, routes, final
                                            stage and timing views (91 s)
   ``check-floorplan-rx``       949   38    with the strip's floorplan, grid and
                                            placement
   ``check-floorplan-rx-bad``   955
   whole run                    994   994
   ============================ ===== ===== =============================================

The three function checks fill the three places for most of the run, and
the layout checks wait for them. The longest chain is the patched copy's
model check and its function check, which end at 992 s. The function
checks run their own simulations in parallel, so the machine was loaded
beyond its 15 cores for part of the run.

2. Release 1.2.1
================

Run 101 ran ``.ci/run`` the same way on a fresh clone of commit 28a8f68,
the release 1.2.1 records, with no other run on the machine (15 cores). It ended with status 0 after 549 s (9.2 minutes).
Each line of the log was stamped with the seconds since the start as it
arrived, and make writes a check's output when the check ends, so the
times below are the checks' ends. The sign-off command's own times of its
function checks are given beside them.

.. table:: checks of run 101, seconds from the start

   ============================ ===== =============================================
   check                        end   note
   ============================ ===== =============================================
   ``model-check``              7
   ``four-state``               8
   synthesis of the partition   15    needed by the partition's checks
   synthesis of the strip       26    needed by the strip's checks
   ``model-check-eco``          38    with the patched copy of the sources
   ``function-lane``            371   mutants ended at 369 s of its own
   ``check-floorplan-lane``     385   with the partition's floorplan, grid and
                                      placement
   ``check-floorplan-bad``      387
   ``equiv-lane``               395
   ``shift-lane``               401
   ``early-lane``               460
   ``function-rx``              465   mutants ended at 463 s of its own
   ``check-floorplan-rx``       526   with the partition's tree, routes, final
                                      stage and timing views, and the strip's
                                      floorplan, grid and placement
   ``check-floorplan-rx-bad``   530
   ``function-eco``             538   mutants ended at 499 s of its own
   ``early-rx-netlist``         549
   whole run                    549
   ============================ ===== =============================================

The function checks took 369 to 499 s here against 759 to 905 s in run
87, with the same core count and the same test cases, and the layout
steps ran faster too (82.1 minutes for the release run against 145.5 for
the same command before it). The cause was not traced. The commits after 28a8f68 change records and a measuring script
that CI does not run.
