CI-6: the placed design's checks side by side
=============================================

CI-6 is ``.ci/run`` on a clean clone of commit 91f9a10 with an empty HOME
and ``NUM_CORES=6``, while the flow run of the release build used ten other
threads and a global-route trial four. Against ci-5, .ci/parts.sh now
starts the early sign-off, the flow checks and the scan shift simulation
together once placement is done, and the early sign-off gets all threads
but four (two here). It passed in 25.6 minutes::

    part             status  minutes  ended at
    signoff               0     10.1        10.1
    reset_x               0      0.6        10.7
    place                 0     20.9        20.9
    flow-checks           0      2.2        23.2
    check-floorplan       0      0.1        23.3
    early                 0      4.6        25.6
    scan-sim              0      1.7        22.6
    whole run 25.6 minutes
    CI PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ci-5 (5 threads)
     - ci-6 (6 threads)
   * - placement done
     - 23.4 minutes
     - 20.9 minutes
   * - checks after placement
     - 9.1 minutes
     - 4.7 minutes
   * - whole run
     - 32.5 minutes
     - 25.6 minutes

Every check of ci-5 still runs, with the same results: design, bench
(15 of 15), coverage and mutants (the same survivors, 26 and 97) in the
function part, the reset simulation, the flow checks, the floorplan check,
the early sign-off and the scan shift through all eight chains. The flow
through placement is now four fifths of the run, synthesis and global
placement most of it, so the aim of 20 minutes is still missed, by 5.6
minutes on this machine.
