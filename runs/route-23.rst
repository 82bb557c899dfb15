Route-23: a west region of 14 um
================================

Route-23 ran beside route-22 as the milder of two answers to the nets across
the western column (route-21). It builds the RTL of commit 2e8ad69 with the
floorplan of route-21 (receive bank 1 at the east core edge), except that the
west region is 14.04 um wide, the least that keeps its rows tapped, and
channel A takes the rest of the first floorplan's 0.52 of the free width
(62.8 um). The same question was asked with a region of 0.10 of the free
width in place-15, which cut the crossing nets to a third and ended worse at
global routing.

It is ``make floorplan``, ``place`` and ``cts`` on 4 threads in a clean clone
with route-21's synthesis, then ``make route``, and it was stopped during
the first global route once route-22 had given its global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-21 (west region 32.51 um)
     - route-23 (14.04 um)
     - route-22 (none)
   * - nets with pins on both sides of the western column, below its top
     - 1,025
     - 395
     - 0
   * - legalized HPWL after placement
     - 718,395 um
     - 714,841 um
     - 708,098 um
   * - setup after placement
     - -3.6 ps
     - -4.6 ps
     - -4.6 ps
   * - setup after the clock tree
     - -71.5 ps (TNS -6,309 ps)
     - -49.0 ps (TNS -4,368 ps)
     - -32.5 ps (TNS -2,023 ps)
   * - clock nets still over 85 ps at the tree
     - 2
     - 4
     - 2

Nothing of route-23 was routed, so it was not judged at global routing.
