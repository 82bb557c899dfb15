Route-18: the mends, routed, with clock repairs on the routed block
===================================================================

Route-18 builds the RTL of commit a391fb1, which holds every mend of the
faults found in release 1.0, with the flow of main. It continues route-17's
work folder from its global routes: route-17 had built synthesis,
placement, the clock tree and the global routes with the same inputs as
main at commit fb169f5 (flow/global_route.tcl is that of 86fc298; every
other file of rtl/, constraints/ and flow/ is that of a391fb1), and was
stopped at the start of detailed routing. The work folder was copied under a
fresh clone of fb169f5, the stamps were recorded for the results that
existed (``python3 flow/stamps.py record``, so each stamp is the hash of the
clone's own inputs), and ``make signoff NUM_CORES=14`` went on from detailed
routing.

The first copy redid synthesis: synthesis's ``clock_period.txt`` had no
stage prefix, so the stamps left it older than the constraints, and the
results were dated ten seconds back, before the fresh clone's own files.
Commit fb169f5 mends both in flow/stamps.py, and the run was started again
from an unchanged copy.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 14 threads
     - result
   * - synthesis to global routing
     - (route-17)
     - setup 0.0 ps after the setup and hold round, -39.2 ps after the last
       transition round; 14 pins of one clock net over the transition limit
   * - detailed routing
     - 61
     - no marker after 7 iterations (26,729, 2,816, 1,475, 56, 1, 1, 0),
       38.1 GB peak
   * - ECO stage of commit fb169f5 (setup swaps)
     - 10
     - setup -41.4 ps as routed, +0.1 ps after the swaps; hold +6.9 ps
   * - final stage and views
     - 20
     - GDS, abstract, Liberty models, netlist, SPEF and SDC

The final stage's report of the block before the clock repairs::

    cells 119262, standard cell area 15773 um2, macro area 6408 um2
    flops 12982, clock gates 256, buffers 27496
    LVT 39594, RVT 65890, SLVT 13778 (11.6% of cells)
    core_clk WNS 0.1 ps, TNS 0.0 ps

First sign-off of the routed block
----------------------------------

``make signoff``'s own sign-off run on this block (signoff-15, commit
fb169f5) ended::

    FAIL  rebuilt      3 of 7 items passed
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst clkbuf_leaf_13_core_clk_root/A 0.1773 ns (at most 0.1)
    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.064494 ns (at most 0.05555),
             u_descent.g_context[2].pending_address_q[4]$_DFFE_PP_/CLK at 0.2133, mean 0.2778;
             25 of 1081 port registers over
    SIGNOFF FAIL tagmatch (not signed off): 24 passed; failed: clocks, electrical, rebuilt; open: goals

Setup (+0.1 ps), hold (+8.6 ps at FF), routing, DRC, LVS, the bench,
equivalence, crossings, gate-level simulation and power passed. The
committed views are release 1.0's, so ``rebuilt`` was bound to fail.

Signal transition: one clock net. ``clknet_1_1_0_core_clk_root`` drives
eleven leaf buffers and a delay buffer of the east half from
``clkbuf_1_1_0_core_clk_root`` at (146, 86) um. Its loads spread from
(145, 10) to (206, 146) um, and its route is 360 um long, 171 um of it on
M5 and 40 um on M4, with no non-default rule. Its far pins read 177.3 ps
at SS and 162.9 ps at TT. The sibling net of the west half has three
loads and 40 um of wire. The repair on the global routes touches only signal
nets, so the net came through unchanged from the tree stage.

Port skew: two lookup contexts. The header capture registers of lookup
contexts 2 and 5 (clock gate clones 4 and 16) sit behind
``clkbuf_leaf_1_core_clk_root`` at (54, 104) um, the first leaf of the west
half, and reach their clock at 206.8 to 222 ps at SS against the port
registers' mean of 277.8 ps. 99 registers are earlier than the window's
edge, 25 of them on port paths.

ECO stage with the clock repairs
--------------------------------

Commit 6ff279f adds both repairs to the ECO stage, as scripts on the routed
block: flow/eco_clock.tcl splits each clock net with a pin over the limit,
repairs hold back to the routed block's worst slack and routes the changed
nets; flow/port_skew.tcl, in the swap stage, swaps the clock buffers above
early port registers to a slower flavor. The route stage's inputs changed
only in the ECO scripts, so in the same clone the route stamp was recorded
again for the new inputs, the ECO results were removed, ``5_route.odb`` was
restored to the router's result (``5_3_fillcell.odb``), and
``make signoff NUM_CORES=14`` went on from there.

The port skew repair was tried first on the routed block in a session of
its own, on the flow's extraction::

    port skew: as routed, 1081 registers, mean 302.1 ps, earliest 235.5, latest 320.6, 25 over 55.6 ps
    port skew: round 1, clkbuf_leaf_1_core_clk_root to BUFx12f_ASAP7_75t_R
    port skew: after round 1, 1081 registers, mean 302.5 ps, earliest 246.6, latest 320.6, 2 over 55.6 ps
    port skew: round 2, clkbuf_0_u_descent.g_context\[2\].context_clock_clone4 to BUFx12f_ASAP7_75t_R
    port skew: after round 2, 1081 registers, mean 302.6 ps, earliest 254.2, latest 320.6, 0 over 55.6 ps
    port skew: 5 clock cells swapped to a slower flavor

Setup (-41.4 ps before the setup swaps) and hold (+6.9 ps) did not move.
The flow's timer reads each arrival about 9% later than sign-off does, and
its spread (66.6 ps) 2 ps wider, so its register set and its count of 25
match sign-off's.

The clock split, in both attempts below::

    eco clock: clknet_1_1_0_core_clk_root, 12 loads; BUFx12f_ASAP7_75t_L clock_split_0 at (184.0, 34.9) takes 6 of them
    eco clock: after the split, the split nets estimated from placement
    worst slack max -45.2
    worst slack min -18.5
    pins over the transition limit: 0
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 55 hold buffers.

The split buffer takes the six southern loads; on placement estimates for
the two split nets no pin is over the limit, and hold inside the east half
falls to -18.5 ps until 55 hold buffers bring it back to +6.9 ps. A first
trial that estimated every net from placement, not only the split ones,
read hold at -36.5 ps and 31 pins over, and inserted 449 hold buffers; the
stage therefore keeps the routed parasitics of every net whose pins are
unchanged.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - router
   * - commit 6ff279f: the new cells legalized with the routed ones free
     - 224
     - 1,426 markers after the first pass and 904 after the second, each
       pass about 12 minutes; in the third the router stopped on a pin of a
       routed cell (``[ERROR DRT-1231] Pin u_descent.path_node\[105\]$_DFFE_PP_/SE
       does not have access point``)
   * - commit 5e60947: the routed cells locked while the new ones are
       legalized
     - 56
     - 969 markers after the first pass and 883 after the second (about 15
       and 12 minutes); stopped in the third pass, since the stage and the
       views and sign-off after it could not end within the session

Legalizing the new cells with the routed ones free moved routed cells, and
their pins met the wires of nets that were not routed again. With the routed
cells locked, fewer nets are routed again, but the router's first passes
still leave nearly a thousand markers and take 12 to 15 minutes each, as it
takes the whole block through each pass.

Not reached in this record: the end of the ECO's detailed routing, the setup
swaps, the final stage, the views and sign-off of the repaired block. The
block of route-18 is therefore not signed off, and release 1.0 (route-13)
stays the release.

Next run
--------

Both faults could be mended before detailed routing, where the repair
rounds on the global routes and the one detailed route take care of the
timing and the wires. Route-19 tried that at the global routes: the clock
split worked there, the port skew swaps did not (run record route-19).
