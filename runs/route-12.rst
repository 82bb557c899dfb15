Route-12: release 1.0
=====================

Route-12 is ``make signoff NUM_CORES=10`` on a clean clone with an empty
work folder, started at commit 23c414c and ended at commit 176f10a (see
Provenance). Against route-10 the flow repairs transition, setup and hold on
the global routes in two rounds, and the ECO stage makes threshold-voltage
swaps only. The tree stage copies clock buffers across the macros, which
route-11 had judged at global routing. The release 1.0 views and figures
come from this run and its sign-off run signoff-7.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 10 threads
     - result
   * - synthesis, floorplan, placement
     - 17
     - 229 clock gate clones of 37 gates
   * - clock tree
     - 19.5
     - 10 buffers moved and 11 copied across a macro, setup -2.8 ps after
       the repair, 1,190 hold buffers
   * - global routing
     - 19
     - no overflow, three rounds that dropped the wide rule of one clock net
   * - repair on the global routes
     - 32
     - see below
   * - detailed routing
     - 91
     - 26,486, 2,566, 1,461, 22, 6, 6 markers, then one to the end of
       pass 64, peak 37 GB

The repair on the global routes::

    global routes: before the repair         setup -564.9 ps, hold +5.3 ps, worst transition 1,407.9 ps
    global routes: after the first repair    setup -35.6 ps (TNS -3,344.7 ps), hold +7.0 ps, 154.2 ps
    global routes: after the second repair   setup -0.3 ps (TNS -0.6 ps), hold +10.0 ps, 150.6 ps

The first round inserted 950 transition buffers in 419 nets and 116 hold
buffers, and the setup repair stopped at ``u_update.ahead_data[7]`` with
``RSZ-0062``. The second found 6 transition misses and met setup and the
hold margin within 0.3 ps.

Detailed routing left the marker of route-10, at the same place::

    violation type: Metal Spacing
        srcs: net:VDD net:u_wildcard.g_entry\[2\].entry_clock
        bbox = (166.2150, 132.0390) - (166.2450, 132.0660) on Layer M2

ECO stage
---------

As routed, setup was -12.3 ps on 18 endpoints (TNS -59.7 ps), hold -0.1 ps,
and 132 pins exceeded 100 ps of transition at SS, the worst at 160.7 ps.
Threshold-voltage swaps of 11 cells met setup (+0.1 ps) in every try below.
The ECO stage took four tries, each started by ``make signoff`` again in the
same clone after the stage records of flow/stamps.py had been written again
for the new commit by hand (``stamps.py record`` after removing the route
and final records), with the routed database restored from
``5_3_fillcell.odb``. Every result up to detailed routing was kept.

.. list-table::
   :header-rows: 1

   * - commit
     - ECO stage
     - outcome
   * - b0a54c8
     - swaps, then detailed routing of the marker's net
     - 1,063 markers after the router's first pass of 17 minutes over every
       net, stopped
   * - ce9fd9a
     - swaps, markers left in place, incremental global routing closed
     - sign-off's LVS found 33 open nets, all on the swapped cells
   * - 43df536
     - as ce9fd9a, with the incremental global routing left open
     - the same 33 nets without wires in the database, stopped in the final
       stage
   * - 176f10a
     - swaps chosen in one session and applied to the routed database in
       another, with no timer or router loaded (flow/eco_apply.tcl)
     - see below

The router's first pass::

    [INFO DRT-0199]   Number of violations = 1063.

and sign-off's LVS on the database of ce9fd9a::

    FAIL  lvs          6 of 7 items passed, 346 s
            fail opens: 33 of 113228 nets open: _085767_ (place48752/A on M1 at 66.349 51.642 um does not reach _155537_/A), ...

In the session that repairs timing, the global router must be open for
incremental work before a cell is swapped, or the swap's callback crashes
the session (seen on route-10's database), and with it open each swap drops
the detailed wires of the cell's nets. A plain swap of the master in a
session with the database alone keeps them. flow/eco_apply.tcl stops if
any net loses its wires or a new master changes the cell's width. The width
check was seen to fail on a swap list that names a narrower cell::

    Error: eco_apply.tcl, 33 eco: AO21x1_ASAP7_75t_SL does not keep the layout of _155534_

The wire check was not seen to fail, since no input was found that drops a
wire in that session.

Provenance
----------

Commits 23c414c and 176f10a differ only in the ECO stage (flow/eco.tcl,
flow/eco_apply.tcl, the route target of the Makefile, flow/stamps.py), the
outline report's planned cell count and documents. The results up to
detailed routing were therefore made from the inputs of 176f10a, and the
ECO stage and everything after it by 176f10a itself, but not by one
uninterrupted ``make signoff``.

Final stage, views and own checks
---------------------------------

The final report::

    cells 113168, standard cell area 15252 um2, macro area 6408 um2
    flops 12965, clock gates 266, buffers 22574
    LVT 34951, RVT 64722, SLVT 13495 (11.9% of cells)
    core_clk WNS 0.1 ps, TNS 0.0 ps
    host_clk WNS 328.4 ps, TNS 0.0 ps

``make views`` and ``make views-check`` passed (largest difference 2.2 ps,
setup of ``hdr_valid`` at SS), and the view written with the slow delays in
the fast model failed as it must. ``make aged-slack`` gave +0.1 ps of setup
for ``core_clk`` at SS with the derate and +6.0 ps of hold at FF on the
views. ``make scan-sim`` shifted a pattern through all eight chains (809
flops on ``host_clk``, seven of 1,736 on ``core_clk``) with no mismatch.
``make physical-checks``::

    trunk_layers core_clk=86.4%,host_clk=85.9% >=90% FAIL
    insertion_delay max=368.0ps,mean=329.2ps <=350ps FAIL
    slvt_share 11.9% <=25% PASS
    outline ratio=1.402,core=214.650x153.090um,start=57.0% ratio=1.4+-1%,core=214.650x153.090um PASS
    aged_slack core_clk=0.1ps,host_clk=328.4ps note PASS

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-12
   * - routed setup at SS with the derate
     - -13.5 ps on 37 endpoints
     - +0.1 ps
   * - routed hold, worst corner
     - -21.2 ps at FF
     - +8.0 ps at FF
   * - pins over 100 ps of transition at SS
     - 131, worst 313 ps at two clock pins
     - 132, worst 156.8 ps at a signal pin
   * - clock transition at TT
     - 307.3 ps
     - 47.3 ps
   * - insertion delay, own check, max and mean
     - 441.2 ps, 330.0 ps
     - 368.0 ps, 329.2 ps
   * - trunk wire on M6 and M7
     - 85.9%, 86.7%
     - 86.4%, 85.9%
   * - static drop, VDD and VSS
     - 2.12%, 2.47%
     - 2.12%, 2.11%

The sign-off runs on this build are recorded as signoff-7 to signoff-9.
