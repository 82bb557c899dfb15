CI-5: the test command at the ECO-stage changes
===============================================

CI-5 is ``.ci/run`` on a clean clone of commit ce9fd9a with an empty HOME
and ``NUM_CORES=5``, while route-12's final stage used ten other threads. The
commits since ci-4 change the repair on the global routes, the ECO stage,
the outline report and documents, none of which the test command runs. It
passed in 32.5 minutes::

    part             status  minutes  ended at
    signoff               0     21.7        21.7
    reset_x               0      0.8        22.4
    place                 0     23.4        23.4
    flow-checks           0      2.9        26.2
    check-floorplan       0      0.1        26.4
    early                 0      7.0        30.4
    scan-sim              0      2.1        32.5
    whole run 32.5 minutes
    CI PASS

The function part passed design, bench (15 of 15), coverage and mutants,
with the figures of ci-4 (562 results and 125 posts per 1,000 cycles,
latency 15 cycles) and the same two survivors, 26 and 97. Lock was not
applicable, because the clone had no locked limits beside it to compare
with. On five threads instead of eight the run took 6.6 minutes longer than
ci-4.
