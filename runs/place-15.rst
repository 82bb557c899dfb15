Narrow west region: place-15
============================

Place-15 asks whether fewer cells west of the first macro column shorten
the nets that cross it. Only M6 runs east and west over the column (node
banks 2 and 0 and the bin table, 126 um tall), and the worst setup paths of
route-11 and route-12 at global routing run from channel A into the west
region and back, for example to ``u_update.ahead_data[7]`` through a chain
of gates at x = 26 to 29 um, y = 9 to 17 um::

    place49125/Y    957.5 (57.1,8.6)  BUFx6f_ASAP7_75t_L
    _100089_/A2     968.8 (26.3,8.9)  OA31x2_ASAP7_75t_SL
    ...
    rebuffer66315/Y 1319.3 (32.8,11.1) BUFx6f_ASAP7_75t_SL
    place45417/A    1320.9 (53.2,13.5) BUFx6f_ASAP7_75t_SL

Of the 2,904 flops west of the column in route-11's tree, 43 are on
``host_clk``, so the region is mostly filled with core logic that the
placer spreads into it. Place-15 runs ``make cts`` and ``make orfs-grt`` on
4 threads on a clean clone of commit 23c414c with the floorplan split of the
free width changed from 0.22, 0.30 and 0.20 (west region, channel A,
channel B) to 0.10, 0.36 and 0.22, which moves every macro 17.7 um west. The
control is route-12, the same flow with the split of the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - place-15
   * - cells west of the first column, placed
     - 21,019
     - 8,909
   * - nets with pins on both sides of it, below its top
     - 1,447
     - 473
   * - setup after the tree's repair
     - -2.8 ps (TNS -8.3 ps)
     - +0.1 ps
   * - global-route wire
     - 1,050,147 um
     - 1,061,451 um
   * - rounds in which global routing dropped a wide rule
     - 3
     - 5
   * - setup and hold before the repair on global routes
     - -564.9 ps, +5.3 ps
     - -492.9 ps, -35.6 ps
   * - transition misses found by the first repair
     - 423
     - 635
   * - setup and hold after the second repair
     - -0.3 ps (TNS -0.6 ps), +10.0 ps
     - -5.4 ps (TNS -14.7 ps), +10.0 ps
   * - worst transition after it
     - 150.6 ps at a signal pin
     - 326.5 ps at ``clkload21/A``, a clock net

The crossing nets fell to a third, but the logic moved into channels A and
B, which grew denser. Global routing needed more rounds, the repair found
half as many transition misses again, and setup and transition ended worse
than the control's. The split was not kept, and the nets across the column
stay a cause of the transition misses.
