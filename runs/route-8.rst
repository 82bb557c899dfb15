Route-8: placement padded for pin access, and ``make signoff`` from a clean clone
================================================================================

Route-8 runs ``make place`` and then ``make signoff`` with ``NUM_CORES=12``
on a clean clone of commit d2b71a7, with an empty work folder and an empty
HOME. Against route-7 the placement keeps one free site beside SDFHx1,
OA211x2, AO21x1 and BUFx12f in every stage that legalizes
(flow/padding.tcl), synthesis leaves out the AO and OA cells with five or
more inputs (flow/dont_use.mk), and the target density is 0.56 instead of
0.62. The RTL is the frozen RTL. Route-7 had shown that the first
detailed-routing pass left 27,485 markers, most of them at the pins of those
masters and in the two macro channels, and that the second pass would take
about two and a half hours.

Synthesis and placement
-----------------------

Synthesis took 6 minutes and gave 85,787 cells, 1,499 more than place-13's,
since the AO and OA functions left out now take two cells. Placement took
24 minutes, 10.5 of them in global placement. The stage report
(flow/report.tcl)::

    cells 93477, standard cell area 12775 um2, macro area 6408 um2
    LVT 28132, RVT 57863, SLVT 7482 (8.0% of cells)
    core_clk WNS -0.7 ps, TNS -0.7 ps
    host_clk WNS 391.4 ps, TNS 0.0 ps
    clock gates: 225 clones of 37 gates, all ICGx3_ASAP7_75t_R

The flow's own checks, the floorplan check, ``signoff run --early`` and the
scan shift simulation passed on the placed database (lock, placement, sdc,
exceptions and constrained, and SCAN_SHIFT PASS on all eight chains).

Clock tree and global routing
-----------------------------

The tree took 8.5 minutes. Its hold repair found 1,940 endpoints and
inserted 2,077 buffers. Pin access before global routing took 76 seconds
on 12 threads (15 minutes in route-7 on 8 threads).

Global routing took 65 minutes and ended without overflow after 292 extra
iterations, in rounds of 30. At the end of each round the router dropped
the non-default rule of one clock net, ten in all::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_5_0_core_clk_root_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_descent.g_context\[1\].context_clock_clone8
    [INFO GRT-0018] Total wirelength: 886173 um

Its congestion reports name single clock nets with a usage of 200 against a
capacity of 14 to 20 in one global-routing cell, for example::

    violation type: Horizontal congestion
        srcs: net:clknet_3_5_0_core_clk_root_regs
        comment: capacity:14 usage:200 overflow:186
        bbox = (155.6100, 68.4000) - (156.1800, 68.9700) on Layer -

That net joins five BUFx12f at x = 155.3 to 156.5 um, beside the west edge
of receive bank 1 at x = 158.7 um. Every such net is held to M6 and M7 with
the tree's wide rule, and near a macro those layers carry the macro's supply
straps. A trial of global routing alone on the same tree (grt-s, on one
thread), with the rule removed from the 376 clock nets shorter than 10 um,
dropped the rule of a longer net in its first round and named two more,
among them ``clknet_3_5_0_core_clk_root_regs``, in its next congestion
report before it was stopped. The short nets are therefore not the cause. Keeping the tree's buffers
out of the strips beside the macros, or allowing the trunk onto M4 and M5
there, is the next change to judge at global route.

The repair on the global routes then took 16 minutes::

    [INFO RSZ-0034] Found 397 slew violations.
    [INFO RSZ-0038] Inserted 825 buffers in 392 nets.
    [INFO RSZ-0094] Found 397 endpoints with setup violations.
    [INFO RSZ-0051] Resized 182 instances: 33 up, 0 up match, 0 down, 149 VT
    [INFO RSZ-0046] Found 270 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 332 hold buffers.

Setup reached +0.03 ps before the hold repair. The hold buffers and their
legalization then left -14.6 ps, and one pin (``wire52952/A``) at 165.4 ps
of transition.

Detailed routing
----------------

Detailed routing took 2 hours 24 minutes (23.3 h of CPU, 35.0 GB at its
peak) and ended after its 60th pass with 3 markers.

.. list-table::
   :header-rows: 1

   * - pass
     - route-7 markers
     - route-8 markers
     - route-8 time
   * - 0
     - 27,485
     - 23,831
     - 28 minutes (5.0 h of CPU, 31.4 GB)
   * - 1
     - stopped at 10% after 15 minutes
     - 2,181
     - 42 minutes (7.8 h of CPU, 35.0 GB)
   * - 2
     -
     - 1,098
     - 25 minutes
   * - 3
     -
     - 22
     - 14 minutes
   * - 4 to 5
     -
     - 4
     - 2 minutes
   * - 6 to 60
     -
     - 3
     - 34 minutes

The first pass's markers by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    152      0     37      0     33      0     71      0
    EOL                  0   1269      0    151      0     73      0      9      0     13      0      2
    Metal Spacing      203    547      0    457      0    158      0     30      0     99      0     31
    Recheck             20   5106      0   3155      0    732      0    104      0     18      0      1
    Short                0   1834     77    327      8    124      2     26      6     91      1     24
    eolKeepOut           0   7902      0    550      0    301      0     30      0     51      0      6

End-of-line keep-outs on M2 fell from 10,254 to 7,902 and the first pass
took 32% less CPU. The second pass left 2,181 markers::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     51      0     12      0     10      0     16      0
    EOL                  0    181     18      0     23      0      1      0      0      0      0
    Metal Spacing       91     41    117      0     27      0      6      0      7      0      8
    Recheck             14    281    166      0     22      0      2      0      0      0      0
    Short                0     61     48      0     15      0      1      0      1      0      0
    eolKeepOut           0    813     64      0     81      0      3      0      0      0      0

The three markers that no pass could clear are the same spacing on M4 at
three macro abutments::

    violation type: Metal Spacing
        srcs: inst:u_node_store.u_node_bank0.u_macro net:u_node_store.u_bin_table.read_data\[0\]
        bbox = (51.3640, 86.1600) - (51.3880, 86.2080) on Layer M4

In each, ``rd_out[0]`` of the upper macro is its lowest pin, 0.048 um above
the macro's lower edge (the kit's abstract), and the macro below ends at that
edge with an obstruction over all of M1 to M4, so the pin and the wire on it
lie 0.048 um from that obstruction, closer than M4's spacing. The bin table over node bank 0,
node bank 0 over bank 2 and bank 1 over bank 3 abut this way. A gap of a
fraction of a row between stacked macros, too narrow for a row, would leave
room for it.

ECO stage
---------

On the extracted routes the ECO stage found core_clk setup at -11.0 ps
(TNS -60.4 ps), hold at +3.1 ps and pins over 100 ps of transition, the worst
at 153.7 ps. Its repair inserted 17 buffers on 19 nets, 137 hold buffers and
resized 8 cells, and it took the wires off 324 nets::

    eco: 98959 cells held in place, 154 cells added
    eco: 324 changed nets lose their wires

Its detailed routing then counted 1,278,444 markers at 30% of its first
pass, against 3 on the database that it had loaded. The stage extracts the
routed block at its start, and signoff-5 showed that a database written after
extraction has lost the router's patches, so the router of this session most
likely saw the whole block without them. This was not confirmed. The stage
was stopped after 16 minutes, its result was replaced by the routed database
(``5_4_eco.odb`` a copy of ``5_route.odb``), and ``make signoff`` was started
again in the same work folder, where every stage before it was current.
Detailed routing of the ECO stage has to run in a session that has not
extracted, or on a database read again after the repair.

Finishing, views and aged slack
-------------------------------

From the routed database, the finishing stage, ``make views`` and
``make views-check`` ran. The final report (flow/report.tcl)::

    cells 98964, standard cell area 13502 um2
    SLVT 8.2% of cells
    core_clk WNS -11.0 ps, TNS -60.4 ps
    host_clk WNS 380.9 ps

``make views-check`` passed: the LEF read in OpenROAD after the kit's
technology LEF, and both models held to the netlist, SPEF, SDC and derates
at their own corner, with the model written with the slow corner's delays
failing as it should. The views in ``views/`` are the ones that this run
wrote.

The clock tree arcs of the models give this insertion, from the clock pin
to the registers, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, end-of-life derate
     - FF
   * - ``core_clk``
     - 193.7 to 343.4
     - 122.7 to 213.3
   * - ``host_clk``
     - 142.1 to 185.8
     - 85.3 to 108.5

``make aged-slack`` on these views gave, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - setup at SS, end of life
     - setup at SS, without aging
     - taken by aging
     - hold at FF
   * - func
     - ``core_clk``
     - -11.0
     - +33.6
     - 44.6
     - +7.4
   * - func
     - ``host_clk``
     - +380.9
     - +403.5
     - 22.6
     - +6.9
   * - shift
     - ``core_clk``
     - +8863.8
     - +8906.6
     - 42.8
     - +7.4
   * - shift
     - ``host_clk``
     - +7789.3
     - +7799.9
     - 10.6
     - +14.3

The sign-off run had passed design, grid and bench when the machine that ran
it was shut down. No sign-off result of route-8 exists, and its routed
database, GDS, netlist and SPEF were lost with the work folder. The
integration notes' section Aged slack therefore kept route-6's figures
until route-10, since its generator reads the netlist and SPEF as well as the
committed views.
