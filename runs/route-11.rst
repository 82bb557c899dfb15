Route-11: clock buffers copied across the macros, judged at global route
========================================================================

Route-11 runs ``make cts`` and ``make orfs-grt`` on 4 threads on a clean
clone of commit 0e1d39f, beside route-10's detailed routing. Against
route-10 the tree stage also copies each clock buffer whose sinks lie on
both sides of a macro and gives the copy the sinks on the far side
(flow/clock_sides.tcl). The RTL and the placement flow are route-10's, and
placement gave the same database.

After the tree
--------------

The same ten buffers moved as in route-10, and eleven were copied::

    clock side: clkbuf_leaf_25_core_clk_root_regs copied at (32.0, 77.0) um for 2 of its sinks across a macro
    clock side: clkbuf_5_1_0_core_clk_root_regs copied at (29.5, 33.9) um for 4 of its sinks across a macro
    clock side: 11 buffers copied

At the tree, with placement parasitics and the end-of-life derate, the
latest register clock arrives at 426.3 ps instead of 434.6 ps, and the mean
stays at 388 ps (scripts/report_insertion_delay.tcl). Setup after the tree's
repair was -25.7 ps in both runs, with a TNS of -415.2 ps against
-1,148.9 ps, and the hold repair needed 1,190 buffers against 1,349.

Global routing
--------------

Global routing took 21 minutes on 4 threads and ended without overflow
after two rounds of 30 extra iterations (three in route-10), each ended by
dropping the wide rule of one clock net.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (buffers moved)
     - route-11 (moved and copied)
   * - setup before the repair on global routes
     - -294.2 ps
     - -564.9 ps
   * - hold before it
     - -112.4 ps
     - +5.3 ps
   * - worst transition before it
     - 1,305.5 ps
     - 1,407.9 ps
   * - setup after it
     - -3.7 ps (TNS -18.1 ps)
     - -35.6 ps (TNS -3,344.7 ps)
   * - hold after it
     - -42.5 ps
     - +7.0 ps
   * - worst transition after it
     - 381.9 ps
     - 154.2 ps
   * - stage time
     - 33 min on 8 threads
     - 58 min on 4 threads

The copies remove the hold misses that route-10's leaf net across node bank
0 caused, and the clock pins behind it no longer see 379 ps of transition.
Setup after the repair is worse. The setup repair stopped at -52.3 ps on
u_update.ahead_data[7] with ``RSZ-0062 Unable to repair all setup
violations``, and in both runs the worst transitions before the repair are
on signal nets whose loads lie on both sides of the west column, where only
M6 runs east and west over the macros. Which such nets get the longest
detours differs from run to run, so the setup figures of the two runs do not
separate the effect of the copies from that of the signal detours.

Not run
-------

Detailed routing was not run on this database. Route-10's ECO stage applies
the same copies on its routed database.
