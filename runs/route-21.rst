Route-21: receive bank 1 at the east core edge
==============================================

Route-21 asks whether the read-data detour that stopped route-20 comes from
the floorplan. It builds the RTL of commit 2e8ad69 with the flow of commit
6ab4178, which moves receive bank 1 from the middle of the east half to the
east core edge and stands the payload memory on it, so that channel B takes
the whole free width east of channel A. It is ``make synth``, ``floorplan``,
``place`` and ``cts`` on 12 threads in a clean clone, then ``make route``.
It was stopped in the repair rounds on the global routes.

Cause
-----

In route-20 the region east of receive bank 1 held logic tied to channel B.
Over a macro only M6 runs east and west (M2 and M4 are blocked by the
macro's obstructions), so every such net crosses the bank on M6 or goes
round the column. The global routes of route-20 and route-17 give the nets
with M6 guides over the middle of the bank (x = 163 to 171 um):

.. list-table::
   :header-rows: 1

   * - run
     - nets over receive bank 1 on M6
     - guides of its 126 read-data nets
   * - route-17
     - 397
     - 2,976
   * - route-20
     - 686
     - 4,572

With the bank at the core edge no logic lies east of it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 12 threads
     - result
   * - synthesis
     - 4.3
     - 106,223 cells, 18.2% SLVT
   * - placement
     - 21
     - setup -3.6 ps after repair (route-20: -72.5 ps); legalized HPWL
       718,395 um (route-20: 739,086)
   * - clock tree
     - 24
     - setup -71.5 ps (route-20: -49.0 ps); two split clock nets still
       over 85 ps on the placement estimate
   * - first global route
     - 35
     - no overflow, 1,107,153 um; the rule of five clock nets dropped
   * - repair on the global routes
     - stopped after 80
     - see below

The clock tree's worst path runs from a lookup context's register, whose
gated clock arrives at 381 ps, to ``u_descent.second[5]`` at 286 ps. The
address of receive bank 1 now lies 41 um further east of channel A, and its
paths read -41.8 ps after the tree, with two buffers on the last 55 um.

Global routes
-------------

::

    global routes: before the repair
    pins over the transition limit: 970
    worst slack max -784.2
    global routes: after the first repair
    pins over the transition limit: 184
    worst slack max -38.4
    worst slack min 1.4
    global routes: after the second repair
    pins over the transition limit: 49
    worst slack max -24.8
    worst slack min 10.0
    global routes: after the transition repair
    pins over the transition limit: 2
    worst slack max -93.1

Route-20 stood at -429.3 ps after its first repair. No read-data net of
receive bank 1 is among the worst paths any more.

The worst path before the repair, and the largest detours, had moved to the
western column. A global route of the tree's database in a session of its
own (same layers and adjustments, no repair) read -337.0 ps on
``u_update.ahead_data``, and the nets with the largest excess of routed
length over their pins' half-perimeter all join the west region to the
column's pins or to channel A::

    excess   routed    HPWL  pins  net       pins' box (um)
     592.0    636.7    44.7     2  net52603  (33,24)-(51,50)
     553.0    597.9    45.0     2  net52605  (32,25)-(51,51)
     479.6    545.5    65.9     3  net56468  (16,27)-(54,54)
     438.3    523.8    85.5     8  net53482  (24,12)-(78,43)

The memory pins of the western column face east into channel A, and the
update engine, placed in the west region behind the column, reads and
writes them. After placement 1,025 nets had pins on both sides of the
column below its top (route-17: 930). The floorplan was therefore changed
again (route-22).

The transition round after the second repair cost 68 ps of setup, as in
route-13 and route-17. The stop of the run, meant for the start of detailed
routing, came in the setup and hold round that follows, so its figures and
those of the last transition round were not seen.

Not checked
-----------

Detailed routing, the clock nets as routed, and sign-off. The split clock
nets that stayed over 85 ps at the tree were not followed. The payload
memory, stood on receive bank 1, had no supply (route-22).

A global route with the router's ``-use_cugr`` option on the same database
took 17 s against 27 minutes, but left 620 overflows and -970.4 ps on
``u_update.ahead_data``, and was not taken further.
