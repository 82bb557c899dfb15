Sign-off runs on route-12: signoff-7 to signoff-9
=================================================

Three runs of ``signoff run signoff/tagmatch.toml`` read route-12's build.

.. list-table::
   :header-rows: 1

   * - run
     - command and tree
     - verdict
   * - signoff-7
     - ``make signoff``'s own run (``-j 10 --record``) in route-12's clone at
       commit 176f10a
     - none. The kernel stopped its Python process for want of memory while
       signoff-8 ran beside it (``Out of memory: Killed process 29331
       (python3)``), after 16 checks had passed or failed as in signoff-8.
   * - signoff-8
     - ``--release -j 5 -D work=...`` in the repository at commit 362f787,
       with route-12's views committed and the open items of route-10
     - ``SIGNOFF FAIL``, 24 checks pass
   * - signoff-9
     - ``-j 12 --record -D work=...`` in the repository, with the open items
       of route-12
     - ``SIGNOFF OPEN``, 27 checks pass; open electrical and goals

Signoff-8 applies the release bars, under which nothing may be open. Its
failures::

    FAIL  rebuilt      fail pending/*: nothing fails under the pending row tagmatch:rebuilt: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row tagmatch:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row tagmatch:clocks: remove the row
    FAIL  electrical   fail slew/func/SS: 132 pins over; worst _097769_/A 0.1568 ns (at most 0.1)
    FAIL  goals        fail bench_latency_cycles 15 (at most 11)
    FAIL  record       fail hold_slack_ns 0.008011, recorded as -0.021219 (within 0.0222)

Slack, clocks and the comparison with the committed views passed in full,
so their open items are removed. Record failed because runs/signoff.csv
still held signoff-6's hold. Signoff-9 writes route-12's figures there.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-6 (route-10)
     - signoff-8 (route-12)
   * - setup at SS with the derate
     - -13.5 ps on 37 endpoints
     - +0.1 ps, ``u_descent.oldest[1]`` to
       ``u_update.removal_port_receive_data[2]``
   * - hold
     - -21.2 ps at FF
     - +8.0 ps at FF, +13.9 ps at SS, +16.2 ps at TT
   * - clock transition at TT
     - 307.3 ps
     - 47.3 ps at ``u_descent.g_context[0].context_hash_q[2]``
   * - core_clk port skew at SS
     - met
     - 35.2 ps against 55.6 ps
   * - transition at SS
     - 131 pins over
     - 132 pins over, worst 156.8 ps
   * - static drop, VDD and VSS
     - 2.12%, 2.47%
     - 2.12%, 2.11%, both at the payload memory
   * - DRC
     - pass, 71 of 352 windows
     - pass, 71 of 352 windows, 36,411 markers in 19 stock-block rules
   * - LVS, routing
     - pass
     - pass
   * - power on the sustained workload
     - 65.4 mW
     - 65.5 mW
   * - bench
     - 562 results, 125 posts, latency 15
     - the same

Lock passed in signoff-8 and signoff-9, which ran in the repository, and was
not applicable in the clone. Antenna (the kit has no antenna rules), faults
(no fault list), frozen (the configuration freezes nothing) and levels (no
hardened block among the macros) were not applicable in every run.

Signoff-9's verdict::

    SIGNOFF OPEN tagmatch (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, levels, faults, record

It wrote 18 figures of route-12 to runs/signoff.csv, which makes it the run
of record in place of signoff-6.
