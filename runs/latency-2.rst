Latency-2: the receive write buffers through placement
======================================================

Latency-2 is ``make place NUM_CORES=4`` on branch ``latency`` at commit
6e1ed80, in a worktree with its work folder outside the checkout. It is the
first synthesis and placement of the receive write buffers of latency-1
(``tm_receive_buffer``, six rows for each receive bank). The comparison is
the release build of commit 8cf6369, a ``make signoff`` on 10 threads that
ran on the same machine at the same time. Its RTL and flow are those of
62c398e, the base of the branch, and its figures below are read from its
synthesis statistics and its placement logs.

Synthesis took 4 minutes in both builds. Global placement took 9 minutes
here against 8, and the stage after detailed placement 14 minutes against 2,
because the setup repair ran for 763 seconds against 57.

Synthesis
---------

Lines of the synthesis statistics (``synth_stat.txt``, eight macros
included in the cell count), first of the release build::

       98759 1.86E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_L
       12961 3.78E+03   DFFHQNx1_ASAP7_75t_L
          37     9.71   ICGx1_ASAP7_75t_R

then of latency-2::

      105085 1.96E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_L
       14617 4.26E+03   DFFHQNx1_ASAP7_75t_L
          37     9.71   ICGx1_ASAP7_75t_R

Flops by unit, counted by instance name in the synthesized netlists:

.. list-table::
   :header-rows: 1

   * - unit
     - release build 8cf6369
     - latency-2
   * - ``u_descent``
     - 4,137
     - 4,137
   * - ``u_update``
     - 3,777
     - 3,777
   * - ``u_wildcard``
     - 2,998
     - 2,998
   * - ``u_host_ingress``
     - 928
     - 928
   * - ``u_busy_leaf``
     - 761
     - 761
   * - ``u_match_arb``
     - 362
     - 362
   * - ``u_core_reset``
     - 2
     - 2
   * - ``u_node_store.g_buffer[0]`` and ``[1]``
     - none
     - 1,656
   * - total
     - 12,965
     - 14,621

Each buffer maps to 828 flops: 756 data bits (six rows of 126, two bits of
each row were removed by synthesis), 48 address bits, six valid bits and 18
bits of stale and flush state. No other unit changed its flop count.

Placement
---------

The setup repair after detailed placement (flow/detail_place.tcl) of
latency-2, with the columns cut to the iteration, the worst slack, the two
totals, the failing endpoints and the worst endpoint::

    [INFO RSZ-0094] Found 2288 endpoints with setup violations.
       0* | -206.638 |   -37847.5 |  -227129.2 |   2288 | u_node_store.u_receive_bank0.u_macro/wd_in[94]
    final |  -77.386 |   -36235.0 |   -90641.0 |   2142 | u_busy_leaf.match\[11\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 760 instances: 73 up, 0 up match, 0 down, 687 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

and of the release build::

    [INFO RSZ-0094] Found 295 endpoints with setup violations.
       0* |  -81.766 |   -35735.2 |    -7482.6 |    295 | u_wildcard.g_entry\[5\].u_entry_gate.u_cell_clone1/ENA
    final |    0.118 |   -35100.0 |        0.0 |      0 | u_update.split_level\[1\]$_DFFE_PP_/D

The stage report of latency-2 (flow/report.tcl on ``3_place.odb``)::

    cells 116434, standard cell area 15949 um2, macro area 6408 um2
    flops 14621, clock gates 293, buffers 20885
    LVT 36286, RVT 66820, SLVT 13328 (11.4% of cells)
    core_clk WNS -86.7 ps, TNS -93680.1 ps
    host_clk WNS 374.7 ps, TNS 0.0 ps

The release build runs ``make route``, which writes no stage report at
placement, so its placed figures are those of its logs.

.. list-table::
   :header-rows: 1

   * - figure
     - release build 8cf6369
     - latency-2 6e1ed80
   * - flops
     - 12,965
     - 14,621
   * - synthesized cells, macros included
     - 98,759
     - 105,085
   * - synthesized standard-cell area
     - 12,338 um2
     - 13,370 um2
   * - starting utilization in the frozen core (floorplan)
     - 57.0%
     - 60.2%
   * - placed cells
     - 108,484
     - 116,434
   * - placed standard-cell area, design utilization
     - not in its logs
     - 15,949 um2, 68%
   * - core_clk setup at the start of the repair
     - -81.8 ps, 295 endpoints
     - -206.6 ps, 2,288 endpoints
   * - core_clk setup at the end of the repair
     - +0.1 ps, none failing
     - -77.4 ps, 2,142 endpoints
   * - core_clk setup in the stage report
     - not run
     - -86.7 ps, TNS -93,680 ps

The synthesized area is the floorplan's instance area less the 6,408 um2 of
the macros. The utilization is the floorplan's own figure for cells and
macros over the core of 32,861 um2, against 52% in the specification.
Timing figures rest on the typical-only timing views of the SRAM macros with
the specification's derate for them, and are estimates in that respect.

Failing paths
-------------

The latest path at placement is inside the busy-leaf unit, from
``u_busy_leaf.head_fresh[1]`` to ``u_busy_leaf.match[10]``. It runs through a
chain of seven majority gates and nine buffers that placement added (lines of
the timing report)::

                     0.0    0.0    0.0 ^ u_busy_leaf.head_fresh[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.1   17.3   47.2  391.2 v _141525_/Y (MAJx2_ASAP7_75t_R)
         1    0.7   15.1   45.0  614.8 v _141531_/Y (MAJx2_ASAP7_75t_R)
         1    8.6   80.3  101.3 1030.2 ^ _141554_/Y (AND5x2_ASAP7_75t_R)
         1    0.6   14.8   22.9 1136.2 ^ _141560_/Y (AND3x1_ASAP7_75t_SL)
                                1049.6   data required time
                                -1136.2   data arrival time
                                 -86.7   slack (VIOLATED)

Four ``match`` bits of the unit miss by 86.3 to 86.7 ps. At the end of the
release build's repair no endpoint failed, this unit included.

Most of the failing endpoints are at the buffers. A query of the placed
database (its script was not committed) counts 2,158 endpoints below zero:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack
   * - ``u_node_store.g_buffer[0]`` and ``[1]``, buffer flops
     - 1,517
     - -71.8 ps
   * - ``u_node_store.u_receive_bank0`` and ``1``, macro pins
     - 269
     - -68.3 ps
   * - ``u_update``
     - 206
     - -58.3 ps
   * - ``u_wildcard``
     - 81
     - -74.5 ps
   * - ``u_match_arb``
     - 60
     - -51.3 ps
   * - ``u_descent``
     - 12
     - -72.0 ps
   * - ``u_busy_leaf``
     - 9
     - -86.7 ps
   * - tree macros (bin table, node banks 0 and 2)
     - 4
     - -22.0 ps

Every failing endpoint at a buffer or a receive bank starts at the read data
of node bank 2 (991 endpoints) or receive bank 1 (795). The worst buffer path
leaves receive bank 1 at 261.9 ps and passes the key compare and the decision
logic to 931.9 ps. Three buffer levels with fanouts of 16, 22 and 12 then
carry it to the enable multiplexer at the D pin of
``g_buffer[0].u_buffer.data[125]``, which it reaches at -71.8 ps. The worst
bank pin, ``u_receive_bank0.u_macro/wd_in[42]`` at -68.3 ps, has the same
start and passes buffers with fanouts of 7 and 14 before the buffer's output
multiplexer. In the release build the write data of a write group goes to the
bank pins without a row selection. The buffer puts its row selection and the
128-bit fanout behind the decision in the same cycle. The 1,656 flops also
raise the density, which is the likely reason that paths outside the
buffers, such as the busy-leaf compare, miss as well. The descent loop misses
at -22.0 ps, from bank 3's read data to bank 0's address (+37.5 ps in
place-12).

What follows
------------

The buffers as written do not meet timing, so the branch does not go on to
the clock tree. The row selection and the output selection must leave the
cycle of the decision. That changes when a buffered row becomes visible to
the stale check, so it changes the ordering in the specification and needs a
review and a pipeline model that include the buffers, which latency-1 lists
as not done. The busy-leaf compare and the descent loop need their margin
back after any change that adds flops to this core.

Not checked
-----------

Not run on latency-2: the clock tree, routing, hold repair and hold slack,
the flow checks and floorplan check of CI, the early sign-off, the scan shift
simulation, gate-level simulation, equivalence and static IR drop. The
release build's placed standard-cell area, SLVT share and slack per path
group are not in its logs and were not compared. Its setup figure is the
repair's last estimate before the final legalization, not a stage report.
The two builds used 4 and 10 threads.
