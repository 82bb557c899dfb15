Route-24: the RTL with every mend on the new floorplan (unfinished)
===================================================================

Route-24 is the first layout of the RTL that holds every mend since release
1.0, deeplist-1 included, on the floorplan of commit 7cddee8: the western
column at the west core edge, and the payload memory in the south-east
corner with receive bank 1 on it. It started as ``make synth``,
``floorplan``, ``place`` and ``cts`` in a clean clone of commit f5c40b3 on
4 to 8 threads, and each later commit that it needed was pulled into the
clone before the stage that reads it. It was left running when this record
was written, and it is not finished.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 106,671 cells, 17.7% SLVT (route-22: 106,223 and 18.2%)
   * - floorplan
     - first with the payload on receive bank 1 (f5c40b3), then again with
       the payload in the corner (7cddee8); the power grid check finds no
       macro without supply
   * - placement
     - setup -42.3 ps after repair, on ``u_update.spare_slot`` and
       ``spare_row`` (route-22: -4.6 ps); legalized HPWL 754,563 um
       (route-22: 708,098)
   * - own checks of the placement
     - every item of the floorplan check passes once commit a3cc19a judges
       a stacked macro by the one below (before it, receive bank 1 read
       6.14 um from the south edge); the flow's checks pass
   * - clock tree
     - first stopped on the halo setting, which the tree stage does not
       receive (fixed in a3355c8); in the second start no clock net was
       over 85 ps on the placement estimate, and setup after the tree's
       repair is -64.4 ps (TNS -2,883 ps) with 121,955 cells (route-22:
       -32.5 ps)

The first global route, on 8 threads, had dropped the wide rule of eight
clock trunk nets after 45 minutes, one for each round of 30 extra
iterations, and was still running when this record was written (route-21
and route-22 dropped five).

The spare row choice takes a node bank's read data through the marker
bitmap select, and it is the path that the global-route stage gives a
clock buffer of its own for about 35 ps of useful skew (route-17). The
worst path at placement is 37.7 ps worse than route-22's, although the
mend of deeplist-1 does not touch these registers. The cause was not
traced, and whether the useful skew and the repair on the global routes
close these paths is not known.

.. image:: images/route-24-place.png

The placed cells of route-24 (``make picture``, reduced to 900 pixels):
the western column at the west edge, banks 1 and 3 with receive bank 0 in
the middle, and receive bank 1 on the payload at the east edge.

Not checked
-----------

Everything after the clock tree.
