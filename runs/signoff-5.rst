Whole sign-off run of record on the routed block: signoff-5
============================================================

Signoff-5 is the sign-off step of ``make signoff`` in route-6:
``signoff run signoff/tagmatch.toml -j 10 -D work=build/flow --out
build/signoff/tagmatch --record`` on the final database of the frozen RTL
under the flow of commit 7f74053, with that commit's open items. It took 40
minutes and wrote its figures to runs/signoff.csv, the run of record. The
verdict is ``SIGNOFF OPEN``: 21 checks pass, and every failing one is on
the open list (routing, ir, drc, lvs, slack, clocks, electrical).

.. list-table::
   :header-rows: 1

   * - check
     - signoff-4 (route-4)
     - signoff-5 (route-6)
   * - lock, placement, size, structure, grid, design, macros, gatesim,
       equiv, crossings, rtl, parasitics, corners, sdc, exceptions,
       constrained, power, goals
     - pass
     - pass
   * - bench, coverage, mutants
     - pass: 572 results, 125 posts, latency 11; lines 98.5%, branches
       98.9%; mutants 26 of 30 and 19 of 20
     - the same
   * - slack, setup
     - -121.9 ps at SS on 343 endpoints (11.0 ns in all)
     - -9.6 ps at SS on 10 of 37,175 endpoints (26 ps in all), receive
       bank 0's read data to ``u_descent.g_context[3].inflight_q``
   * - slack, hold
     - -41.1 ps at FF (76 endpoints), -96.3 ps at SS in shift mode
     - pass in both modes at every corner; worst +4.4 ps (shift, FF, from
       ``scan_in[0]``)
   * - clocks
     - 59.3 ps of transition at TT at 8 flop clock pins
     - 85.7 ps of transition at TT at 7 flop clock pins of lookup context
       4's gated tree; core_clk port skew at SS 58.1 ps against 55.6 ps at
       8 of 1,068 port registers (pass at TT and FF)
   * - electrical
     - 526 pins over 100 ps at SS, worst 506 ps; 6 scan_in ports without a
       buffer
     - 701 pins over 100 ps at SS, worst 269 ps at the inputs of context
       3's leaf clock buffers; every port has its buffer
   * - ir
     - 13.0% on VDD, 14.8% on VSS
     - 4.3% on VDD (30.3 mV), 5.4% on VSS (37.9 mV), both worst at the
       payload memory
   * - routing
     - markers of the single detailed pass
     - the same, of the ECO stage's pass: 45 of 48 rule items fail, the
       largest M2 minimum area (21,642), M2 end-of-line keep-out (9,789)
       and M3 corner spacing (7,983)
   * - drc
     - 12 deck rules in the 71 windows read
     - 17 deck rules in the 71 windows read, 27,851 violations, the largest
       V1 enclosure by M2 (25,118) and M3 corner spacing (2,108); 14
       wires, vias or pins of the database missing from the GDS, all on M2
   * - lvs
     - 1,458 shorts
     - 1,340 shorts; the same 14 pieces missing from the GDS

The worst paths::

    fail setup/func/SS: -0.009553 ns (at least 0), u_node_store.u_receive_bank0.u_macro/rd_out[70] to u_descent.g_context[3].inflight_q$_SDFFE_PP0P_/D; 10 of 37175 endpoints miss, by 0.02604 ns in all
    pass hold/func/FF 0.009659 ns (at least 0), u_update.node_free[626]$_SDFF_PN1_/QN to u_update.node_free[576]$_SDFF_PN1_/SI
    pass hold/shift/FF 0.004405 ns (at least 0), scan_in[0] to u_host_ingress.u_fifo.g_entry[7].entry_data[15]$_DFF_P_/SI
    fail drop/VDD: 4.3357 % (at most 3), 30.3 mV at u_wildcard.u_payloads.u_macro (182.735, 5.28)
    fail drop/VSS: 5.4099 % (at most 3), 37.9 mV at u_wildcard.u_payloads.u_macro (182.735, 4.896)
    fail port_skew/func/SS/core_clk: 0.058095 ns (at most 0.05555), u_descent.g_context[1].walk_valid_q$_SDFFE_PP0P_/CLK at 0.276, mean 0.3341; 8 of 1068 port registers over

Power on the workload is 61.1 mW at TT (leakage 1.2 mW, clock 8.1 mW).

The own checks on the same database (``make physical-checks``, ``make
scan-sim``)::

    aged_slack core_clk=-9.6ps,host_clk=386.8ps note PASS
    insertion_delay max=440.6ps,mean=366.8ps <=350ps FAIL
    outline ratio=1.402,start=52.2% ratio=1.4+-1%,start=52+-1% PASS
    slvt_share 7.9% <=25% PASS
    trunk_layers core_clk=89.9%,host_clk=93.1% >=90% FAIL
    SCAN_SHIFT PASS

The aged slack of the own check agrees with sign-off's setup slack to
0.1 ps. The core clock's trunk share on M6 and M7 fell from 92.8% to 89.9%
against the 90% target, and is a new miss.

Diagnosis after the run
-----------------------

The routing check notes that no wire of the database has a patch, since
extraction drops them. The ECO stage extracted the routed block and only
then wrote its database, so the router's patches, which widen M2 around
V1 cuts and fill M2 to its minimum area, were lost: that fits the 25,118
V1 enclosure errors by M2 that the deck finds and the 21,642 M2 minimum-area
items of the routing check; signoff-4, on a database that no ECO stage had
touched, listed no V1 enclosure rule among its 12 failing deck rules. The ECO stage now writes its database before extracting
(commit after this run); no run has used it yet.

The 14 pieces of M2 that the database holds and the GDS lacks are not
explained. The three of them looked up in the database (87.774 16.245,
183.534 26.037 and 19.956 39.303 um) each lie over a scan flop
(SDFHx1_ASAP7_75t_L), two in orientation R0 and one in MX.

Not checked
-----------

The drc check reads 71 of the die's 352 windows, as in signoff-4. The
hand-off views were written after this run from the same database and were
not read by it.
