Smaller clock-gate groups: clock-4
==================================

Clock-4 asks whether a shallower gated subtree lowers the insertion delay.
It runs ``make cts`` on 3 threads on a clean clone of commit b0a54c8 with
one change in flow/clock_gate_clone.tcl, at most 20 registers to a clone
instead of 64, so that the subtree below each clone is smaller. The control is route-12's tree, the same commit without the
change. Figures are read with ``scripts/report_insertion_delay.tcl`` on the
tree databases (placement parasitics, SS with the end-of-life derate).

Cause
-----

Route-12's latest register clock pin shows where the delay goes. The
register tree starts with three delay buffers, 90 ps in all, that the tree
builder inserts to match the tree of the SRAM clock pins and the clock gates
(``core_clk_root``), and its own leaf level alone takes 81.5 ps at 17 sinks::

    core_clk_root_buffer/Y         24.6    35.2
    delaybuf_35_core_clk/Y         42.6    77.8
    delaybuf_36_core_clk/Y         24.2   102.1
    delaybuf_37_core_clk/Y         23.6   125.6
    clkbuf_regs_0_core_clk/Y       20.0   145.6
    ...
    clkbuf_5_5_0_core_clk_root_regs/Y   47.1  316.2
    clkbuf_leaf_354_core_clk_root_regs/Y 81.5 397.7

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-12 tree (64 registers)
     - clock-4 (20 registers)
   * - clock gate clones
     - 229
     - 347
   * - sinks of the gate and macro tree
     - 250
     - 339
   * - delay buffers of the tree builder
     - 45
     - 41
   * - register clock arrival, mean and max
     - 388.3 ps, 426.3 ps
     - 407.1 ps, 444.0 ps
   * - hold buffers after the tree
     - 1,190
     - 1,464

More clones put more sinks on the gate tree, which grew deeper, and the
register tree was delayed to match it. The insertion delay rose by 19 ps
on the mean and 18 ps on the latest pin, so the change was not kept. The
gate tree, not the depth below each gate, sets the insertion delay, and
the target stays open.
