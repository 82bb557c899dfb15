First placement: crossing bounds widened by the scan swap
=========================================================

The first placement ran on the netlist of the first synthesis with the scan
swap in the floorplan step. The report showed no violation in either clock
group and put every register-to-register path of the block in the
``path delay`` group::

    core_clk WNS 0.0 ps, TNS 0.0 ps
    host_clk WNS 0.0 ps, TNS 0.0 ps
    worst slack max -334.50
    ...
    Path Group: path delay
                         1111.0 1111.0   max_delay

Cause
-----

The scan swap rebuilds each DFFHQN as an SDFH of the same name, so it destroys
the instances that the crossing exceptions name with ``-to``. OpenSTA drops
the destroyed objects from the exceptions that it holds in memory, and the
floorplan step then writes those exceptions into the flow's copy of the
constraints without their ``-to`` lists::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {core_clk}] 1111.0000
    set_max_delay -ignore_clock_latency\
        -from [get_clocks {host_clk}] 1666.0000

Every path launched by a clock was then bounded by one period without clock
uncertainty, and the matching ``set_false_path -hold`` lost its ``-to`` too, so
no hold check inside either clock would have been repaired after the tree.

Fix
---

The swap now runs as the first hook of the macro placement step, which writes
no constraints. Every later step reads the constraints by name from the
floorplan step and finds the new SDFH instances. A new check of ci-flow
(``flow/check_flow_sdc.tcl``) reads the constraints that the flow carries to
placement and fails when a clock has no setup or hold path of its own, or when
a path inside one clock is timed by a ``set_max_delay``. On this database it
reported::

    FAIL core_clk has no setup path of its own
    FAIL core_clk has no hold path of its own
    FAIL host_clk has no setup path of its own
    FAIL host_clk has no hold path of its own
    FAIL 27570 endpoints inside one clock are timed by a set_max_delay

Figures
-------

The same placement timed with the committed constraints read afresh:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's copy of the constraints
     - committed constraints
   * - core_clk WNS
     - 0 ps (paths moved to ``path delay``)
     - -367.5 ps
   * - core_clk TNS
     - 0 ps
     - -1,097.6 ns
   * - worst slack of the block
     - -334.5 ps
     - -367.5 ps
   * - placed cells
     - 120,271
     - 120,271

The placement itself was timing-driven against nearly the right bounds (one
core period without the 33 ps of uncertainty), so it was kept as a guide for
the RTL while the next run was prepared.

Early sign-off
--------------

The early sign-off on this database reads the committed constraints, so it
could not see the widened copy. It failed one item of the sdc check::

    fail derate/func: fakeram_256x64 -early -cell_check, fakeram_256x128 -early -cell_check,
    fakeram7_64x28 -early -cell_check: the derate helps, by 10%

An early derate of 0.90 on the SRAM timing checks shortened their hold
requirement. It was removed, and the late derate of 1.10 on their checks stays.
The constrained and exceptions checks passed.

Not checked
-----------

Hold was not judged, since the flow repairs it after the clock tree.
