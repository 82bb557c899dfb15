Twolists-1: two streams of one key in turn on lists below level 1
=================================================================

A stream of one key keeps its goals on a list at any level
(``same_key/short_list`` and ``same_key/deep_list``). Case
``same_key/two_lists`` runs the same stream on two keys at once. The keys
lie in bins of their own, their headers are offered in turn at every edge
and their posts in turn at every eighth, with ``match_ready`` high. Each key
has ten receives first, and at level 2, 3 or 4 one receive beside it whose
hash differs in ``h[4]``, ``h[2]`` or ``h[0]`` and that is never matched.
Each level starts from reset with hash seed 0 and depth limit 4, and the
case counts the 4,800 cycles after the first 200, in which 600 posts are
offered.

On the RTL of commit 7aeeea4, unchanged on this branch, the case misses the
goal of 500 results and 125 posts per 1,000 cycles at levels 2, 3 and 4
(``tests/two_lists/run.sh``, testbench of commit 6c7757a)::

    two lists at level 2: 565 header results (565 matched) and 570 of 600 posts in 4800 cycles, 117.7 and 118.8 per 1000 cycles
    two lists at level 2: host_cmd_ready low at 3281 edges, 30 posts owed by the host, 26 receives posted
    two lists at level 3: 608 header results (608 matched) and 600 of 600 posts in 4800 cycles, 126.7 and 125.0 per 1000 cycles
    two lists at level 4: 564 header results (564 matched) and 571 of 600 posts in 4800 cycles, 117.5 and 119.0 per 1000 cycles
    two lists at level 4: host_cmd_ready low at 3178 edges, 29 posts owed by the host, 30 receives posted
    ERROR same_key/two_lists cycle 11128 (12373.780 ns): two lists at level 2: 117.7 header results per 1000 cycles, goal at least 500
    ERROR same_key/two_lists cycle 11128 (12373.780 ns): two lists at level 2: 118.8 posts per 1000 cycles, goal at least 125
    ERROR same_key/two_lists cycle 16704 (18574.292 ns): two lists at level 3: 126.7 header results per 1000 cycles, goal at least 500
    ERROR same_key/two_lists cycle 22272 (24765.908 ns): two lists at level 4: 117.5 header results per 1000 cycles, goal at least 500
    ERROR same_key/two_lists cycle 22272 (24765.908 ns): two lists at level 4: 119.0 posts per 1000 cycles, goal at least 125
    TWO_LISTS FAIL: BENCH FAIL test=same_key: 5 errors

Results
-------

Verilator 5.046 with ``+verilator+seed+1 +period_ns=1.111``, built on two
threads. Rates are per 1,000 cycles. The level is that of each list's leaf in
the tables at every edge of the window.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 20 18

   * - lists at
     - results, of them matches
     - results per 1,000 cycles
     - posts written, of 600
     - ``host_cmd_ready`` low, of 4,800 edges
     - level in the tables
   * - level 1
     - 3,106, 606
     - 647.1
     - 600 (125.0)
     - 0
     - 1 at every edge
   * - level 2
     - 565, 565
     - 117.7
     - 570 (118.8)
     - 3,281
     - 2 at every edge
   * - level 3
     - 608, 608
     - 126.7
     - 600 (125.0)
     - 0
     - 3 at every edge
   * - level 4
     - 564, 564
     - 117.5
     - 571 (119.0)
     - 3,178
     - 4 at every edge

At level 1 most results are misses, because the headers outpace the posts
and the lists empty. Below level 1 every result is a match and the results
follow the posts, so neither list empties and the headers wait for rows.
At levels 2 and 4 the posts also fall behind. The command FIFO fills,
``host_cmd_ready`` is low for about two thirds of the window, and 29 or 30
posts are still owed by the host at its end, a backlog that grows for as
long as the streams run.

A build with Verilator 5.032 draws other hashes from level 2 on and gives
117.5 results and 570 posts at level 2, 126.7 and 600 at level 3, and 117.7
and 570 at level 4.

Cause
-----

The busy-leaf unit holds one list, so only one of the two lists is served
from its rows, and the headers of the other decide from walks of the rows
in the banks. Headers are decided in acceptance order, and here they
alternate by key, so the headers of the unit's list wait behind those of
the other list. The post rules of deeplist-1 do not reach the other list
either. ``leaf_key_post`` is loaded only for a command whose key equals the
key of the unit's tail, and the tail copy only replaces a tail that the unit
holds. A post to the other list therefore reads its bin row and its tail
against the lookups of both streams, which deeplist-1 found costs a post at
level 3 or 4 about two cycles. No counters were bound into the update
engine for this run, so the cycles of each decision and post are not
measured here.

A mend has to serve the headers and posts of every list below level 1, not
only of the list in the unit, because the goal holds for any mixed stream
and posts must be taken at one per 8 cycles whatever their keys. This
branch changes the testbench only. The miss stands as ``two_lists_rate`` in
signoff/pending and in the README's open items.

Checks
------

The level of each list is checked twice. The testbench computes it from the
hashes of the posted receives, and in the build of ``tests/two_lists/run.sh``
a probe bound into the node store keeps copies of the bin table and node
banks from their writes and walks each key's path at every edge. Both
checks were seen to fail with the neighbouring receive moved one hash digit
up, which puts each list one level nearer the root than its pass intends (a
local copy of the testbench, not committed)::

    ERROR same_key/two_lists cycle 6103 (6785.980 ns): two lists at level 2: the receives posted put the list of A (hash 90d0) at level 1
    two lists at level 2: tables put the list of A (hash 90d0) at level:edges 1:4800
    ERROR same_key/two_lists cycle 11104 (12347.092 ns): two lists at level 2: the list of A was at another level at 4800 edges

The reference model compares every result of the case as it does in the
other runs. Results must come in acceptance order (rule 1), each header must
take the oldest receive of its key that was committed when it was accepted,
or miss only where none surely was (rule 2), and a receive that was taken
once is no longer posted in the model, so a second take or a stale row is a
wrong result (rules 3 and 4). The run script also binds the commit probe of
tests/commit_window, so each header is held to exactly the posts committed
at its acceptance edge (``commits: 2529 posts, 8 to 81 cycles after the
FIFO write, least margin to the latest edge 29 cycles``). Each pass ends
with a sweep that takes every receive left, the neighbours included, in
posting order. The stream gives no occasion for rules 5 to 7 (configuration
while posted, renumbering and rejection).

The key stream alternates two keys only in this case. The default
``+test=same_key`` run prints the same lines, cycle for cycle, with the
testbench of 7aeeea4 and of this branch. The script also fails, with its
own message, without Verilator, and on a bench that ends in ``BENCH PASS``
without the figure and level lines.

The sign-off bench passes with the testbench of this branch and gives the
workload figures of deeplist-1
(``signoff run signoff/tagmatch.toml --only lock,design,bench -j 2``, with
nothing to compare for the lock in this clone)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 69 s
    figures: bench_matches_per_kcycle=581 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

The mutant stage, whose runs do not include the case, passes as well
(``--only mutants -j 2``, 604 s)::

    PASS  mutants      2 of 2 items passed, 604 s
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The two survivors are in ``tm_busy_leaf``, line 446 (``read_granted``) and
line 189 (``context_hash``).

Not run
-------

Coverage and the gate-level runs were not run. The case is in no
sign-off run. A trace of the update engine and the decisions was not made,
so the cause above rests on the RTL's conditions and on deeplist-1.
