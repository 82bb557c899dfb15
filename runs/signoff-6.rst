Whole sign-off run on the routed block of the present RTL: signoff-6
====================================================================

Signoff-6 is ``signoff run signoff/tagmatch.toml -j 10 -D work=build/flow
--out ... --record`` on the final database of route-10, the RTL with the
busy-leaf unit, under the flow of commit 4d9997c (the tree) and fb1d102
(the final stage), with the open items of the commit that holds this record. A run
of the same command just before it, without ``--record`` and with the older
open items, gave the same figures and failed routing, ir, drc and lvs only
because nothing failed any more under their open items, which are now
removed. Signoff-6 wrote its figures to runs/signoff.csv, which makes it the
run of record in place of signoff-5.

It took 22 minutes on 10 threads. The verdict is ``SIGNOFF OPEN``: 23
checks pass, and slack, clocks, electrical, rebuilt and goals stay open::

    SIGNOFF OPEN tagmatch (not signed off): 23 passed; open: slack, clocks, electrical, rebuilt, goals; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-5 (route-6, frozen RTL)
     - signoff-6 (route-10)
   * - placement, size, structure, grid, design, macros, gatesim, equiv,
       crossings, parasitics, corners, sdc, exceptions, constrained, power,
       bench, coverage, mutants
     - pass
     - pass; 562 results and 125 posts per 1,000 cycles, latency 15;
       mutants with survivors 26 and 97 only
   * - routing
     - 26,080 markers after one pass
     - pass
   * - lvs
     - 1,340 shorts
     - pass (the macros as black boxes by their LEF pins)
   * - drc
     - 17 rules fail in the 71 windows read
     - pass; 36,193 markers in the 71 windows read lie in 19 rules that
       stock blocks break too
   * - ir
     - 4.3% VDD, 5.4% VSS
     - pass; 2.12% VDD (14.8 mV), 2.47% VSS (17.3 mV), static, from the
       297 and 264 feed points of the bumps
   * - slack, setup
     - -9.6 ps at SS on 10 endpoints
     - -13.5 ps at SS on 37 of 39,991 endpoints (198.5 ps in all),
       ``u_update.g_ahead[0].pick[0]`` to ``u_update.ahead_data[18]``
   * - slack, hold
     - pass, +4.4 ps
     - -21.2 ps at FF in both modes on one endpoint,
       ``u_update.job_port_tree_data[119]/SI``
   * - clocks
     - 85.7 ps of transition at TT at 7 pins; port skew 58.1 ps
     - 307.3 ps of transition at TT at 2 register clock pins
       (``u_update.job_port_tree_data[108]`` and ``[119]``); port skew
       passes
   * - electrical
     - 701 pins over 100 ps at SS
     - 131 pins over at SS, 47 at TT, 53 at FF; the worst are the same two
       clock pins at 313 ps
   * - rebuilt
     - pass (route-6's views)
     - open: the committed views are route-8's
   * - goals
     - pass
     - open: latency 15 cycles against 11

The two register clock pins, the hold miss and the worst transitions all
come from one leaf net of the register tree that reaches two of its five
registers across node bank 0 (route-10, section What the global routes
still showed). The flow now copies such a leaf buffer to the far side, at
the tree (route-11) and in the ECO stage.

The power figure is 65.4 mW (61.1 mW in signoff-5), with the activity of the
sustained workload and the macros' power as their Liberty and the
specification state it.
