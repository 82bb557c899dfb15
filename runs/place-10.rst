Placement with unpacked arrays kept as registers
================================================

Place-10 places the frozen RTL with one change in synthesis:
``SYNTH_SLANG_ARGS = --no-implicit-memories``. Without it the front end
turned each unpacked array that the RTL indexes by a loop variable into a
memory, and the memory pass packed two words into one, so that the flops of
``u_wildcard.vector[0..5][0..23]`` came out named
``u_wildcard.vector[0..2][0..47]``. Sign-off's comparison of the netlist with
the RTL paired registers by those names and failed on 3,942 of 12,096
registers (``signoff run --only rtl`` on the place-9 netlist, 16 minutes).
On the netlist of this synthesis the same check passes: 62 of 37,383 compare
points rest on 20,000 random cycles, the rest are proved (14 minutes).

The run used ``make place`` on 3 threads, in 35 minutes, beside a detailed
route.

.. list-table::
   :header-rows: 1

   * - figure
     - place-9
     - place-10
   * - placed cells
     - 90,091
     - 90,051
   * - standard-cell area
     - 12,420 um2
     - 12,423 um2
   * - flops, clock gates
     - 12,179, 37
     - 12,179, 37
   * - core_clk WNS, TNS
     - -83.7 ps, -18.3 ns
     - -71.1 ps, -0.45 ns
   * - host_clk WNS
     - +379.4 ps
     - +388.3 ps
   * - SLVT share
     - 6.9%
     - 8.1%

The report (flow/report.tcl) gave::

    descent loop, tree read data to node bank address
    u_node_store.u_node_bank3.u_macro/addr_in[2] (fakeram_256x64) 1023.00  992.83   30.17 (MET)
    key compare, receive bank read data onward
    u_update.new_node_needed[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1045.94 1117.00  -71.06 (VIOLATED)
    u_update.split_level[2]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1046.64 1106.72  -60.07 (VIOLATED)
    wildcard fan-out, header key to the match vectors
    u_wildcard.vector[135]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1049.36  789.38  259.98 (MET)

The worst path is the post's split decision in the update engine, behind a
receive bank's read data. The specification's -55 ps is missed by 16 ps.
The TNS fell from -18.3 ns to -0.45 ns: the walk's candidate flags, which led
place-9, now meet. The difference comes from the changed synthesis and the
placement that follows it, not from the RTL, which is unchanged.
