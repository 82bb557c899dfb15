Placement with setup repair on the legal placement
===================================================

Place-11 is the placement inside ``make signoff`` of route-5 (a clean clone
of commit 44fd942, 10 threads). Against place-10 it has three changes of the
flow, none of the RTL: the power grid at the kit's strap pitch (M5 and M6
straps every 5.4 um, M7 every 10.8 um, M8 and M9 straps 1.8 um wide every
12.5 um), a buffer on each scan_in port, and setup repair after detailed
placement (flow/detail_place.tcl). Clocks are still ideal here.

Before it went into the flow, the repair was tried on the place-10 database
(the same flow otherwise): -71.1 ps on 27 endpoints became -3.9 ps in
39 seconds, with 16 cells resized and one buffer removed.

.. list-table::
   :header-rows: 1

   * - figure
     - place-10
     - place-11
   * - placed cells
     - 90,051
     - 90,032
   * - standard-cell area
     - 12,423 um2
     - 12,425 um2
   * - core_clk WNS, TNS at SS
     - -71.1 ps, -0.45 ns
     - -2.3 ps, -4.7 ps
   * - host_clk WNS
     - +388.3 ps
     - +373.5 ps
   * - SLVT share
     - 8.1%
     - 8.1%
   * - descent loop, tree read data to node bank address
     - +30.2 ps
     - +46.6 ps
   * - key compare, receive bank read data onward
     - -71.1 ps
     - -2.3 ps
   * - wildcard fan-out, header key to the match vectors
     - +260.0 ps
     - +287.7 ps

The repair in the placement step found 65 endpoints below zero at
-41.6 ps (the placement itself differs from place-10's), resized 28 cells
(25 of them to a faster threshold voltage), inserted one buffer and reached
+0.2 ps in 35 seconds; legalizing afterwards moved cells by 0.6 um in all.
The stage report (flow/report.tcl), which reads the constraints afresh,
gives the figures above::

    cells 90032, standard cell area 12425 um2, macro area 6408 um2
    flops 12179, clock gates 37, buffers 13420
    LVT 26834, RVT 55893, SLVT 7305 (8.1% of cells)
    core_clk WNS -2.3 ps, TNS -4.7 ps
    host_clk WNS 373.5 ps, TNS 0.0 ps

    key compare, receive bank read data onward
    u_update.split_level[2]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1046.77 1049.09   -2.32 (VIOLATED)
    u_update.new_node_needed[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1045.48 1047.11   -1.64 (VIOLATED)

The placed core_clk slack is now within 5% of the period (-55 ps). Stage
times on 10 threads: synthesis 7 minutes, floorplan 2, placement 20 (global
placement 15).
