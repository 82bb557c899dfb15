First synthesis
===============

The first synthesis of the complete RTL (``WILD_ENTRIES`` = 32) ran with the
settings of the flow at the slow corner: LVT, RVT and SLVT cells, no adder
map, the ABC speed script, and DFFHQx4 excluded so that every flop has a scan
twin. It fixed the core outline and gave the first cell count.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 107,627
   * - flops
     - 13,422
   * - clock gates (ICGx1 from ``tm_clock_gate``)
     - 9
   * - buffers from ABC
     - 12,741
   * - standard cell area
     - 13,444 um2
   * - macro area
     - 6,408 um2
   * - SLVT share
     - 18.8%
   * - run time
     - 15 min 53 s, 7 min 45 s of it in ABC

The report of ``make synth``::

    cells 107627, standard cell area 13444 um2, macro area 6408 um2
    flops 13422, clock gates 9, buffers 12741
    LVT 15693, RVT 71732, SLVT 20202 (18.8% of cells)
    core 231.34 x 165.24 um (38226 um2) at 51.9% utilization

Every clock gate of the RTL survived as an ICG cell, and the SLVT share is
within the limit of 25%.

Outline
-------

The core holds the cells and macros at 52% utilization, 1.4 times as wide as
tall. The area is (13,444 + 6,408) / 0.52 = 38,177 um2, so the height is
(38,177 / 1.4)^0.5 = 165.13 um, rounded to whole rows of 0.27 um (165.24 um),
and the width is 1.4 x 165.24 = 231.34 um, rounded to whole sites of 0.054 um
(231.336 um). The core starts 2.16 um inside the die on every side. That
offset is a whole number of rows and of M4 tracks (0.048 um), so the macro
pins, which are on M4, fall on tracks.

The three stacked macros of the first column take 126 um of the 165.24 um
height, which leaves 39 um of full-width rows above them for the header
register and the wildcard list.

Cell count
----------

The plan expected about 50,000 placed cells. The first synthesis has more than
twice as many. The flops by unit account for most of it:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - largest groups
   * - ``u_wildcard``
     - 4,796
     - tag 1,024, sequences 1,536, source 640
   * - ``u_descent``
     - 3,681
     - path data 1,056, previous row data 702, keys 408
   * - ``u_update``
     - 3,652
     - node free bitmap 1,024, receive free 512, markers 512
   * - ``u_host_ingress``
     - 928
     - FIFO entries 784
   * - ``u_match_arb``
     - 363
     - result queue 236

``WILD_ENTRIES`` moves about 130 flops and 660 synthesized cells per entry,
so the range of 24 to 48 cannot bring the count near 50,000. The size limit of
the sign-off (1.5 times the 100,000 cells of the limits) is met.

Not checked
-----------

Synthesis timing is not judged here. The floorplan step, with no wires,
reported a core_clk WNS of -113 ps on the path from the receive bank read data
to ``u_descent.exact_older``.
