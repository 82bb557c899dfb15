Route-17: the mends with the spare row choice registered
========================================================

``make signoff NUM_CORES=14`` on a clean clone of commit a391fb1, with
flow/global_route.tcl of commit 86fc298 put into the clone before the
global-route stage began (the only change of that commit). The run was not
finished in this record.

Placement and clock tree
------------------------

Registering the spare row choice and taking the marker-race hold off
``cmd_ready`` left 12 failing endpoints after placement, all of them the
choice's own registers, whose data now start at a node bank's read data::

    u_node_store.u_node_bank3.u_macro/rd_out[22]   261.9
    ...
    u_update.spare_slot[1]$_DFFE_PP_/D            1073.0   slack -25.3

.. list-table::
   :header-rows: 1

   * - after
     - route-16 (f18c502)
     - route-17 (a391fb1)
   * - placement repair
     - -27.4 ps, 837 endpoints, endpoint TNS -10,508 ps
     - -22.6 ps, 12 endpoints, endpoint TNS -157 ps
   * - tree repair
     - -84.8 ps, 1,785 endpoints (stopped)
     - -42.3 ps, 12 endpoints, endpoint TNS -359 ps

The 12 endpoints are registers that feed only the post's write group, one
gate later, so commit 86fc298 moves their clock edge later. A trial on the
tree's database with a BUFx2_ASAP7_75t_R on each of their leaf nets read
setup at -29.6 ps against -64.2 ps on placement parasitics before the
tree's repair, and left the hold of their scan inputs at -0.1 ps. In the
run the step placed 4 buffers for 12 clock pins.

Global routing
--------------

The first global route took 35 minutes (2,081 s) against a few in earlier
runs. Its overflow lay in single cells next to the clock nets of the host
FIFO entries (x = 16.5 um) and of wildcard entry 14 (x = 200 um), and the
router dropped the non-default rule of seven clock nets one at a time, with
30 iterations after each. Before the repair the global routes read::

    pins over the transition limit: 777
    worst slack max -134.0
    worst slack min -5.8
    tns max -15867.7

against 910 pins over and -564.9 ps in route-13.

The rounds of the repair on the global routes (flow/global_route.tcl of
86fc298, 3,976 s in all, the stage 1 h 43 min)::

    global routes: after the first repair            122 pins over, setup -42.2 ps (TNS -264.5 ps), hold +10.0 ps
    global routes: after the second repair            28 pins over, setup  -1.8 ps (TNS   -6.2 ps), hold +10.0 ps
    global routes: after the transition repair        14 pins over, setup -41.5 ps (TNS -2,280.0 ps), hold +10.0 ps
    global routes: after the setup and hold repair    14 pins over, setup   0.0 ps (TNS    0.0 ps), hold +10.0 ps
    global routes: after the last transition repair   14 pins over, setup -39.2 ps (TNS -2,928.7 ps), hold +10.0 ps

The setup and hold round after the transition round met setup on the global
routes, as route-13's trial had shown. It left no signal pin over the
100 ps limit. The last transition round, which aims at 70 ps with the 30%
margin, then found 12 signal nets between 70 and 100 ps and inserted 16
buffers in them (``RSZ-0034``, ``RSZ-0038``), and the round cost 39.2 ps of
setup. The 14 pins left over the limit are on a clock net, not a signal
net, which ``repair_design`` does not touch::

    clkbuf_leaf_13_core_clk_root/A        100.0  193.8  -93.8 (VIOLATED)

The seven nets whose non-default rule the first global route dropped are
clock nets of the host FIFO entries 0 to 2, lookup context 4 and wildcard
entry 14, in the cells where the router found its overflow. The next run
should end the stage after the setup and hold round when no signal pin is
over the limit, and the trunk net into ``clkbuf_leaf_13_core_clk_root`` needs
its detour traced before the clock transition limit can be met.

Detailed routing started and was stopped after a few minutes, before its
first pass ended, because it could not end before the session did. Not
reached: detailed routing, the ECO stage, the views and sign-off.
