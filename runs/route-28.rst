Route-28: the block of commit 1fb0845
=====================================

Route-28 is ``make signoff`` on 12 threads in a clean clone of commit
1fb0845, started with an empty build folder. Its RTL has every mend of the
README's section RTL since release 1.0, node leak included, and its flow
routes globally with resistance awareness and gives the post's leaf
decision registers (``leaf_case``, ``split_level``, ``new_node_needed``)
three buffers of useful skew on their clock leaf nets at the start of the
global-route stage.

On the synthesized netlist, timed at SS with the derate and ideal clocks,
these nine registers end the seven longest paths of the block: from a
receive bank's read data (261.9 ps of the macro's clock-to-output) through
the tail hash, its compare with the post's hash and the node count, 111.1
to 139.2 ps to spare without wires. The paths that start at them, into the
write group registers, have 275.6 ps (``new_node_needed``), 292.2 ps
(``leaf_case``) and 361.0 ps (``split_level``) to spare. Their least hold
slack at FF from other registers is 30.9 ps (``split_level[2]``, from
``depth_limit[2]``).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to the clock tree
     - 77
     - setup after placement -30.6 ps (TNS -174.7 ps, 12 endpoints) on
       ``u_update.spare_valid``; after the tree and its repair -48.1 ps
       (TNS -844.5 ps, 133 endpoints) on ``u_update.new_node_needed[0]``,
       which has no skew yet at that stage
   * - global route and its repair
     - 97
     - no overflow; M2 67.7%, M3 57.4%, M6 17.6%, M7 5.7% of the
       resources used. Useful skew: 5 buffers for the 12 spare row
       registers, 6 for the 9 decision registers. Before the repair setup
       -102.8 ps (TNS -16,305 ps), 270 pins over the transition limit;
       after the first round -10.6 ps and 36 pins; after the second
       -3.9 ps and 17 pins; after the transition round -35.6 ps and none;
       after the setup and hold round 0.0 ps and 15 pins; after the last
       transition round -17.3 ps (TNS -181.4 ps), no pin over, hold
       +10.0 ps
   * - detailed route
     - 104
     - no marker left after the passes; setup -12.3 ps (TNS -147.7 ps, 37
       endpoints) and hold +1.8 ps on the routed parasitics, worst on the
       address of receive bank 1, ``removal_port_receive_data`` and
       ``ahead_data`` in the update engine. The decision registers are no
       longer among the worst endpoints
   * - ECO stage and final
     - 24
     - no clock net over the transition limit (flow/eco_clock.tcl), no port
       register moved (flow/port_skew.tcl: 1,087 registers, 290.4 to
       369.0 ps at their clock pins, none over the limit), 30 cells swapped to a faster
       flavor: setup +0.1 ps, TNS 0, hold +1.8 ps; the final report and
       GDS
   * - sign-off and own checks
     - 64
     - views written and read back (``make views-check`` passes, largest
       differences 2.2 ps on an input and 5.4 ps on an output), aged slack,
       ``make physical-checks`` (insertion delay 396.8 ps max and 312.3 ps
       mean, trunk wire on M6 and M7 85.8% and 83.5%: both fail as listed;
       SLVT share 10.9%, outline and starting utilization 59.3% pass),
       ``make scan-sim`` (8 chains, 811 and 7 x 1,787 flops, no mismatch),
       ``make two-lists`` (fails as listed, with the figures of twolists-1
       and twolists-2). Its own sign-off run, signoff-16, was killed for
       memory while signoff-17 ran beside it

The nine decision registers sit on two clock leaf nets. Their three
buffers give them the latest clock pins of the block, up to 396.8 ps at SS
from the port driver; without them the latest pin is at 369.2 ps, in the
gated subtree of lookup context 2 (``make clock-subtrees``).

Sign-off
--------

Signoff-17 and signoff-18 are runs of record on the committed views of
route-28, in a clean clone of the commit that holds them, with the work
folder of route-28:

- setup at SS with the derate +0.1 ps (0.136 ps), hold +5.6 ps at FF,
  +13.4 ps at SS and +15.7 ps at TT, in mode func;
- signal transition: no pin over, worst 93.0 ps at SS; clock transition
  46.7 ps at TT; core_clk port skew 52.2 ps against 55.6 ps;
- static drop 1.69% (11.8 mV) on VDD and 2.47% (17.3 mV) on VSS, both at
  the payload memory; 65.3 mW at TT on the workload;
- 126,075 placed cells, 16,533 um2 of cells, 70.1% utilization, 13,324
  registers;
- routing: no open, short or marker; DRC: 0 violations in 71 of 352
  windows, 45,846 markers in 18 rules that stock blocks break too; LVS
  passes;
- the views equal the ones built (rebuilt).

Signoff-17 gave SIGNOFF FAIL, because its ``rtl`` check could not run:
the check's Yosys read had not finished after 15 minutes, while the
machine also ran signoff-16 (until the kernel killed it for memory) and the
flow's own checks. Signoff-18 repeated it on the idle machine and gave SIGNOFF OPEN with 27 checks passing, on the latency goal alone; its rtl check took 31.5 minutes. Signoff-18 wrote runs/signoff.csv.
