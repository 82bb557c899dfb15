Route-14: release 1.0 rebuilt from a clean checkout
===================================================

Route-14 is ``make signoff NUM_CORES=10`` on a clean clone of commit c4b783e,
the first commit that carries the fixed ECO stage from the start, so that no
stage stamp had to be set by hand as in route-13. It was stopped at the
start of detailed routing, because detailed routing, the ECO stage and the
final stage would have run past the end of the working session. The machine
then ran ci-9.

Reproduction
------------

.. list-table::
   :header-rows: 1

   * - database
     - route-13 (8cf6369)
     - route-14 (c4b783e)
   * - ``3_place.odb``, SHA-1
     - ae630d03
     - ae630d03
   * - ``4_cts.odb``, SHA-1
     - 23551d0d
     - 23551d0d
   * - ``5_1_grt.odb``, SHA-1
     - a5762f71
     - e44bdfc9

The global-route stage's database differs in its bytes, but every figure of
its log is the same. Lines of the repair on the global routes, equal in both
runs::

    [INFO GRT-0018] Total wirelength: 1050147 um
    pins over the transition limit: 910    worst slack max -564.9   worst slack min 5.3
    [INFO RSZ-0038] Inserted 4940 buffers in 2396 nets.
    [INFO RSZ-0032] Inserted 132 hold buffers.
    pins over the transition limit: 225    worst slack max -28.6    worst slack min 9.2
    [INFO RSZ-0038] Inserted 140 buffers in 85 nets.
    pins over the transition limit: 23     worst slack max -11.4    worst slack min 10.0
    [INFO RSZ-0038] Inserted 31 buffers in 19 nets.
    pins over the transition limit: 0      worst slack max -49.4    worst slack min 10.0

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - route-13, minutes
     - route-14, minutes
   * - synthesis, floorplan, placement
     - 16
     - 18
   * - clock tree
     - 17
     - 26
   * - global routing and the repair on its routes
     - 56
     - 110 (global routing 26 against 16)

CI-8 (four threads) and the RTL simulations of latency-3 shared the machine
with route-14 from the clock tree until 20 minutes into global routing,
which accounts for part of the longer clock-tree and global-route times. The
repair on the global routes, which runs mostly on one thread, took 84
minutes against 40, most of them with the machine otherwise idle. The cause
is not traced.

Not checked
-----------

Detailed routing, the ECO stage, the final stage, the views and the sign-off
run of route-14 were not run. Whether ``make signoff`` from a clean checkout
reproduces route-13's routed database without a stamp set by hand is
therefore shown only up to the global routes.
