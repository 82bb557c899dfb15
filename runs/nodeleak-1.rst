Nodeleak-1: a post that plans a split and then reuses an emptied tail
=====================================================================

A post exact to a level-1 leaf of another resolved hash reads the leaf's
tail and plans a split, and ``new_node_needed`` holds the number of nodes
that it will take. When a header takes that tail as the only receive of the
list before the post issues its write group, the removal leaves the row as
an empty marker, and the post reuses the marker as rule 5 of the ordering
rules requires. The post then writes no tree row, but its commit still
clears the free bits of the nodes that it planned. Nothing points to those
nodes, so no collapse frees them again, and each such post holds up to three
nodes until the next core reset.

Case ``full/node_leak`` builds this at the ports. Two keys share a level-1
slot and differ in ``h[0]``, so a split of their leaf takes three nodes, one
each from banks 0, 1 and 2. Each of 32 passes posts the key that is not
posted, and a header on the other key is queued 0 to 3 core cycles after the
host port takes the post. The table is then swept empty and filled with the
pair fill of ``directed/node_refill``, which needs 768 nodes and every row of
banks 1 and 2 (Node capacity in the specification).

On the RTL of commit 80bdbdf the case fails in
the sweep after the pair fill (testbench of commit 3b2de58)::

    ERROR full/node_leak cycle 5801 (6450.156 ns): header 516 (message e7d148c4, key 77c0bdc0fd34ac79d, accepted at cycle 5786): expected handle 525d0c (command 516 entered at cycle 4131, surely visible from 4344), seen miss message e7d148c4 [073e8a4620000001]
    ERROR full/node_leak cycle 5803 (6452.380 ns): header 518 (message 24403c26, key 58faac6bd86cc987a, accepted at cycle 5792): expected handle 45c892 (command 518 entered at cycle 4140, surely visible from 4344), seen miss message 24403c26 [012201e130000001]
    summary: 5823 core cycles, 545 exact and 0 wildcard posts, 0 rejected posts, 1 command results
    BENCH FAIL test=full: 10 errors

Results
-------

Verilator 5.046 with ``+verilator+seed+1 +test=full +case=node_leak
+period_ns=1.111``, built on two threads. For these figures a probe bound
into ``tm_update`` (not committed) counted the free-node bitmap and the
commits of posts that reused a marker with ``new_node_needed`` set. Each
mend was tried on a copy of the RTL that is not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - this RTL
     - ``node_clear`` gated with ``leaf_case == LEAF_SPLIT``
     - ``new_node_needed`` cleared on ``marker_reuse``
   * - passes that reuse the marker after planning a split
     - 16 of 32
     - 16 of 32
     - 16 of 32
   * - nodes free with the table empty after the passes
     - 975 of 1,023
     - 1,023
     - 1,023
   * - fewest nodes free in the pair fill
     - 239
     - 255
     - 255
   * - splits whose three nodes are one row
     - 16
     - 0
     - 0
   * - bench
     - FAIL, 10 errors (the limit)
     - PASS, 545 of 545 headers matched
     - PASS, 545 of 545 headers matched

The passes whose header is queued 0 or 1 cycle after the post reuse the
marker. At 2 and 3 cycles the post splits the leaf first, and the header's
removal collapses the path and frees the three nodes 8 cycles later. A first
run with offsets of 0 to 11 cycles found the same two. With seeds 2, 3 and 7
the case also holds nodes in 16 passes and fails, and the first mend passes
with seeds 2 and 3.

Cause
-----

When ``marker_reuse`` is taken, the reread branch of the reserve state sets
``leaf_case`` to ``LEAF_MARKER`` and keeps ``new_node_needed``. The node
writes of the group are gated by ``leaf_case == LEAF_SPLIT``, but
``node_clear`` only by ``post_commit`` and ``new_node_needed``, so the
commit marks the planned nodes used. Each such pass lowers the free count by
three, one node from each of banks 0 to 2.

Banks 1 and 2 are then 16 rows short for the pair fill. Once both are empty,
the level-3 and level-4 nodes of a post fall back to bank 3, and so does the
level-2 node, because bank 0 is empty as well. All three take the first free
row of bank 3, one row, since the choice expects the nodes of one post never
to share a bank. The last 16 pairs are split into a single row written three
times, and headers on them miss receives that the model holds as posted.

The update engine of release 1.0 (commit 0e4a6ec) has no marker reuse, and
that RTL passes the case with seeds 1, 2, 3 and 7 (the testbench of this
record). The fault came in with the marker reuse of samekey-5 (commit ee908c7).

Either one-line mend makes the case pass. Commit 00012a6 took the second:
the reread branch of the reserve state cleared ``new_node_needed`` when it
took ``marker_reuse``. The case passed with seeds 1, 2 and 3 and joined the
default run of ``full``, and the function part of sign-off passed (581, 125
and 13, mutants 28 of 30). Its placement (route-26) put the new load on the
node count's registers: ``marker_reuse`` is formed from the removal of the
same cycle, and ``u_update.new_node_needed[0]`` was the worst endpoint of
the repair after the clock tree, at -47.0 ps. The first mend gates
``node_clear`` with ``leaf_case == LEAF_SPLIT``, a register, so it replaces
the second in commit 3393402. The case passes with seeds 1, 2 and 3 again.

The function part of sign-off on commit 3393402 (``signoff run
signoff/tagmatch.toml --only lock,design,bench,mutants,coverage -j 6``)::

    PASS  bench        15 of 15 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 398 s
    figures: bench_matches_per_kcycle=581 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

Coverage is 99.2% of lines and 99.1% of branches, and 28 of 30 mutants are
caught over all modules and 20 of 20 over the control logic. The two
survivors are those of rates-1, in ``tm_busy_leaf``.

Checks
------

The eleven runs of the sign-off bench print the same case and summary
lines, cycle for cycle, with the testbench of 80bdbdf and of this branch,
and none of them runs the case. The sign-off bench passes with the
testbench of this branch (``signoff run signoff/tagmatch.toml --only
lock,design,bench -j 2``, with nothing to compare for the lock in this
clone)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 80 s
    figures: bench_matches_per_kcycle=581 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

The case fails on this RTL and passes with each mend, so it tells the two
apart.

Not run
-------

The gate-level runs were not run, since no netlist of commit 00012a6
was built in this record. The node counts come from a probe that no
committed script binds, so only the bench verdict can be reproduced. Only a level-1 leaf gives the sequence,
because a removal below level 1 collapses the path and the post reads its
tree rows again. A marker made by a decision from the busy-leaf unit's tail
was not tried.
