Bench-4: the mends of release 2.0 together
==========================================

The RTL of release 2.0 mends six faults of release 1.0 that were found at the
ports with legal input. Each mend was made and tested on its own branch, and
the branches were merged at commit f18c502. Four of them have records of
their own (walk-1, postrate-1, samekey-4, reset-2). The changes for the
short-list stream are not in the release.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - new case, on release 1.0
     - mend
   * - a walk takes the row that the busy-leaf unit captures at the same
       edge, a receive is taken twice
     - ``same_key/refill_race``: "busy leaf is emptied while its tail row 102
       is dirty"; with assertions off, lost and twice-taken receives
     - the oldest walk waits while the unit's head read of its candidate
       returns (walk-1)
   * - a post exact taken while no row is free and a marker is only being
       made gets a row in use
     - ``full/marker_race``: "expected handle 710072 ... seen miss", 10
       errors
     - commands wait in the decision cycle and the next while no row is
       free, and a post whose free-row search found none reads again
   * - a configure with tree update and a bad depth while receives are
       posted gives status 2
     - ``config/bad_depth_posted``: "command result status 2 ... expected
       status 1", 2 errors
     - the posted counts are tested before the depth, in the RTL and in the
       reference model
   * - posts fall behind in the steady state of the table
     - the workload over 6,000 cycles from 250 receives: 118 posts per 1,000
       cycles
     - a post that writes its bin row takes the row of a marker in the next
       two slots (postrate-1)
   * - a stream of one key on a short list
     - ``same_key/short_list``: 210 results per 1,000 cycles
     - not mended, a listed miss at 208 (samekey-4)
   * - a host reset near a ``host_clk`` edge reaches the FIFO write pointer
     - not visible in zero-delay simulation; tests/reset_cone finds 17
       registers and clock gates in the reset's cone
     - both resets reach the host side through a two-flop synchronizer
       (reset-2)

The allocation guard of the marker-race mend and the marker reuse of the
post-rate mend meet in the post's reserve state. A row taken from a marker
slot counts as found there, so that such a post never reads again.

Function part of sign-off
-------------------------

``signoff run --only lock,design,bench,mutants,coverage -j 2`` on commit
f18c502::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 732 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-10)
     - release 2.0 RTL
   * - workload results per 1,000 cycles, worst of eight seeds
     - 562 (2,000 cycles from a filled table)
     - 580 (6,000 cycles in the steady state; 580 to 593)
   * - workload posts per 1,000 cycles
     - 125
     - 125 on every seed
   * - slowest uncontended header
     - 15 cycles
     - 13 cycles; 32 of 24,163 over 11
   * - line and branch coverage
     - 98.7%, 99.1%
     - 98.4%, 98.6%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Three mutants survive. ``u_busy_leaf.read_granted[0]`` stuck at 1 in
``head_return`` holds the oldest walk also while the unit's read of bank 0 is
not yet granted. That only delays the walk's decision by a cycle, and no
case bounds the cycle of a walk's decision, so no test catches it.
``context_hash[58]`` stuck at 0 in ``u_busy_leaf.wanted`` and the inverted
``written_row[b] == last_row`` in ``read_clean`` change how often the unit
loads or refills a list, as the survivors of ci-3 did (bench-3).

The workload's worst seed is seed 6 for results (580) and seeds 1, 6 and 8
for latency (13 cycles). ``same_key/short_list`` was added at commit 3f96c94
and gives 208 results and 125 posts per 1,000 cycles on this RTL (Verilator
build of the design's runs, seed 1). tests/commit_window passes on 3f96c94
with a least margin of 15 cycles to the latest commit edge.

Not run on this RTL: the protocol models, the four-state reset simulation
(run by CI) and gate-level simulation, which the full sign-off run of the
release makes.
