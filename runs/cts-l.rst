Scan chains ordered by clock gate: cts-l
========================================

Route-5 showed that most of the clock tree's hold buffers sat on scan
inputs, between flops of different clock gates (runs/route-5). Cts-l is the
placement and clock tree of route-6's own floorplan (commit 7f74053, the
same synthesis and floorplan databases, 4 threads) with one change: the
scan stitch (flow/scan_stitch.tcl) takes the flops of one clock gate after
another within each chain's stripe, each gate's flops snaking through
narrow columns as before.

The tool's lines
----------------

The stitch after global placement::

    scan chain 0: host_clk, 809 flops under 9 clock gates or roots
    scan chain 1: core_clk, 1624 flops under 6 clock gates or roots
    scan chain 3: core_clk, 1624 flops under 22 clock gates or roots
    scan chain 4: core_clk, 1623 flops under 30 clock gates or roots

Hold repair after the tree, route-6 (stitched by location only) and cts-l::

    route-6: [INFO RSZ-0046] Found 5387 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 7350 hold buffers.
    cts-l:   [INFO RSZ-0046] Found 1928 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 2113 hold buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - cts-l
   * - chain links between flops of different clock gates or roots
     - 3,924 of 12,167
     - at most 154 (one for each change of gate within a chain)
   * - length of the scan links, driver to scan input, Manhattan at placement
     - 22,786 um
     - 45,878 um
   * - placed core_clk slack after the placement repair
     - +1.7 ps
     - +0.7 ps
   * - hold at FF before repair, WNS and TNS
     - -96.9 ps, -29.3 ns
     - -34.7 ps, -9.4 ns
   * - endpoints missing hold before repair
     - 5,387
     - 1,928
   * - hold buffers inserted, and cell area added by them
     - 7,350, +2.8%
     - 2,113, +0.8%
   * - hold repair time on the clock-tree stage
     - 553 s (10 threads)
     - 352 s (4 threads)
   * - setup after the tree's setup repair
     - +0.5 ps
     - +0.0 ps

Global routing of both clock-tree databases (route-6 on 10 threads, cts-l
on 4)::

    route-6: 11 extra iterations, 0 overflow, wire length 806,300 um
    cts-l:   31 extra iterations, 0 overflow, wire length 835,481 um
             [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_u_wildcard.g_entry\[20\].entry_clock

Diagnosis and decision
----------------------

A shift path from a flop under one gate to a flop under another sees the
difference between the two subtrees' insertion delays, which the tree
builder balances only coarsely; within one gate's subtree the skew is
small. Ordering by gate removes 72% of the hold buffers for twice the scan
wire (23 mm more at placement, 29 mm more at global route, 3.6%), which
costs global routing 20 more iterations and one clock net its non-default
rule. The flow takes the new order: the hold misses of signoff-4 were scan
inputs between gated subtrees, and each hold buffer also costs leakage and
placement room. Ordering the gates' runs so that a chain crosses fewer
columns would give some of the wire back; it is not done. Route-6 and its sign-off run were made with the old order;
no ``make signoff`` run has used the new one yet.
