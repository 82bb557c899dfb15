Delay buffers and trunk rules of the clock tree: clock-7
========================================================

Clock-7 looks for the causes of the two clock targets that stay open, the
insertion delay (364.5 ps max against 350 ps in route-13) and the trunk
wire on M6 and M7 (86.1% against 90%), and tries a fix for each. The fixes
are on the development branch ``clock-7`` (commits 75208d5 and e94fa99) and
are judged at global routing. They are not part of release 1.0.

Method
------

The trials start from the placed database of route-15, which equals
route-13's (``3_place.odb`` ae630d03). The tree stage was run alone with a
changed argument list, stopped after the tree was built (``4_0_tree.odb``),
and the tree was then judged in a session that removes every net outside the
two clock trees, routes the clock nets globally with the flow's layer
settings, and reads the clock arrival at every core_clk clock pin at SS with
the end-of-life derate on the global routes. On route-13's tree this reads
386.7 ps at the latest pin and 346.4 ps on the mean, against 364.5 ps and
328.8 ps as routed, so the global-route reading is about 20 ps high, and it
ranks the trials. The scratch scripts are not committed.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - tree
     - latest pin, ps
     - mean, ps
     - trunk pins
   * - route-13's tree
     - 386.7
     - 346.4
     - 2,366
   * - no dummy loads (``-dont_use_dummy_load``)
     - 376.1
     - 343.0
     - 2,339
   * - register clusters of up to 30 within 60 um
     - 389.2
     - 346.2
     - 2,157
   * - ``-balance_levels``
     - 386.7
     - 346.4
     - 2,366
   * - clock gates clustered eight within 40 um
     - 432.3
     - 381.9
     - 2,432
   * - no dummy loads, ``-delay_buffer_derate`` 0.5 or 0
     - 376.1
     - 343.0
     - 2,339
   * - no dummy loads, 11 delay buffers removed
     - 357.9
     - 331.3
     - not counted

The latest clock pin of the tree without dummy loads sits behind five delay
buffers in a row, which the tree builder put in to balance the gate tree
against the register tree on its own wire model::

    core_clk_root_buffer/Y                     arr  38.0
    clkbuf_0_core_clk_root/Y                   arr  84.6
    delaybuf_33_core_clk/Y                     arr 114.9
    clkbuf_1_0_0_core_clk_root/Y               arr 159.3
    delaybuf_32_core_clk/Y                     arr 203.4
    delaybuf_29_core_clk/Y                     arr 229.3
    delaybuf_30_core_clk/Y                     arr 247.3
    delaybuf_31_core_clk/Y                     arr 265.0
    clkbuf_leaf_2_core_clk_root/Y              arr 286.4
    u_descent.g_context[4]...u_cell/GCLK       arr 319.6
    clkbuf_0_u_descent.g_context[4]...         arr 345.6
    clkbuf_2_2__f_u_descent.g_context[4]...    arr 374.0

On the global routes the padded branch is the late one, so the padding sets
the insertion delay instead of the depth of the tree. Neither
``-balance_levels`` nor ``-delay_buffer_derate`` changed the 44 delay
buffers. Larger register clusters saved 209 trunk pins but raised the
registers' clock transition to 86.3 ps at SS on the placement estimate, and
smaller gate clusters made the gate tree deeper.

The fix (flow/clock_trim.tcl, sourced by flow/global_route.tcl before the
repair) removes, on the global routes of the whole block, the delay buffer
nearest to the latest clock pin and routes the joined net again, until the
latest path holds no delay buffer. The tree is built without dummy loads.
Removing the buffers by reconnecting their nets by hand left the estimator
with invalid nets, and the repair that follows stopped on EST-0104; the
resizer's ``remove_buffers`` keeps its state consistent.

Trunk wire below M6
-------------------

Route-13's tree, routed in detail with the clock nets alone, gives 86.4% of
the core clock's trunk and 85.8% of the host clock's on M6 and M7, the
same as in the routed block (86.1% and 86.4%), so the signal nets do not
push the trunk down. Its pieces below M6::

    layer  under 0.2 um   0.2 to 1 um   1 to 5 um    5 um and more
    M2     1,176  93.0    374  167.3     48  64.6
    M3     1,787  80.6    351  141.3     68 105.1
    M4     1,544  49.0    297  106.6     20  44.0     2  28.9
    M5     1,675  53.4    217   77.9     47 127.0    25 193.4

(count and length in um). The runs of 1 um and more, 563 um, lie on nets
such as ``delaynet_34_core_clk``, ``net63739`` (a wire buffer of the tree's
net repair), ``clknet_leaf_*_core_clk_root`` and
``clknet_5_20_0_core_clk_root_regs``. All of them are among the 103 trunk
nets that have no non-default rule: the nets that the tree's later steps add
(delay buffers, wire repair, side splits) and some that the builder left
without one. The 518 trunk nets with the rule have no global-route guide
below M6; the 103 without it have 187 um of guides there.

The fix (flow/route_prepare.tcl) gives every trunk net the tree's rule
before global routing. With the clock nets alone the guides below M6 fell
from 187 um to 52 um, all of them on one net whose rule global routing
dropped for congestion. The detailed route of that trial was stopped for
memory when route-15's detailed routing started, so its trunk share is not
measured.

Global routing of the whole block
---------------------------------

The branch's tree stage and global-route stage ran on route-15's placed
database on four threads (``make orfs-do-cts`` and ``make orfs-do-5_1_grt``
in the branch's checkout). The trim took 21 rounds, from 376.0 ps to
354.9 ps at the latest pin, and removed 21 of the 44 delay buffers::

    clock trim 1: latest pin u_descent.path_data[113]$_DFFE_PP_/CLK at 376.0 ps, delaybuf_36_core_clk removed
    clock trim 21: latest pin u_wildcard.g_entry[20].communicator_q[5]$_DFFE_PP_/CLK at 358.9 ps, delaybuf_18_core_clk removed
    clock trim: latest pin u_descent.g_context[4].previous_data_q[20]$_DFFE_PP_/CLK at 354.9 ps has no delay buffer above it

The own checks read both global-route databases with the parasitics that
the global routes give (``scripts/report_insertion_delay.tcl`` and
``scripts/report_trunk_layers.tcl``, whose trunk figure from guides leaves
out the via stacks):

.. list-table::
   :header-rows: 1

   * - figure at the end of global routing
     - route-15 (release flow)
     - clock-7 branch
   * - core_clk latest clock pin
     - 388.5 ps
     - 355.1 ps
   * - core_clk mean clock arrival
     - 347.2 ps
     - 322.6 ps
   * - core_clk trunk guides on M6 and M7
     - 96.9%
     - 100.0%
   * - trunk nets whose rule global routing dropped
     - 3
     - 6
   * - pins over the transition limit
     - 0
     - 10
   * - setup at SS
     - -49.4 ps (TNS -1,820 ps)
     - -72.3 ps (TNS -9,171 ps)
   * - hold
     - +10.0 ps
     - +10.0 ps
   * - total wire length
     - 1,050,147 um
     - 1,055,241 um

As routed, route-15 reads 364.5 ps at the latest pin, 24 ps below its
global-route reading, so the branch would give about 331 ps as routed, with the trunk's runs below M6 gone from the guides. The price is at
the end of the repair on the global routes: 10 pins over 100 ps and 23 ps
more setup miss for the ECO stage. Earlier clock arrivals at the latest
registers shorten the paths that end there, and the last round, which
repairs transition alone, cost 66 ps of setup against 38 ps in route-15
(-5.9 ps after the second repair).

Not checked
-----------

Detailed routing, the ECO stage and the own checks were not run on the
branch, so neither target is shown met. The trunk share with the rule on
every trunk net is not measured. The pieces under 1 um, 769 um of the
core clock's trunk in the trial above, are the steps of the via stacks at
the trunk's pins and stay whatever the rule, so with every longer run moved
to M6 and M7 the share would reach 92.1%.
