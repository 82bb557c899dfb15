Scan chains snaked through narrow columns
=========================================

In place-3 each chain ran north along the west half of its stripe and back
south along the east half, with the flops of each half taken in order of
height only. Neighbours in a chain could then lie on opposite sides of a half
stripe about 15 um wide, and the chains held 57.6 mm of wire (a mean link of
4.47 um, measured between cell origins).

Each chain now snakes through narrow columns of its stripe, north in one and
south in the next. A stripe of 1,726 flops is cut into eight columns, and the
host chain of 809 flops into four, so both ends still come back to the south
edge near the scan pins. Only the stitch hook changed, so the run restarted at
global placement on the database of place-3.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - chain wire (Manhattan, between cell origins)
     - 57.6 mm
     - 23.8 mm
   * - mean link
     - 4.47 um
     - 1.85 um
   * - repair after stitching
     - 219 buffers in 107 nets
     - 151 buffers in 73 nets
   * - placed cells
     - 101,367
     - 101,299
   * - core_clk WNS, TNS
     - -429.8 ps, -1,248.1 ns
     - -432.6 ps, -1,242.0 ns
   * - host_clk WNS
     - +393.1 ps
     - +391.6 ps
   * - longest chain
     - 1,727 flops
     - 1,727 flops

The repair step reported::

    [INFO RSZ-0038] Inserted 151 buffers in 73 nets.
    Instance count before 106149, after 106300

The functional paths are unchanged within 3 ps, as expected, since the
chains only touch the SI pins. The ci-flow checks and ``check_floorplan.tcl``
passed again, with every chain from ``scan_in`` to ``scan_out`` inside one
domain.

Not checked
-----------

The chain wire is an estimate from cell positions. Routing was not run, so
its effect on congestion is not measured.
