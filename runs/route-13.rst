Route-13: release 1.0
=====================

Route-13 is one ``make signoff NUM_CORES=10`` on a clean clone of commit
8cf6369 with an empty work folder. It stopped once, in the ECO stage
(below), and went on from the routed database after the fix. Against
route-12 the repair on the global routes holds a 30% transition margin
instead of 10% and ends with a round that repairs transition alone
(flow/global_route.tcl). Every stage before global routing gave the same
databases as route-12, since their inputs are unchanged and the flow repeats
exactly on the same thread count (``4_cts.odb`` has the SHA-1 23551d0d in
both). The release 1.0 views and figures come from this run and its sign-off
runs signoff-10 and signoff-11.

A first build of the same flow at commit 62c398e stopped in the 33rd
iteration of detailed routing, with one marker left, when its machine was
shut down. Commit 8cf6369 differs from it only in run records, and the
second build gave the same databases and the same global-route figures, so
both are reported as one run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 10 threads
     - result
   * - synthesis, floorplan, placement
     - 16
     - 229 clock gate clones of 37 gates, as route-12
   * - clock tree
     - 17
     - 726 setup endpoints repaired and 1,190 hold buffers, as route-12
   * - global routing and the repair on its routes
     - 56
     - see below
   * - detailed routing
     - 86
     - one marker left after 64 iterations, 37.2 GB peak
   * - ECO stage
     - 5
     - 30 threshold-voltage swaps
   * - final stage and views
     - 12
     - GDS, abstract, Liberty models, netlist, SPEF and SDC

Repair on the global routes
---------------------------

::

    global routes: before the repair          910 pins over, setup -564.9 ps, hold +5.3 ps
    global routes: after the first repair     225 pins over, setup -28.6 ps (TNS -619.6 ps), hold +9.2 ps
    global routes: after the second repair     23 pins over, setup -11.4 ps (TNS -13.3 ps), hold +10.0 ps
    global routes: after the transition repair  0 pins over, setup -49.4 ps (TNS -1,819.7 ps), hold +10.0 ps

With the 30% margin the first round found 2,594 transition misses against
the 70 ps aim and inserted 4,940 buffers in 2,396 nets (950 in 419 nets in
route-12). The second found 90 and the last 19, which took 31 buffers, and
the block reached the end of the stage with no pin over 100 ps on the
global routes.

The last round cost setup 38 ps. The latest path now runs from receive bank
0's read data at x = 112 um through logic at x = 192 um back west to lookup
context 5, and the net that leaves the east logic got three new buffers::

    _171611_/Y                         1152.8 (192.5,45.9)
    wire70758/Y                        1182.0 (193.2,48.1)
    wire70757/Y                        1218.5 (177.0,59.4)
    wire70756/Y                        1253.6 (149.7,60.2)
    place45942/Y                       1286.6 (133.4,60.8)
    ...
    u_descent.g_context[5].pending_q$_SDFFE_PP0P_/D   1420.1   slack -49.4

The transition repair does not look at setup, and no setup repair follows
it. Two trials on a copy of the stage's database, in sessions of their own,
show what would have closed it at this stage:

.. list-table::
   :header-rows: 1

   * - trial on the global routes
     - setup
     - hold
     - pins over 100 ps
   * - as the stage ended
     - -49.4 ps, TNS -1,819.7 ps
     - +10.0 ps
     - 0
   * - setup and hold repair, then incremental global routing
     - 0.0 ps
     - +10.0 ps
     - 5
   * - threshold-voltage swaps only, as the ECO stage makes them
     - 0.0 ps (33 cells swapped)
     - +7.7 ps
     - not read

The next flow run should repair setup and hold after the transition round.
Route-13 itself leaves the setup misses to the ECO stage's swaps.

Detailed routing
----------------

The router's marker count over its iterations::

    [INFO DRT-0199]   Number of violations = 26289.
    [INFO DRT-0199]   Number of violations = 2519.
    [INFO DRT-0199]   Number of violations = 1419.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.

The last marker held from the sixth iteration to the 64th. It is the M2
spacing marker between ``VDD`` and the gated clock of wildcard entry 2 that
route-10 and route-12 also left::

    eco: marker left by detailed routing, 	srcs: net:VDD net:u_wildcard.g_entry\[2\].entry_clock

ECO stage
---------

On the routed parasitics, with both corners loaded::

    eco: as routed
    worst slack max -39.3
    worst slack min 1.5
    tns max -1668.1
    [INFO RSZ-0094] Found 152 endpoints with setup violations.
    [INFO RSZ-0051] Resized 30 instances: 0 up, 0 up match, 0 down, 30 VT
    eco: after the swaps
    worst slack max 0.4
    worst slack min 1.5
    tns max 0.0

Detailed routing took 10 ps of the setup miss of the global routes back
(-49.4 to -39.3 ps), and the swaps closed the rest. Hold fell from +10.0 ps
on the global routes to +1.5 ps in this session, which reads both corners
on the flow's own extraction. Sign-off reads +8.7 ps at FF (below).

The first apply of the swaps stopped::

    Error: eco_apply.tcl, 33 eco: cannot swap u_busy_leaf.head_pointer[1]$_SDFFE_PP0P_ to SDFHx1_ASAP7_75t_SL

The swap list holds each instance's name as the database gives it, with
escaped brackets, and flow/eco_apply.tcl read each line as a Tcl list, which
removed the escapes. Route-12's swaps had no flop with a bracket in its
name. Commit 0e4a6ec reads the line as two words. The change is to the ECO
stage only, so the stamp of the route stage was set to its new inputs by
hand in the same clone, and ``make signoff`` went on from the routed
database of 8cf6369, which the new inputs would also give.

Sign-off
--------

``make signoff`` went on with the final stage, the views, their check, the
aged-slack table, the whole sign-off run with ``--record`` (signoff-10) and
the project's own checks. Its last stage report::

    cells 117339, standard cell area 15625 um2, macro area 6408 um2
    flops 12965, clock gates 266, buffers 26743
    LVT 38972, RVT 65055, SLVT 13312 (11.3% of cells)
    core_clk WNS 0.4 ps, TNS 0.0 ps

Signoff-10 ended ``SIGNOFF FAIL`` with 25 checks passing::

    FAIL  rebuilt      5 of 7 items passed, 0 s
    FAIL  electrical   13 of 14 items passed, 529 s
    SIGNOFF FAIL tagmatch (not signed off): 25 passed; failed: electrical, rebuilt; open: goals

Both failures come from the commit that the run read, not from the block.
The committed Liberty models were route-12's, and the open item for signal
transition found nothing to hold open (``nothing fails under the pending
row tagmatch:electrical: remove the row``), since no pin exceeds 100 ps at
any corner in either mode, the worst being 90.2 ps at SS. The views and the
open items were then committed from this run (commit 0527574), and
signoff-11 read the same work folder from that commit with ``--record``::

    PASS  rebuilt      7 of 7 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN tagmatch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The one open item is the latency goal (15 cycles against 11). Signoff-12
applied the release bars to the same work folder at commit e37d09e, under
which an open item fails::

    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL tagmatch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - route-12 (signoff-8)
     - route-13 (signoff-10)
   * - setup at SS with the derate
     - +0.1 ps
     - +0.4 ps
   * - hold at FF, SS, TT
     - +8.0, +13.9, +16.2 ps
     - +8.7, +13.1, +13.7 ps
   * - pins over 100 ps of transition at SS, TT, FF
     - 132, 41, 23
     - 0, 0, 0
   * - clock transition at TT
     - 47.3 ps
     - 47.7 ps
   * - core_clk port skew at SS
     - 35.2 ps
     - 32.3 ps
   * - static drop, VDD and VSS
     - 2.12%, 2.11%
     - 2.12%, 2.11%
   * - DRC markers in rules beyond a stock block's, 71 windows
     - 0
     - 0
   * - placed cells, standard-cell area
     - 113,168, 15,252 um2
     - 117,339, 15,625 um2

The project's own checks on the final database::

    trunk_layers core_clk=86.1%,host_clk=86.4% >=90% FAIL
    insertion_delay max=364.5ps,mean=328.8ps <=350ps FAIL
    slvt_share 11.3% <=25% PASS
    outline ratio=1.402,core=214.650x153.090um,start=57.0% ratio=1.4+-1%,core=214.650x153.090um PASS
    aged_slack core_clk=0.4ps,host_clk=315.0ps note PASS

``make views-check`` passed, with the largest differences between the models
and the block's own timing at 2.2 ps on an input (setup of ``hdr_valid`` at
SS) and 1.7 ps on an output (``hdr_ready`` at FF). ``make scan-sim`` shifted
through all eight chains (809 flops on ``host_clk``, 1,736 on each of the
seven ``core_clk`` chains).

Result
------

The 30% margin and the last transition round close signal transition, which
route-12 left open, at a cost of 4,171 cells and 373 um2. Setup and hold
stay met. The insertion delay falls by 3.5 ps at the latest pin and stays
over its limit, and the trunk share stays under 90%.

Not checked in this run: DRC outside the 71 windows that sign-off read, and
antenna rules, which the kit does not have.
