Route-25: the RTL of commit 7aeeea4 through the repair on the global routes
==========================================================================

Route-25 is ``make synth floorplan place cts`` on 6 to 12 threads and then
``make signoff`` on 12, in a clean clone of commit 7aeeea4, the RTL and flow
of route-24. It was started to lay out and sign off the RTL with every mend
since release 1.0. The node leak of nodeleak-1 was found while it ran, so
its RTL has that fault. It was stopped at the start of detailed routing, and it is not finished.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 5
     - 106,671 cells, 17.7% SLVT, as route-24
   * - floorplan and placement
     - 24
     - setup -42.3 ps (TNS -511 ps) after repair, as route-24
   * - clock tree
     - 30
     - setup -64.4 ps (TNS -2,883 ps) after the tree's repair, as route-24
   * - first global route
     - 52
     - no overflow after ten rounds of 30 extra iterations, the wide rule
       dropped on nine clock nets
   * - repair on the global routes
     - 162
     - see below

The first global route left these layers in use::

    M2              460774        313851           68.11%             0 /  0 /  0
    M3              755728        446127           59.03%             0 /  0 /  0
    M4              839801        414073           49.31%             0 /  0 /  0
    M5              908491        228595           25.16%             0 /  0 /  0
    M6              685182         94759           13.83%             0 /  0 /  0
    M7              651204         18800            2.89%             0 /  0 /  0

Repair on the global routes
---------------------------

.. list-table::
   :header-rows: 1

   * - point of the stage
     - setup, ps
     - TNS, ps
     - pins over the transition limit
   * - before the repair
     - -453.9
     - -59,441.8
     - 413
   * - after the first repair
     - -133.2
     - -36,412.7
     - 7
   * - after the second repair
     - -117.8
     - -5,103.3
     - 17
   * - after the transition repair
     - -150.0
     - -10,604.2
     - 5
   * - after the setup and hold repair
     - -101.1
     - -712.9
     - 177
   * - after the last transition repair
     - -130.6
     - -3,380.3
     - 5

The transition repair of the first round found 2,462 pins over the limit
with its 30% margin and inserted 4,523 buffers on 2,259 nets. From then on
the worst path ends at ``u_descent.g_context[1].exact_older_q``. It starts
at ``u_descent.second[1]``, runs through about 30 cells of the age compare,
and read -22.8 ps after the clock tree on placement parasitics::

    Startpoint: u_descent.second[1]$_SDFF_PN0_
    Endpoint: u_descent.g_context[1].exact_older_q$_DFF_P_
                             -22.8   slack (VIOLATED)

On the global routes, after the first transition repair, it read -174.5 ps
at the start of the setup repair, and the repair rounds take the TNS down
much further than this path. The routes
keep most signal wire on M2 and M3, the most resistive layers, and leave M6
and M7 nearly empty. Grt-1 compares the first global route with and without
the router's resistance-aware mode, and finds the cause: a net of 100 um
from a placement buffer to the compare of context 1, on the lower layers.

The run was stopped once detailed routing had started, because its RTL has
the node leak of nodeleak-1 and the flow changed after grt-1. The global
route stage took 3 h 34 min in all.

Not checked
-----------

Detailed routing, the ECO stage, the views and sign-off.
