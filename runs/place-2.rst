Placement of the complete RTL
=============================

This run placed the complete RTL (all units, ``WILD_ENTRIES`` = 32) with the
swap in the macro step, the outline of the first synthesis, and the scan
chains split one for the host domain and seven for the core. Its constraints
passed every ci-flow check.

Results
-------

The report of ``make place``::

    cells 101828, standard cell area 13974 um2, macro area 6408 um2
    flops 12896, clock gates 46, buffers 20950
    LVT 34875, RVT 55539, SLVT 11414 (11.2% of cells)
    core_clk WNS -439.5 ps, TNS -1114509.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 101,828
   * - synthesized cells
     - 89,256
   * - standard cell area
     - 13,974 um2
   * - SLVT share
     - 11.2%
   * - core_clk WNS, TNS
     - -439.5 ps, -1,114.5 ns
   * - host_clk
     - met
   * - estimated routing overflow
     - 496 tiles (0.40%)
   * - longest scan chain
     - 1,727 flops
   * - run time (synthesis to placement)
     - 32 min, 14 of them in global placement

Critical paths
--------------

All three paths of the plan fail, and each is long in logic rather than in
wire. The SRAM read takes 262 ps (218 ps times 1.092 times 1.10).

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - logic levels after the SRAM
     - what sets it
   * - descent loop, ``u_node_bank3`` read data to ``u_node_bank2`` address
     - -212 ps
     - 25
     - child select, bank ownership and port arbitration in one cycle
   * - key compare, ``u_receive_bank0`` read data to
       ``u_descent.g_context[3].exact_older_q``
     - -417 ps
     - 33
     - key compare, view filter and the order against the wildcard candidate
       in the cycle of the read
   * - wildcard fan-out, ``u_update.group_tree_index`` to
       ``u_wildcard.vector[0][59]``
     - -207 ps
     - 30 from a flop
     - restart of the contexts by a write group, the decision, the take and
       the compaction shift in one cycle

The plan budgets nine to eleven gate levels for the descent loop. The wires
on these paths add 60 to 90 ps through the last repeaters, so no floorplan or
placement setting closes them, and the RTL needs another pipeline stage or a
shorter select on each. The paths are passed on as RTL work.

Outline
-------

The RTL shrank after the first synthesis, and ``check_floorplan.tcl`` failed
on the outline::

    FAIL  utilization at synthesis 46.9% (52%)

The outline now follows the synthesized area at 52% and 1.4:1
(``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO``) until the RTL is frozen, when it
is written down as a fixed area. The check keeps the 52% and 1.4:1 targets.

Scan chains
-----------

The host domain holds 809 of the 12,892 flops. With two host chains the
longest core chain held 2,102 flops, and with one host chain and seven core
chains it holds 1,727, which shortens the shift by 18%. Chain 0 is the host
chain in the west, and chains 1 to 7 follow from west to east.

WILD_ENTRIES
------------

One wildcard entry costs 133 flops. Synthesis of ``tm_wildcard`` alone at 24,
32 and 48 entries gave 22,814, 25,153 and 38,075 cells, about 660 cells an
entry, and placement adds 14% (101,828 placed for 89,256 synthesized), so one
entry costs about 750 placed cells.

.. list-table::
   :header-rows: 1

   * - WILD_ENTRIES
     - placed cells (estimate)
   * - 24
     - 101,828 - 8 x 750 = 95,800
   * - 32
     - 101,828 (placed)
   * - 48
     - 101,828 + 16 x 750 = 113,800

The count nearest 50,000 is at 24, the lowest value the architects accept.
The remaining 45,800 cells above the plan come from the other units, so the
parameter cannot close the gap.

Early sign-off
--------------

``signoff run --early`` on this database, with both modes and a scan budget of
2 ns each way in mode shift, passed every item that it judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 25 s
    PASS  exceptions   3 of 3 items passed, 497 s
    PASS  sdc          23 of 23 items passed, 498 s
    PASS  constrained  19 of 19 items passed, 522 s
    SIGNOFF PARTIAL tagmatch (not signed off): 5 passed; ...

Not checked
-----------

Hold, the clock tree and routing were not run. The routing overflow is the
placer's estimate.
