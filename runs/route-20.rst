Route-20: the catch of short core resets, with slow clock nets handled at the tree
===================================================================================

Route-20 builds the RTL of commit dc32f91, which adds the host-side catch of
a short core reset (reset-3) to the mends of route-18, with the flow of
commit 06e762e. It is ``make synth``, ``floorplan``, ``place``, ``cts`` and
``make signoff`` on 14 threads in a clean clone. It was stopped in the
repair rounds on the global routes, because one read-data net of receive
bank 1 left setup more than 400 ps short and the repair did not move it.

Slow clock nets at the tree
---------------------------

Route-18 failed sign-off on one clock net of the tree's east half, which
read 161 ps on the placement estimate of the built tree and 177 ps as
routed, against 100 ps. The ECO on the routed block that split it did not
finish its detailed routing (route-18). Commit 43b4187 therefore judges the
clock nets in flow/clock.tcl, right after the tree is built, and gives a
net over the limit a buffer for each half of its loads. On route-17's tree
one round took that net to 57.7 ps and its halves to 57.6 and 54.2 ps. The
split that the ECO uses, with a buffer for the far half only, still left the
net over after three rounds, because the driver sat between the halves.

The first tree of route-20 had no net over 100 ps, but its leaf-level nets
``clknet_5_10_0`` and ``clknet_5_9_0`` read 97.0 and 94.6 ps, and route-18's
worst net had read 10% more as routed than on this estimate. The run was
stopped at the start of global routing, and commit 06e762e judges the nets
from 85 ps. A net with a BUFx12f driver first gets a BUFx16f, which keeps
the number of buffers above every load, and a net still over is split. The
tree stage of the second start printed::

    clock: clknet_5_2_0_core_clk_root_regs, driver clkbuf_5_2_0_core_clk_root_regs to BUFx16f_ASAP7_75t_L, 86.4 ps to 63.7 ps
    clock: clknet_5_10_0_core_clk_root_regs, driver clkbuf_5_10_0_core_clk_root_regs to BUFx16f_ASAP7_75t_L, 97.0 ps to 81.2 ps
    clock: clknet_5_9_0_core_clk_root_regs, driver clkbuf_5_9_0_core_clk_root_regs to BUFx16f_ASAP7_75t_L, 94.4 ps to 80.1 ps
    clock: clknet_5_11_0_core_clk_root_regs, driver clkbuf_5_11_0_core_clk_root_regs to BUFx16f_ASAP7_75t_L, 85.1 ps to 71.0 ps
    clock: clknet_1_0_0_core_clk_root, driver clkbuf_1_0_0_core_clk_root to BUFx16f_ASAP7_75t_L, 112.4 ps to 98.9 ps
    clock split 1: clknet_1_0_0_core_clk_root, 9 loads; BUFx16f_ASAP7_75t_L clock_split_0 at (138.2, 122.8) takes 4 of them
    clock split 1: clknet_1_0_0_core_clk_root, 9 loads; BUFx16f_ASAP7_75t_L clock_split_1 at (74.9, 101.4) takes 5 of them

No clock net was left over 85 ps. In a first version the driver's master
was swapped through the database alone, and the net kept the old cell's
slews through the next estimate. The stage now uses ``replace_cell`` and
reads the net's slews at once. Whether the nets stay under 100 ps as routed
is not known, since the run did not reach detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 14 threads
     - result
   * - synthesis
     - 4.4
     - 99,957 cells, 14.9% SLVT
   * - placement
     - 21
     - setup -72.5 ps on 18 endpoints after repair (route-17: -22.6 ps on
       12); legalized HPWL 739,086 um (route-17: 703,616)
   * - clock tree
     - 45
     - setup -49.0 ps on 16 endpoints, hold +10.0 ps (route-17: -42.3 ps
       on 12)
   * - first global route
     - 43
     - no overflow, 1,177,487 um (route-17: 1,054,760 um); the rule of four
       clock nets dropped
   * - repair on the global routes
     - stopped after 104
     - see below

The RTL differs from route-17's by two flops, but synthesis and global
placement came out differently: the placed wire is 5% longer and the
global routes 12% longer.

Global routes
-------------

Before the repair and after its first round::

    global routes: before the repair
    pins over the transition limit: 2778
    worst slack max -546.9
    worst slack min -56.7
    tns max -339746.1
    global routes: after the first repair
    pins over the transition limit: 242
    worst slack max -429.3
    worst slack min 7.0
    tns max -25840.7

Route-17 read 777 pins over and -134.0 ps before the repair, and route-13
910 pins over and -564.9 ps. Route-20's first round inserted about 5,600
buffers for transition alone and left setup 429 ps short. The setup repair
of the second round stayed at -422.7 ps on
``u_busy_leaf.leaf_tail_data[104]`` and ``u_update.tail_data[104]`` for more
than 2,400 moves, and the run was stopped there.

A global route of the tree's database in a session of its own (same
layers and adjustments, no useful skew step and no repair) shows the cause
of the worst endpoints::

    u_node_store.u_receive_bank1.u_macro/rd_out[104] (fakeram_256x128)   93.7 fF   261.9  580.9
    place60980/Y (BUFx2_ASAP7_75t_L)                                      9.3 fF   874.1 1454.9
    u_update.tail_data[104]$_DFFE_PP_/D                                                1553.6
    slack -221.1

The read-data pin lies at (158.7, 2.2) um on the south edge of the die, and
the placement repair put its only buffer at (177.8, 74.8) um beside the
loads. The global route of the 92 um between them is 239 guides long and
loads the memory's output with 93.7 fF, so 874 ps pass on the wire before
the buffer. No repair on the global routes moves that buffer back to the
pin. The worst path of that session (-357.2 ps) is of the same kind: a
BUFx2 after ``u_busy_leaf.head_data[86]`` drives 60.8 fF at 261 ps of
transition.

A second session of its own took the tree's database, put a BUFx4f 1.5 um
outside the memory at each of the 481 memory output pins (of 604) whose
nearest load lay 15 um or more away, legalized, and routed globally with
the same settings. The buffer took the load off the memory pin, but its own
net carried the same wire::

    u_node_store.u_receive_bank1.u_macro/rd_out[104] (fakeram_256x128)    1.5 fF   261.9  579.9
    pin_buffer_43569684/Y (BUFx4f_ASAP7_75t_L)                          93.6 fF    41.3  621.2
    _139712_/Y (AO21x1_ASAP7_75t_R)                                                1092.0 1713.2
    slack -545.8

Worst setup before any repair read -545.8 ps against -357.2 ps without the
buffers, with 2,387 pins over the transition limit against 2,564. The cost
lies in the global route of the 92 um from the south edge of receive bank 1
to its readers, not in the driver, so a buffer at the pin does not cure it.
The next layout must look at that route (the congestion map around the
memory's pins and the guides of the net) before its repair rounds.

Not done
--------

* Detailed routing, the ECO stage, the views and sign-off of this RTL.
* Whether the clock nets handled at the tree stay under the limit as
  routed, and the port skew of this tree.
* A cure for the long global route of the memory read-data nets. The
  placement of this RTL is 5% longer than route-17's with the same
  floorplan and settings, and a buffer at the memory pin did not help.
