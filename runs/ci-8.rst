CI-8: the commit window part added
==================================

CI-8 is ``.ci/run`` on a clean clone of commit d0e6a82 with an empty HOME, the
first commit with the commit window runs in the function lane. It ran on four
threads (``NUM_CORES=4``) beside the ten-thread release build of route-14, so
its times are not comparable with ci-7's. It passed in 33.7 minutes::

    part             status  minutes  ended at
    signoff               0     23.9        23.9
    reset_x               0      0.6        24.6
    commit_window         0      6.4        30.9
    place                 0     26.7        26.7
    flow-checks           0      3.0        29.7
    check-floorplan       0      0.2        29.9
    early                 0      7.0        33.7
    scan-sim              0      2.1        33.1
    whole run 33.7 minutes
    CI PASS

On four threads the function lane gets one thread, and it ended 3 minutes
before the flow lane. With the default eight it gets two, as in ci-7, where
the function part of sign-off took 8.3 minutes and the flow lane 19.4. The
commit window runs take about 2.8 minutes on three threads alone, so on an
idle machine the function lane should still end first, but CI has not been
timed on eight threads since the part was added.
