SLVT clock buffers and clock gates: clock-6
===========================================

Clock-6 asks whether faster cells in the clock tree bring the insertion
delay under 350 ps. The tree uses ``BUFx12f_ASAP7_75t_L`` for its root and
every buffer, and every clock gate is an ``ICGx3_ASAP7_75t_R``. Clock-5
showed the whole tree late, with the depth of the gate tree setting its
level, so the trial gives the buffers and the gates the SLVT threshold
voltage, whose cells have the same layout.

The trial starts from the placed database of the release build
(``3_place.odb``, the same in route-12 and route-13) on a clean clone of
commit 68d1642 with two changes: ``-buf_list`` and ``-root_buf`` of
``CTS_ARGS`` in flow/config.mk and the root buffer of
flow/clock_prepare.tcl are ``BUFx12f_ASAP7_75t_SL``, and the 266 clock gates
of the placed database are swapped to ``ICGx3_ASAP7_75t_SL`` by odb, which
flow/clock_gate_clone.tcl would do with its master changed. It then runs
``make orfs-do-4_1_cts`` and ``orfs-do-5_1_grt`` on 4 threads beside the
release build. Figures are read with ``scripts/report_clock_subtrees.tcl``
at SS with the end-of-life derate.

Tree stage
----------

On the tree before its timing repair (``4_0_tree.odb``, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - route-12's tree
     - clock-6
   * - delay buffers of the tree builder
     - 45
     - 51
   * - ungated registers, mean and latest
     - 383.1 ps, 423.8 ps
     - 326.4 ps, 368.9 ps
   * - SRAM clock pins, mean and latest
     - 383.0 ps, 403.7 ps
     - 329.5 ps, 341.6 ps
   * - lookup contexts 1 to 5, mean
     - 393.1 to 404.0 ps
     - 353.8 to 360.3 ps
   * - lookup contexts, latest
     - 426.3 ps
     - 389.0 ps
   * - wildcard entries, mean
     - 377.4 to 398.7 ps
     - 337.0 to 355.3 ps
   * - all clock pins, mean and latest
     - 388.3 ps, 426.3 ps
     - 338.9 ps, 389.0 ps
   * - clock pins over 350 ps
     - 11,880 of 12,162
     - 3,649
   * - largest transition at a clock pin
     - 59.0 ps
     - 50.6 ps

After the timing repair of the tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - clock-6
   * - setup endpoints failing before the repair
     - 726
     - 532
   * - cells resized by the setup repair
     - 673
     - 162
   * - hold buffers
     - 1,190
     - 1,015

The mean arrival falls by 49 ps and the latest by 37 ps. The register tree
gains more than the gated subtrees, which are now 27 to 34 ps later than
the ungated registers on the mean, against 10 to 21 ps in route-12's tree,
and set the latest pin. In route-12 the routed block read 59 ps less on the
mean and 58 ps less at the latest pin than its tree stage.

Global routes
-------------

At the end of the global-route stage (``5_1_grt.odb``, global-route
parasitics), against route-13, which has the same flow with the stock
clock cells:

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - clock-6
   * - all clock pins, mean and latest
     - 347.2 ps, 388.5 ps
     - 300.0 ps, 358.5 ps
   * - clock pins over 350 ps
     - 5,661
     - 168
   * - ungated registers, mean
     - 351.8 ps
     - 295.3 ps
   * - lookup contexts, mean
     - 342.8 to 356.5 ps
     - 306 to 316 ps
   * - setup before the repair
     - -564.9 ps
     - -458.2 ps
   * - setup after the first, second and transition repair
     - -28.6, -11.4, -49.4 ps
     - -166.5, -146.1, -191.5 ps
   * - pins over the transition limit at the stage's end
     - 0
     - 4

The SLVT tree takes 47 ps off the mean insertion and 30 ps off the latest
pin at the global routes, but leaves 168 clock pins over 350 ps. The ungated
registers gain the most (56 ps on the mean) and now arrive 11 to 21 ps
before the gated contexts, which set the latest pins. The
repair on the global routes no longer closes setup. The latest path's first
net, from receive bank 0's read data (``rd_out[91]``, at x = 112 um, y = 2
um) to ``place59187`` at (188.7, 35.9) um, takes 473 ps, against 55 ps on
the like net of route-13's latest path; why the repair left that net
unbuffered has not been traced.

Result
------

Missed. The faster clock cells lower the insertion delay, but not under
350 ps at every pin, and the setup loss at the global routes is far larger
than the gain. The trial's databases are not kept, and no flow setting
changes from it. The insertion delay stays an open item with route-13's
figure.
