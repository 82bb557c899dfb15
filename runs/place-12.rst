Placement on the grid with M5 and M6 straps at 10.8 um
=======================================================

Place-12 is the placement inside ``make signoff`` of route-6 (a clean clone
of commit 7f74053, 10 threads). Against place-11 the only change is the
power grid: M5 and M6 straps back at 10.8 um, M7 at 10.8 um, M8 and M9
straps 1.8 um wide every 12.5 um. Clocks are ideal here.

The setup repair after detailed placement (flow/detail_place.tcl) found 41
endpoints below zero at -80.8 ps, resized 11 cells (10 of them to a faster
threshold voltage), removed one buffer and reached +1.7 ps in 31 seconds::

    [INFO RSZ-0094] Found 41 endpoints with setup violations.
    [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT

The stage report (flow/report.tcl on ``3_place.odb``, constraints read
afresh)::

    cells 90028, standard cell area 12422 um2, macro area 6408 um2
    flops 12179, clock gates 37, buffers 13416
    LVT 26858, RVT 55884, SLVT 7286 (8.1% of cells)
    core_clk WNS -1.5 ps, TNS -3.2 ps
    host_clk WNS 389.5 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - path group of the specification's timing plan
     - place-11
     - place-12
   * - descent loop, tree read data to node bank address
     - +46.6 ps
     - +37.5 ps
   * - key compare, receive bank read data onward
     - -2.3 ps
     - -1.5 ps (``u_update.split_level[1]``)
   * - wildcard fan-out, header key to the match vectors
     - +287.7 ps
     - +267.3 ps (``u_wildcard.vector[141]``)

The placed core_clk slack stays within 5% of the period (-55 ps).
