Route-15: release 1.0 rebuilt from a clean checkout
===================================================

Route-15 is ``make signoff NUM_CORES=10`` on a clean clone of commit
3b886f7 with an empty work folder, on a new machine. It ran from synthesis
to the own checks with no stop and no stamp set by hand, the first run of
the release flow to do so. Its inputs equal route-13's, and it gives the
same block: the placed and clock-tree databases are equal byte for byte, and
the global-route figures, the ECO stage's swaps, the views and the sign-off
figures are the same.

Reproduction
------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-13 (8cf6369)
     - route-15 (3b886f7)
   * - ``3_place.odb``, SHA-1
     - ae630d03
     - ae630d03
   * - ``4_cts.odb``, SHA-1
     - 23551d0d
     - 23551d0d
   * - end of the repair on the global routes
     - 0 pins over, setup -49.4 ps, hold +10.0 ps
     - 0 pins over, setup -49.4 ps, hold +10.0 ps
   * - detailed routing
     - one marker left, 37.2 GB peak
     - one marker left (the same M2 spacing marker), 36.9 GB peak
   * - ECO stage
     - 30 swaps, setup +0.4 ps
     - 30 swaps, setup +0.4 ps
   * - core_clk insertion in the SS model, greatest
     - 347.6 ps
     - 347.6 ps
   * - views against the committed views (sign-off ``rebuilt``)
     - pass
     - pass, and ``make views-check`` passes

The aged-slack table that ``make aged-slack`` wrote into the integration
notes is equal to the committed one in every figure. Only its source line
names the commit.

Sign-off
--------

``make signoff``'s own sign-off run (signoff-14) gives::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_latency_cycles: 15 (at most 11)
    SIGNOFF OPEN tagmatch (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

Every check but the goals passes, as in the run of record signoff-11, and the
figures that it writes to runs/signoff.csv are equal to the committed ones,
so the file is unchanged. The lock check reads not applicable because the
clone has no locked limits beside it (28 checks pass in signoff-11 with
them).

The own checks give route-13's figures, and ``make signoff`` ends with
status 1 because two of them fail::

    aged_slack core_clk=0.4ps,host_clk=315.0ps note PASS
    insertion_delay max=364.5ps,mean=328.8ps <=350ps FAIL
    outline ratio=1.402,core=214.650x153.090um,start=57.0% ratio=1.4+-1%,core=214.650x153.090um PASS
    slvt_share 11.3% <=25% PASS
    trunk_layers core_clk=86.1%,host_clk=86.4% >=90% FAIL
    SCAN_SHIFT PASS

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - route-13, minutes
     - route-15, minutes
   * - synthesis, floorplan, placement
     - 16
     - 19
   * - clock tree
     - 17
     - 27
   * - global routing and the repair on its routes
     - 56
     - 94
   * - detailed routing
     - 86
     - 110
   * - ECO stage, final stage, views
     - 17
     - 20
   * - whole ``make signoff``, to the end of the own checks
     - not timed (one stop)
     - 315

The clock-tree and routing trials of clock-7 shared the machine on four
threads from the clock tree to the end of detailed routing, which accounts
for part of the longer times.
