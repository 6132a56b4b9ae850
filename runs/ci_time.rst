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
