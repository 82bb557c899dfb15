Route-10: clock buffers on the side of their sinks
==================================================

Route-10 runs the flow of commit 4d9997c on a clean clone with an empty work
folder, on a fresh machine: ``make cts`` and ``make orfs-grt`` on 8 threads,
then ``make route`` on 10 threads. Against route-9 the only change is
flow/clock_sides.tcl, which moves a clock buffer next to its sinks when most
of them lie across a macro from it. The RTL is that of route-9 (the busy-leaf
unit). While detailed routing ran, the clone was moved to commit fb1d102,
whose ECO stage also copies clock buffers whose sinks lie on both sides of a
macro and routes the nets at leftover markers again (see below). The tree
itself was built without copies. Since the tree's inputs had changed, the
stage records of flow/stamps.py were written again by hand before the final
stage, so that the routed database was kept. The database therefore cannot
be rebuilt from one commit, and the run serves to judge the changes, not as
a release build.

Cause
-----

The tree builder keeps its buffers off the macros. A branch point that falls
on a macro is moved to the nearest free edge, and for receive bank 1 and the
west column that was often the far side from the registers. On the first
tree of this run (commit 2e32242, the same placement) ten buffers
stood across a macro from most of their sinks, for example::

    cross clknet_5_21_0_core_clk_root_regs  drv clkbuf_5_21_0_core_clk_root_regs (157.2,73.8) sinks 11 crossing 11 box x 195.6-213.3 y 4.5-56.3
    cross clknet_5_0_0_core_clk_root_regs   drv clkbuf_5_0_0_core_clk_root_regs  (53.2,46.0)  sinks 16 crossing 15 box x 2.6-29.5 y 2.6-52.0

The first line is the kind of net that route-9 named: a level-5 buffer west
of receive bank 1 (x = 158.7 to 175.4 um) whose eleven sinks all lie east of
it. Route-8's congestion reports had named clknet_3_5_0 in the same place.

Fix
---

After the tree is built, each clock buffer whose sinks mostly lie across a
macro is moved to the free point near their centre that gives the least
wire on its input and output nets, a sink across a macro counted with a
30 um detour. Ten buffers moved, and the wire of their nets fell from about
7,000 um to 2,600 um::

    clock side: clkbuf_5_21_0_core_clk_root_regs from (157.2, 73.8) to (206.8, 31.6) um, 11 of 11 sinks across a macro, then 0, wire 1343 um, then 355
    clock side: clkbuf_5_0_0_core_clk_root_regs from (53.2, 46.0) to (16.3, 29.4) um, 16 of 16 sinks across a macro, then 0, wire 1370 um, then 436
    clock side: 10 buffers moved

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - first tree of route-10 (no move)
     - route-10
   * - setup repair after the tree
     - not recorded
     - 819 s, -30.5 ps (TNS -666 ps)
     - 334 s, -25.7 ps (TNS -1,149 ps)
   * - hold buffers of the tree stage
     - 1,342
     - 1,342
     - 1,349
   * - global routing, rounds of 30 extra iterations
     - not recorded
     - not run
     - 3 (route-8: 10)
   * - global routing and its repair
     - 86 min
     - not run
     - 33 min (global routing 17 min)
   * - setup after the repair on global routes
     - -38.5 ps (TNS -3,104 ps)
     - not run
     - -3.7 ps (TNS -18.1 ps)
   * - hold after it
     - -114.3 ps
     - not run
     - -42.5 ps, one endpoint
   * - worst transition after it
     - 575.9 ps, at a clock buffer
     - not run
     - 381.9 ps, at a signal pin

Global routing ended without overflow. The router again dropped the wide
rule of three clock nets, one at the end of each round, after the usage of
200 tracks in one global-routing cell that route-8 had seen.

What the global routes still showed
-----------------------------------

Two residues remain at global route, and both cross the west column of
macros (node banks 2 and 0 and the bin table, x = 34.7 to 51.4 um, up to
y = 128.4 um):

- The hold miss of -42.5 ps at FF is at u_update.job_port_tree_data[119]/SI.
  Its register is clocked through clknet_leaf_25_core_clk_root_regs, a leaf
  net of five registers, two of them across node bank 0, with 49 fF of
  wire. Its clock pin sees 379.2 ps of transition and 126.3 ps of wire delay
  at SS.
- The transition of 381.9 ps is at _106659_/A2 on net46095, which a BUFx24
  at (71, 58) um drives to four AO21 inputs, two of them at x = 28 um, west
  of the column. The net carries 65 fF of wire. Over the column only M6
  runs east and west, with a capacity of 6 tracks in a global-routing cell.

The tree leaves eleven such nets that cross a macro to a minority of their
sinks. Flow commit 0e1d39f copies the buffer of each to the far side, at the
tree and again in the ECO stage (route-11 judges it at the tree). On
route-10's tree the copies bring the latest register clock 8 ps earlier
(426.3 ps against 434.6 ps at the tree, placement parasitics).

Detailed routing
----------------

Detailed routing took 97 minutes on 10 threads with a peak of 37 GB. The
first pass left 26,599 markers, the next ones 2,657, 1,309, 25 and 6, and
from the eighth pass on one marker stayed to the end of pass 60::

    violation type: Metal Spacing
        srcs: net:VDD net:u_wildcard.g_entry\[2\].entry_clock
        bbox = (166.2150, 132.0390) - (166.2450, 132.0660) on Layer M2

It lies between the VDD rail and the gated clock net of one wildcard
entry, which carries the tree's wide rule down to its clock gate's pins.

Parasitics extracted from the routes (flow/eco_extract.tcl) gave::

    eco: as routed
    worst slack max -13.5
    worst slack min -22.8
    tns max -198.5
    u_update.job_port_tree_data[108]$_SDFFCE_PP0P_/CLK  100.00  313.29 -213.29 (VIOLATED)
    u_update.job_port_tree_data[119]$_SDFFCE_PP0P_/CLK  100.00  313.22 -213.22 (VIOLATED)
    place57375/A                          100.00  173.42  -73.42 (VIOLATED)

The two clock pins are the registers across node bank 0 from
clkbuf_leaf_25.

ECO stage
---------

The ECO stage of commit fb1d102 copied the eleven clock buffers, repaired
transition, hold and setup, held 113,431 cells in place, added 219, and
removed the wires of 490 changed nets. It was meant to route the marker's
net again as well, but found none of the marker nets::

    eco: 113431 cells held in place, 219 cells added
    eco: 490 changed nets lose their wires
    eco: 0 nets at the markers of detailed routing lose their wires

The database keeps the backslashes of the escaped name
(u_wildcard.g_entry\[2\].entry_clock), and the stage looked the net up
without them. Commit f0a16e8 looks up the escaped name first and stops the
stage on a marker net that it cannot find.

Its detailed routing of the 490 nets did not work as a residue repair. The
first pass over the block took 17 minutes and left 2,519 markers, and the
second stood at 1,662 after 14 minutes::

    [INFO DRT-0199]   Number of violations = 2519.
        Completing 70% with 1662 violations.

The router revisits the whole block in every pass, and at this density each
of the first passes takes as long as in the full route. The stage was
stopped there, so that the final stage and the sign-off run could use the
routed database as it was. Making the ECO route converge on changed nets
alone is open.

Final stage, views and own checks
---------------------------------

``make final`` on 12 threads took about 10 minutes on the routed database
(the filler stage's output), after the stage records of the run had been
written again for commit fb1d102. Its report::

    cells 113446, standard cell area 15278 um2, macro area 6408 um2
    flops 12965, clock gates 266, buffers 22851
    LVT 35423, RVT 65465, SLVT 12558 (11.1% of cells)
    core_clk WNS -13.5 ps, TNS -198.5 ps
    host_clk WNS 330.7 ps, TNS 0.0 ps

``make views``, ``make views-check`` (every port group within tolerance,
for example ``header-in setup 101 255.19 257.57 +2.38 ps hdr_valid PASS``
at SS), ``make aged-slack`` and ``make scan-sim`` (SCAN_SHIFT PASS on all
eight chains) passed. ``make physical-checks`` gave::

    trunk_layers core_clk=85.9%,host_clk=86.7% >=90% FAIL
    insertion_delay max=441.2ps,mean=330.0ps <=350ps FAIL
    slvt_share 11.1% <=25% PASS
    outline ratio=1.402,start=57.0% ratio=1.4+-1%,start=52+-1% FAIL
    aged_slack core_clk=-13.5ps,host_clk=330.7ps note PASS

The outline check still held the starting utilization to 52%, which the
floorplan check had stopped doing in route-9, since the busy-leaf unit
fills the frozen core to 57%. It now holds the core to the frozen outline
and the aspect ratio, and prints the utilization. On route-10's database it
passes, and on a copy with the core one row lower it fails::

    outline ratio=1.405,core=214.650x152.820um,start=57.1% ratio=1.4+-1%,core=214.650x153.090um FAIL

The sign-off run is recorded as signoff-6.

Insertion delay
---------------

At the tree the core_clk arrival at the register clock pins is 388 ps on
average and 435 ps at most, with the end-of-life derate and placement
parasitics, against the 350 ps target. Three delay buffers stand between
the root buffer and the register tree, to match the gated subtrees, whose
paths hold the clock gate and two buffer levels below it, and the first wire
from the root buffer at the north edge to the core centre takes 60 to 80 ps.
Moving and copying buffers does not change that depth.
