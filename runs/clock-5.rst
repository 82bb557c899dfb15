Route-12's clock tree by subtree and by layer: clock-5
======================================================

Clock-5 reads route-12's final database (``6_final.odb`` of the release 1.0
build, commit 176f10a) with two scripts and runs no flow step. It answers
where route-12's insertion delay and the trunk wire below M6 come from, the
two clock targets that stay open (signoff/pending, insertion_delay and
trunk_layers).

Insertion delay, skew and transition by subtree
-----------------------------------------------

``scripts/report_clock_subtrees.tcl`` (``make clock-subtrees``) groups the
core clock's sinks by the clock gate above them, a gate and its clones
counting as one subtree, and reads their arrivals at SS with the
end-of-life derate on the parasitics that the insertion-delay check
extracted from the routing::

    subtree                                      gates   pins mean late  max late  over min early    skew max tran
    registers                                        0   6193     334.1     353.0    69     245.5    58.2     60.8
    SRAM clock pins                                  0      8     341.4     354.0     2     264.4    36.5     52.0
    u_descent.g_context\[1\].g_gated.u_context_gate.u_cell    22    669     331.5     353.4   142     237.0    63.7     25.8
    u_descent.g_context\[2\].g_gated.u_context_gate.u_cell    23    669     330.1     368.0    55     237.0    78.4     25.0
    u_descent.g_context\[3\].g_gated.u_context_gate.u_cell    26    669     338.0     366.8   184     236.1    78.4     24.9
    u_descent.g_context\[4\].g_gated.u_context_gate.u_cell    19    669     329.8     360.8   166     221.9    89.3     22.1
    u_descent.g_context\[5\].g_gated.u_context_gate.u_cell    20    669     325.9     358.2   164     237.9    67.0     29.3
    ...
    all                                                 12162     329.2     368.0   782     217.6    98.4     60.8

The 24 wildcard entries' subtrees (140 gates, 109 pins each) lie between
291.8 and 332.8 ps on the mean and 326.8 and 348.3 ps at the latest pin,
with no pin over 350 ps, 16.0 to 75.8 ps of skew and at most 30.7 ps of
transition. "over" counts the late arrivals above the 350 ps limit, and
skew is the spread of the late arrivals within one subtree. Transition is
read at SS here; sign-off judges clock transition at TT, where route-12
reads 47.3 ps at worst.

Three findings follow from the table.

- The limit is missed across the tree, not at a few pins: 782 of 12,162
  clock pins are over 350 ps, in every subtree but the wildcard entries',
  and the ungated registers and the SRAM clock pins are among them. The
  subtrees are balanced against each other to within 16 ps on the mean
  (325.9 to 341.4 ps, the wildcard entries aside), so the whole tree sits
  late. The tree builder pads the register tree by 90 ps at its root to
  match the tree of the clock gates and SRAM clock pins (clock-4), so the
  depth of that tree sets the level of all of them.
- The gated lookup contexts' subtrees have the largest spread, 63.7 to
  89.3 ps over their 19 to 26 clones each, and hold the latest pins
  (368.0 ps in context 2), so the latest pin depends on the spread within
  them as well as on the level of the tree.
- The ungated registers see up to 60.8 ps of transition at SS, against at
  most 30.7 ps in the gated subtrees.

Trunk wire below M6
-------------------

The trunk check counts the wire of every net from the root to the last
buffer level by layer. Route-12's core-clock trunk has 621 nets and
9,899.1 um of wire, of which 1,343.3 um lie on M2 to M5. Split by the
length of each straight piece of wire:

.. list-table::
   :header-rows: 1

   * - pieces below M6
     - count
     - length
   * - under 0.5 um
     - 7,124
     - 629.7 um
   * - 0.5 to 1 um
     - 301
     - 202.7 um
   * - 1 to 2 um
     - 132
     - 179.0 um
   * - 2 to 5 um
     - 67
     - 200.4 um
   * - 5 to 10 um
     - 15
     - 95.8 um
   * - 10 um and more
     - 3
     - 35.5 um

The pieces under 1 um, 7,425 of them and 832.4 um in all, about 0.1 um
each and three for each of the trunk's 2,366 pins, are the steps of the
via stacks that take the pins up to M6. The pieces of 1 um and more,
510.4 um on 133 nets, are runs between the pins of one net, most of them on M4 and M5 within the
register tree's nets of 10 to 23 pins (``clknet_5_*_core_clk_root_regs``,
up to 47.9 um on one net) and the gate tree's leaf nets of 13 pins
(``clknet_leaf_*_core_clk_root``). With every such run on M6 and M7 the
share would be 91.6%; the via-stack steps alone cost 8.4 points. The
target therefore needs both: the runs moved up, and fewer trunk pins, that
is fewer and larger buffer levels in the trunk.
