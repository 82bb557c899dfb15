CI-9: eight threads with the commit window part
===============================================

CI-9 is ``.ci/run`` on a clean clone of commit 7b43b0c with an empty HOME and
the Makefile's default of eight threads, with no other run on the machine. It
passed in 24.8 minutes::

    part             status  minutes  ended at
    signoff               0     10.9        10.9
    reset_x               0      1.1        12.0
    commit_window         0      3.0        15.0
    place                 0     21.4        21.4
    flow-checks           0      2.1        23.5
    check-floorplan       0      0.2        23.7
    early                 0      3.4        24.8
    scan-sim              0      1.6        23.0
    whole run 24.8 minutes
    CI PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ci-7 (12e8315)
     - ci-9 (7b43b0c)
   * - function part of sign-off
     - 8.3 minutes
     - 10.9 minutes
   * - function lane done
     - 8.6 minutes
     - 15.0 minutes
   * - placement done
     - 16.6 minutes
     - 21.4 minutes
   * - checks after placement
     - 2.8 minutes
     - 3.4 minutes
   * - whole run
     - 19.4 minutes
     - 24.8 minutes

The commit window runs end 6.4 minutes before placement, so they do not
lengthen CI. The run misses the aim of 20 minutes by 4.8 minutes. Placement
and the function part of sign-off, whose inputs are the same as in ci-7, each
took about 30% longer. Route-14's global-route repair ran at half of
route-13's speed on the same machine the same day, so the machine was slower
than in ci-7, but that is not measured.
