Placement with the outline from synthesis
=========================================

This run placed the RTL of the next revision with the outline taken from its
own synthesis at 52% and 1.4:1. The ci-flow checks, the flow's constraints
check and ``check_floorplan.tcl`` all passed.

Outline
-------

Synthesis gave 89,682 cells in 11,525 um2 with 6,408 um2 of macros, so the
core is (11,525 + 6,408) / 0.52 = 34,487 um2. The floorplan rounds it to
whole rows and sites::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 224.046 161.267 ) um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 221.886 159.030 ) um

The core is 219.73 x 156.87 um (1.401:1). Channel A is 45.85 um wide and
channel B 30.56 um. The stacked column of the bin table and banks 0 and 2
leaves 30.9 um of full rows above it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (outline of the first synthesis)
     - place-3 (outline from this synthesis)
   * - core
     - 231.34 x 165.24 um
     - 219.73 x 156.87 um
   * - utilization after placement
     - 53.3%
     - 58.9%
   * - placed cells
     - 101,828
     - 101,367
   * - SLVT share
     - 11.2%
     - 10.9%
   * - core_clk WNS
     - -439.5 ps
     - -429.8 ps
   * - core_clk TNS
     - -1,114.5 ns
     - -1,248.1 ns
   * - host_clk WNS
     - met
     - +393.1 ps
   * - crossing and port bounds
     - met
     - +417.9 ps
   * - estimated routing overflow
     - 0.40%
     - 0.83%
   * - descent loop
     - -212 ps
     - -190 ps (``u_node_bank3`` to ``u_node_bank0``)
   * - key compare
     - -417 ps
     - -430 ps (``u_receive_bank0`` to ``g_context[1].exact_older_q``)
   * - wildcard fan-out
     - -207 ps
     - -252 ps (``u_update.group_tree_index`` to ``vector[2][31]``)

The report of ``make place``::

    cells 101367, standard cell area 13890 um2, macro area 6408 um2
    flops 12897, clock gates 46, buffers 20056
    LVT 33991, RVT 56284, SLVT 11092 (10.9% of cells)
    core_clk WNS -429.8 ps, TNS -1248057.2 ps
    host_clk WNS 393.1 ps, TNS 0.0 ps
    path delay WNS 417.9 ps, TNS 0.0 ps

The 46 clock gates of the RTL (one per lookup context, one per wildcard entry
and eight in the command FIFO) all survived as ICG cells.

The descent loop came out 22 ps better and the wildcard path 45 ps worse. The
RTL changed between the two runs as well, so neither shift is taken as an
effect of the outline. All three paths are still set by their logic depth, as
in place-2, and remain RTL work. The run took
31 min from synthesis to placement, of which 8 min were ABC and 12 min global
placement.

WILD_ENTRIES
------------

With 101,367 placed cells at 32 entries and about 750 placed cells an entry
(place-2), 24 entries give about 101,367 - 8 x 750 = 95,400 placed cells and
48 entries about 113,400. The recommendation stays at 24, the value nearest
50,000.

Checks seen to fail
-------------------

Each check of ci-flow was run once on a spoiled copy of the place-2 database:
the bin table moved 10 um down onto bank 0 and unfixed, receive bank 1
mirrored, one buffer cut from VDD, and a copy of the functional constraints
with a misspelt synchronizer name and without the match-out output delays.
The ci-flow checks reported::

    FAIL get_cells u_host_ingress.u_request_sync.frist_stage* matches nothing in constraints/func.sdc
    FAIL func: Warning: There are 13006 unconstrained endpoints. 60: {match_data[0]} ...
    FAIL macro u_node_store.u_bin_table.u_macro overlaps u_node_store.u_node_bank0.u_macro
    FAIL check_placement: DPL-0033
    FAIL supply pin place48474/VDD is not on a POWER net
    ci-flow checks: 8 failed

and ``check_floorplan.tcl`` reported::

    FAIL  receive1 is MY (R0)
    FAIL  receive1 pins face east (west)
    FAIL  bin table over bank 0 over bank 2
    FAIL  6660 cells inside a macro halo of 1.0 um
    check_floorplan: 6 failed

The constraints check of the flow failed on the database of place-1.

Not checked
-----------

Hold, the clock tree and routing were not run. The overflow is the placer's
estimate.
