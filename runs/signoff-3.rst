Whole sign-off run on the first routed database
===============================================

Signoff-3 is ``signoff run signoff/tagmatch.toml -j 6 -D work=build/flow-g``
on route-3: the frozen RTL synthesized, placed (place-9) and given its
clock tree by the flow of commit 1166914, then routed by that of commit
d1e0686 with the first detailed-routing pass only. It is the first sign-off run with wires, extracted
parasitics and a GDS with its routing. It ran beside another detailed route
and took 72 minutes. It was not recorded (no ``--record``): the open items of
that time still described the unrouted trial, so several checks that now
pass failed on their rows, and the run served to rewrite them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, grid, structure, design, macros
     - pass
   * - bench (15 runs), coverage, mutants, goals
     - pass (572 results, 125 posts, latency 11)
   * - gatesim (22 items), equiv, crossings (6 items)
     - pass
   * - parasitics, corners, sdc, exceptions, constrained, power
     - pass; power 60.9 mW on the workload
   * - slack
     - fail: core_clk setup -191.1 ps at SS on 644 of 37,175 endpoints
       (58.4 ns in all); hold -66.7 ps at SS, -94.7 ps at FF on scan inputs
   * - clocks
     - fail: port-register skew 94.3 ps at SS against 55.6 ps (6 of 1,068);
       clock transition 58.2 ps at TT on 3 flop pins
   * - electrical
     - fail: 696 pins over 100 ps of transition at SS, worst 384 ps at the
       leaf buffers of context 2's gated tree; 7 scan_in ports without a
       buffer
   * - ir
     - fail: 13.0% on VDD, 14.8% on VSS, against 3%
   * - routing
     - fail: 37 of 40 rule items, 10,107 end-of-line keep-outs on M2 among
       them
   * - drc
     - fail: 14 rules in the 71 windows read, spacing and bends on M2 to M7
   * - lvs
     - fail: 1,449 shorts, one of which joins VDD and VSS
   * - rtl
     - fail: 3,942 of 12,096 registers' next states differ (the packed
       memory words, see place-10)

The worst setup path::

    fail setup/func/SS: -0.1911 ns (at least 0), u_descent.oldest[1]$_SDFF_PN0_/QN to u_descent.g_context[5].pending_memory_q[3]$_DFFE_PP_/D; 644 of 37175 endpoints miss, by 58.4 ns in all

The hold misses all end on scan inputs (``SI``) of flops in a different
gated subtree from their chain predecessor; the ECO stage, which repairs
hold on the routed database, did not run.

The IR drop is not one weak spot. The best node of VDD sits 32 mV below the
feed points and the median 47 mV, with the worst, 91 mV, at the payload
memory in the south-east corner (ir/VDD.voltage.csv of the run). The grid
from M1 to M9 is too resistive for the 60.9 mW of the workload.

The flow's own report of the same database read +39.3 ps of core_clk setup
slack (flow/report.tcl), because its extraction gave the vias no resistance
and reached only one corner. With flow/extract.tcl it reads -191.1 ps, the
same as sign-off.

Not checked
-----------

The ECO stage, later detailed-routing passes and the hand-off views.
