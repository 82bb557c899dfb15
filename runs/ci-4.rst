CI-4: the survivor cases and the moved clock buffers
====================================================

CI-4 is ``.ci/run`` on a clean clone of commit 3e48d15 with an empty HOME,
on eight threads, on a fresh machine of the same kind as before, while
route-10's final stage and sign-off run used other cores. It passed in
25.9 minutes::

    part             status  minutes  ended at
    signoff               0      8.9         8.9
    reset_x               0      0.7         9.6
    place                 0     19.4        19.4
    flow-checks           0      2.0        21.4
    check-floorplan       0      0.1        21.5
    early                 0      5.0        24.4
    scan-sim              0      1.6        25.9
    whole run 25.9 minutes
    CI PASS

Against ci-3 (50.4 minutes) the RTL and the placement flow are unchanged,
and placement took 19.4 minutes instead of 36.9, global placement 9 of them
(18 in route-9). The difference is the machine's, not the flow's, so the aim
of 20 minutes is not met by any change of the project.

The function part passed design, bench (15 of 15), coverage and mutants.
The bench figures equal ci-3's (562 results and 125 posts per 1,000 cycles,
latency 15 cycles). The mutant draw left the two survivors that bench-3
explains, 26 and 97. The floorplan check, which failed in ci-3, passed.
