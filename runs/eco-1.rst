ECO stage trials on the route-4 database
========================================

The ECO stage (flow/eco.tcl) repairs hold and swaps threshold voltages on
the routed database, then routes what the repair changed. It ran four times
on copies of route-4's ``5_route.odb``, each on 4 threads beside other runs,
before it went into ``make signoff``. None of these trials produced a
database that a sign-off run read.

.. list-table::
   :header-rows: 1

   * - trial
     - stage as run
     - result
   * - A
     - commit d1e0686: repair, then ``detailed_placement`` over the whole
       block and a route of every net whose pins moved
     - 4,056 nets routed again, since the legalizer moved untouched cells
       (658 um in all); the router stopped with DRT-1231 after 23 minutes
   * - B
     - cells that were there before the repair locked around
       ``detailed_placement``; on DRT-1231, the nets at the named pins lose
       their wires and routing starts again
     - 760 cells added, 1,522 nets routed again; DRT-1231 on the same four
       pins as in A; after their four nets lost their wires, the second
       attempt stopped on another pin (``u_descent.path_data[374]/D``)
   * - C
     - as B, with a free site on each side of every new cell, and the
       shift-mode hold budget on scan_in during the hold repair
     - 772 cells added, 1,541 nets routed again; DRT-1231 on the same four
       pins again; stopped by hand
   * - D
     - the hold repair of C alone, without routing
     - 824 endpoints below the 10 ps margin found (817 without the scan_in
       budget), worst hold slack after the repair +8.8 ps at FF

The four pins without an access point, in A, B and C alike::

    [ERROR DRT-1231] Pin u_descent.path_node\[62\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_descent.path_data\[419\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_update.marker\[353\]$_SDFF_PN0_/D does not have access point
    [ERROR DRT-1231] Pin u_update.marker\[329\]$_SDFF_PN0_/D does not have access point

They are plain SDFHx1 flops in R0, untouched by the repair, and the routing
of route-4 reached them without a message. So the error does not come from
moved cells (A) or from a new cell abutting the flop (C), and which pins it
names changes with the wires that are left (B).

The router also worked through every region of the block for the 1,522
nets of B: its log reached 20% of the regions after 16 minutes at 30 GB,
about what a whole first pass costs at this size. Routing only the touched
nets therefore saves neither time nor memory here. The stage now destroys
the wires of every signal net after the incremental global route, and the
router routes the block again from the global routes. A database of route-4
holds global routes for 99,500 of its nets; the 166 without one have no
second pin.

The hold repair's own summary is wrong at this size: it printed
``Inserted 1 hold buffers`` (RSZ-0032) in every trial, while 760 and 772
cells were added, and the area column of its table rose by 0.4%. The
figures above count the cells in the database.

With the scan_in budget, the repair also sees the hold of each chain's
first flop, which sign-off times in shift mode only (signoff-4: -96.3 ps from
``scan_in[1]``); the functional constraints leave scan_in's hold untimed.
