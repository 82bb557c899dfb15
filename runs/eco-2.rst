Transition repair on the routed block: eco-2
============================================

Eco-2 asks whether the ECO stage can repair transition on the routed block
and route only the nets that the repair touches. It ran a trial script on
a copy of route-12's routed database (``5_route.odb`` after the swaps, with
the ``5_4_routed.spef`` of the ECO stage read for both corners), through the
repository's Makefile (``make orfs-run``) on 4 threads beside the release
build. The script was not committed.

The trial followed the usual ECO round: fillers removed, the incremental
global router opened, every placed cell locked, ``repair_design`` with a
20% margin on the routed parasitics, the resized cells unlocked,
``detailed_placement``, the wires of every net on a new, resized or moved
cell destroyed, ``global_route -end_incremental`` and ``detailed_route``.

::

    eco: as routed
    worst slack max 0.1
    worst slack min -0.1
    eco: pins over the transition limit: 132
    [INFO RSZ-0034] Found 502 slew violations.
    [INFO RSZ-0039] Resized 204 instances.
    [INFO RSZ-0038] Inserted 437 buffers in 308 nets.
    eco: 437 new, 204 resized and 0 moved cells, 1600 nets to route again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 2354 violations.
        Completing 40% with 2354 violations.

The first try stopped in legalization (``DPL-0033``, 18 overlaps), because
the resized cells were still locked and had grown into their neighbours.
Unlocked, they legalized. The detailed router then worked through the whole
block, not only the 1,600 nets, and had reached 40% of its first pass after
17 minutes, with 2,354 markers and 43 GB of the machine's 47 GB in use, so
the trial was stopped to keep the release build's memory. Whether the
router converges on these nets, and how long it takes, is not known.

With 10% margin the repair on the global routes had left the 132 pins that
this trial started from; the release build that follows route-12 holds a
30% margin there instead (flow/global_route.tcl).
