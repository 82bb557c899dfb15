Route-22: both outer macro columns at the core edges
=====================================================

Route-22 builds the RTL of commit 2e8ad69 with the floorplan of commit
0830921: receive bank 1 at the east core edge as in route-21, and the
western column (node banks 2 and 0 and the bin table) at the west core edge,
with the former host region of 0.22 of the free width added to channel A.
No logic then lies behind a macro column, and only the host pins cross the
western column. It ran beside route-23, which tried a west region of 14 um.
It is ``make floorplan``, ``place`` and ``cts`` on 4 threads in a clean
clone with route-21's synthesis, then ``make route`` on 6.

Cause
-----

In route-21 the worst paths and the longest detours of global routing joined
the west region to channel A across the western column (route-21). That
column is 126 um tall, and over it only M6 runs east and west. The memory
pins of the column face channel A, while the placer put much of the update
engine, which reads and writes those memories, in the west region next to
the host FIFO.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-21
     - route-22
   * - nets with pins on both sides of the western column, below its top
     - 1,025
     - 0
   * - legalized HPWL after placement
     - 718,395 um
     - 708,098 um
   * - setup after the clock tree
     - -71.5 ps (TNS -6,309 ps)
     - -32.5 ps (TNS -2,023 ps)
   * - first global route
     - 1,107,153 um, 35 minutes on 12 threads
     - 1,053,829 um, 23 minutes on 6 threads
   * - clock nets whose wide rule global routing dropped
     - 5
     - 5
   * - setup and hold before the repair on the global routes
     - -784.2 ps, -6.4 ps
     - -177.3 ps, -14.7 ps
   * - pins over the transition limit before the repair
     - 970
     - 283
   * - setup and hold after the first repair
     - -38.4 ps, +1.4 ps
     - -22.3 ps, +9.2 ps
   * - pins over the transition limit after the first repair
     - 184
     - 91

The rounds of the repair on the global routes::

    global routes: after the second repair
    pins over the transition limit: 62
    worst slack max -14.7
    global routes: after the transition repair
    pins over the transition limit: 0
    worst slack max -50.0
    global routes: after the setup and hold repair
    pins over the transition limit: 0
    worst slack max -13.5
    worst slack min 10.0
    tns max -13.5
    global routes: after the last transition repair
    pins over the transition limit: 0
    worst slack max -44.1

With no pin over the limit, the last transition round repaired pins
between 70 and 100 ps for its 30% margin, and cost 30.6 ps of setup, as in
route-17 (39.2 ps). Commit 5084f9c runs that round only when a pin is over
the limit itself.

The descent loop (node bank read data to node bank address) reads -6.8 ps
after the tree, against -9.7 ps in route-21, although channel A is now
76.8 um wide against 44.3 um.

Power grid
----------

Both route-21 and route-22 stood the payload memory on receive bank 1, at
y = 86.3 um. The flow's own check of the placed database, run by CI on
commit f5c40b3, found the memory without supply::

    [WARNING PSM-0039] Unconnected instance u_wildcard.u_payloads.u_macro/VDD at location (209.495um, 89.424um).
    FAIL check_power_grid VDD: PSM-0069

The payload's grid reaches the M8 mesh through its own M7 straps, and no M8
strap of either supply crosses its 6 um height at that position. Commit
7cddee8 puts the payload in the south-east corner, where the straps of both
supplies cross it as they did before the move, and receive bank 1 on top of
it. The timing figures of both runs stand, since the supply of one memory
does not enter them.

The own floorplan check gained three items with this floorplan: the
western column at the west core edge, receive bank 1 and the payload at
the east core edge, and receive bank 1 over the payload. Run on route-20's
placement and on route-22's, they fail as they should::

    FAIL  western column flush with the west core edge
    FAIL  receive bank 1 and the payload flush with the east core edge
    FAIL  receive bank 1 over the payload

Not checked
-----------

The run was stopped after the last round on the global routes, by plan,
since its RTL lacks the mend of deeplist-1 and its payload had no supply.
Detailed routing, the host pins' routes across the western column, the
clock nets as routed and sign-off were not seen. The two split clock nets
that stayed over 85 ps at the tree were not followed.
