CI-7: the release commit on an idle machine
===========================================

CI-7 is ``.ci/run`` on a clean clone of commit 12e8315 with an empty HOME
and the Makefile's default of eight threads, with no other run on the
machine. The parts and their order are those of ci-6. It passed in 19.4
minutes::

    part             status  minutes  ended at
    signoff               0      8.3         8.3
    reset_x               0      0.3         8.6
    place                 0     16.6        16.6
    flow-checks           0      1.9        18.5
    check-floorplan       0      0.1        18.6
    early                 0      2.8        19.4
    scan-sim              0      1.4        18.0
    whole run 19.4 minutes
    CI PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ci-6 (6 threads, beside a release build)
     - ci-7 (8 threads, alone)
   * - function part of sign-off
     - 10.1 minutes
     - 8.3 minutes
   * - placement done
     - 20.9 minutes
     - 16.6 minutes
   * - checks after placement
     - 4.7 minutes
     - 2.8 minutes
   * - whole run
     - 25.6 minutes
     - 19.4 minutes

The run meets the aim of 20 minutes with 0.6 minutes to spare, and only on
a machine that runs nothing else. Synthesis and placement remain the
longest part, so a busier or slower machine will exceed the aim.
