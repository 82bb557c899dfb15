Route-19: the clock split and the port skew repair on the global routes
========================================================================

Route-18 found a clock trunk net over the transition limit and early port
registers only on the routed block, where splitting the net meant detailed
routing of the whole block again (run record route-18). Commit 083eb3b runs
both repairs in the global-route stage instead, after the useful skew step
and before the repair rounds. Route-19 is ``make route`` in a clean clone,
with route-17's results up to the clock tree copied into its work folder
and their stamps recorded for the clone's own inputs (the RTL and every
input of those stages are the same as route-17's). It judges the change at
the global routes.

First start, commit 083eb3b (8 threads)
---------------------------------------

The first global route took 37.5 minutes and again dropped the non-default
rule of several clock nets one at a time, as in route-17. The new step then
split two clock nets::

    useful skew: 4 buffers for 12 clock pins
    clock split: 2 clock nets with a pin over the limit
    clock split: clknet_1_1_0_core_clk_root, 12 loads; BUFx12f_ASAP7_75t_L clock_split_0 at (184.0, 34.9) takes 6 of them
    clock split: clknet_5_9_0_core_clk_root_regs, 14 loads; BUFx12f_ASAP7_75t_L clock_split_1 at (33.2, 82.8) takes 7 of them
    Error: global_route.tcl, 121 can't read "::port_skew_margin": no such variable

The first net is route-18's; the second is a register-tree net in the west
that the global-route estimate also puts over the limit. The port skew
step then stopped: the flow sources its hook scripts inside a procedure, so
the margin that flow/port_skew.tcl set was a local variable there. Commit
56d6c05 sets it in the global namespace.

Second start, commit 56d6c05 (12 threads)
-----------------------------------------

The first global route took about as long again. The split was the same,
and the port skew step ran on the global-route estimates::

    port skew: as routed, 1081 registers, mean 316.7 ps, earliest 245.1, latest 339.8, 28 over 55.6 ps
    port skew: round 1, clkbuf_leaf_1_core_clk_root to BUFx12f_ASAP7_75t_R
    port skew: after round 1, 1081 registers, mean 312.1 ps, earliest 244.7, latest 336.2, 25 over 55.6 ps
    ...
    port skew: after round 4, 1081 registers, mean 311.8 ps, earliest 232.9, latest 336.2, 25 over 55.6 ps
    port skew: 14 clock cells swapped to a slower flavor
    global routes: before the repair
    pins over the transition limit: 768
    worst slack max -145.4
    worst slack min -8.3
    [ERROR EST-0104] inconsistent parasitics state

On the global routes the swap of the leaf buffer that closed route-18's
routed block moved the earliest register by 0.4 ps and the mean by 4.6 ps,
and after four rounds and 14 swaps 25 registers were still over. The
swaps were made with the global-route parasitics loaded and no incremental
routing open, and the first repair round after them stopped on the
estimator. The 768 pins over the limit at that point are of the same order
as route-17's 777 before its repair; how many of them are on clock nets was
not read.

Outcome
-------

The split itself works on the global routes, but the port skew swaps do not
belong there: their effect on the estimates is not the routed one, and they
leave the estimator in a state that the repair cannot use. The global-route
stage is therefore restored to the script that route-17 and route-18 ran
(that of commit 86fc298), and both repairs stay in the ECO stage, where the
port skew repair was shown on route-18's routed block. A next trial should
split clock nets on the global routes alone, inside the incremental routing
of ``route_again``, and judge the pins over the limit before the repair.
