Frozen RTL through the clock tree and routing
=============================================

Route-3 took the placement of the frozen RTL (place-9, commit 76e82ce)
through the clock tree, global routing and detailed routing, with the stage
targets of the ORFS makefile run by hand in a work folder of its own
(``make orfs-do-cts``, ``orfs-do-5_1_grt``, ``orfs-do-5_2_route`` and the
later stages) on 8 to 13 threads. Global routing kept part of each layer
back for the detailed router for the first time (flow/route_prepare.tcl:
half of M2, 40% of M3, 15% above); route-2 had run with no adjustment.

Clock tree
----------

The tree took 13 minutes, and its hold repair inserted 1,595 hold buffers
(6,502 in route-2, whose context 0 was still gated). After it the design had
98,912 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (place-9)
     - after the tree
     - global-route estimate
   * - core_clk WNS, TNS (setup, SS)
     - -83.7 ps, -18.3 ns
     - -164.4 ps, -43.8 ns
     - -188.4 ps, -61.7 ns
   * - hold WNS (FF)
     -
     -
     - -85.7 ps
   * - host_clk WNS
     - +379.4 ps
     - +343.1 ps
     -

The worst setup path after the tree runs from ``u_descent.oldest[1]``
through the context allocation to ``g_context[5].inflight_memory_q``: 1,145 ps
of data path, launched by an ungated flop at 394 ps of insertion and captured
by a gated flop at 315 ps. The skew of the tree was 280 ps (setup, core_clk).

The clock tree breaks the 50 ps clock transition limit. With the global
routes, 654 of 13,969 clock pins see more than 50 ps, on 53 nets. The worst
are the lowest H-tree nets of the lookup contexts' gated trees, each of
which joins up to 15 leaf clusters across a region of about 72 x 53 um::

    clknet_2_3_0_u_descent.g_context[2].context_clock  16 pins  381 ps
    clknet_2_3_0_u_descent.g_context[3].context_clock  12 pins  280 ps
    clknet_2_0_0_u_descent.g_context[2].context_clock  17 pins  267 ps
    core_clk (the port net to both tree roots)           2 pins  145 ps

The first of them has 42.7 fF of wire after global routing, on M6 and M7,
driven by one BUFx12f. The registers of each lookup context sit beside
every node bank, so each context's gated tree spans the core. The tree builder's
``-distance_between_buffers 30`` changed nothing (1,075 buffers for 1,072,
the same worst pins, in a trial of the tree alone). A script that split the
slow nets with repeaters after the tree reached 26 nets still above the
limit after four passes and 507 buffers, and left a hold miss of -178 ps, so
it was not taken into the flow.

Global routing
--------------

Global routing took 20 minutes and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              466489        240051           51.46%             0 /  0 /  0
    M3              755624        340185           45.02%             0 /  0 /  0
    M4              839984        238140           28.35%             0 /  0 /  0
    M5              909458        138321           15.21%             0 /  0 /  0
    M6              686046        111549           16.26%             0 /  0 /  0
    M7              690674         16437            2.38%             0 /  0 /  0

M2 carries 240,051 units of demand, against 324,656 in route-2.

Detailed routing
----------------

The first pass took 38 minutes on 12 threads (peak 30.6 GB) and left 27,107
markers, against 33,989 in route-2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    192      0     29      0     20      0     77      0
    EOL                  0   1526      0    146      0    104      0      5      0      7      0     12
    Metal Spacing      204    624      0    414      0    136      0     21      0    118      0     62
    Recheck             27   5417      0   3347      0    777      0    133      0     19      0      0
    Short                0   1846     60    272     13    111      1      9     14     49      1     22
    eolKeepOut           0  10194      0    559      0    455      0     18      0     30      0     36

That run had been started with ten passes. Its second pass reached 30% in
17 minutes (20,290 markers then), about an hour for the pass, so the run was
stopped and started again with the first pass only
(``DETAILED_ROUTE_END_ITERATION = 0``), which is the flow's setting now.
The second run, on 13 threads beside other work, took 47 minutes and left
the same 27,107 markers.

Finishing and sign-off
----------------------

Filler placement put 119,534 fillers and decaps in (60% of the core then
taken by cells and macros), and the final report and the GDS took 8 minutes.
The whole sign-off run on this database is signoff-3: core_clk setup
-191.1 ps at SS, hold -94.7 ps at FF, 13.0% and 14.8% of static drop, and
the routing markers left by the single pass fail routing, DRC and LVS.

The layout picture of the final report (reports/final_routing of the ORFS
run) shows the markers spread over all the logic, densest where the cells
are packed at the 0.62 placement density: along the north edge, the west
host region and the east column. The north-east and south-west corners are
left nearly empty by the placer. A lower placement density, or cell padding
for pin access, would spread the cells over those corners; neither was tried.

Not checked
-----------

The ECO stage (flow/eco.tcl) did not run. Beside the next detailed route
(route-4, 31 GB at its peak) the machine had too little memory left for the
ECO's own routing pass, and route-4 went first.
