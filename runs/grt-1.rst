Grt-1: the first global route of route-25 with and without resistance awareness
===============================================================================

In route-25 the worst path on the global routes ended at the age compare of
a descent context, ``u_descent.g_context[1].exact_older_q``, which read
-22.8 ps after the clock tree on placement parasitics. The repair rounds on
the global routes left it at -117.8 ps or worse. The first global route had
kept most signal wire on the two lowest signal layers and left M7 nearly
empty.

Grt-1 repeats that first global route twice from route-25's clock tree
database, with the settings of ``flow/route_prepare.tcl`` and the stage's
30 congestion iterations, on two threads each, side by side. The second
run adds ``-resistance_aware``. Each then reports timing on the global
routes, before any repair and without the useful-skew buffers of the
global-route stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock routing
     - resistance aware
   * - setup, ps
     - -453.9
     - -64.6
   * - TNS, ps
     - -59,849.8
     - -8,832.3
   * - pins over the transition limit
     - 413
     - 303
   * - ``u_descent.g_context[1].exact_older_q``, ps
     - -453.9
     - -22.3
   * - worst endpoint
     - ``u_descent.g_context[1].exact_older_q``
     - ``u_update.spare_valid``
   * - M2, M3, M6, M7 in use
     - 68.1%, 59.0%, 13.8%, 2.9%
     - 66.6%, 57.4%, 17.3%, 6.7%
   * - wirelength
     - 1,105,869 um
     - 1,101,048 um
   * - runtime of the global route
     - 70 minutes
     - 75 minutes

Both runs dropped the wide rule of the same nine clock nets and ended with
no overflow. Stock routing gives route-25's figures, so it is the same
route.

On the stock routes, the worst path reaches the context 100 um from its
last buffer. The net that a placement buffer at x = 78.8 um drives to the
age compare of context 1, whose cells sit near x = 180 um, has a
transition of 1,001.7 ps at the compare's input::

    Startpoint: u_descent.second[3]$_SDFF_PN0_
    Endpoint: u_descent.g_context[1].exact_older_q$_DFF_P_
                            -453.9   slack (VIOLATED)
    slew net net64672
      pin place64673/Y 78840 94500
      pin _187423_/B1 178632 93420

With resistance awareness the router lifts such nets to the upper layers,
the five worst age compares of the stock route come in, and the worst
paths are the spare row choice, which the global-route stage gives its
useful skew of about 35 ps::

    u_update.spare_valid$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1360.5 1425.0  -64.6 (VIOLATED)
    u_update.spare_row[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1373.1 1435.7  -62.7 (VIOLATED)

The flow sets ``ENABLE_RESISTANCE_AWARE`` from commit 2acdda9 on, and the
stage prints ``-resistance_aware`` in its global route command.

Not checked
-----------

The repair on the resistance-aware routes, and detailed routing of them.
