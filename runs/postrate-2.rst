Postrate-2: posts on a near-full table
======================================

The workload settles near 250 receives with about 77 free rows, so it does
not show the post rate of a table that stays near full. The case
``full/sustained_full`` runs one workload window from a reset after 500 exact
receives of random keys, with a fixed quarter of the headers on posted keys
and a post every eight cycles, and measures 6,000 cycles from 300 cycles after
the traffic starts. On the mended RTL of postrate-1 the posts still fall
behind, and the host owes 53 to 73 posts at the end of the window::

    sustained full table: results/posts in each 1000 cycles 503/113 514/109 522/110 509/115 510/114 511/117, 445 receives posted and 73 posts owed by the host at the end
    sustained full table: 511 header results and 113 posts per 1000 cycles, latency 15 cycles
    sustained full table: open miss, 113 posts per 1000 cycles against at least 125

The case fails only on fewer than 500 results per 1,000 cycles or on an
ordering error, and prints the post rate as an open miss.

Figures
-------

Seeds 1 to 4 of the case (``+test=full +case=sustained_full +seed=N``), from
the testbench of commit f2f56f8 built with Verilator on two threads, on the
release 1.0 RTL (3d0de00) and on the current RTL.

.. list-table::
   :header-rows: 1

   * - seed
     - release 1.0: results, posts, posts owed
     - current: results, posts, posts owed
   * - 1
     - 513, 107, 104
     - 511, 113, 73
   * - 2
     - 514, 107, 108
     - 517, 114, 64
   * - 3
     - 517, 106, 112
     - 511, 114, 66
   * - 4
     - 516, 109, 92
     - 511, 116, 53

Seeds 5 to 8 give 112 to 115 posts on the current RTL and 105 to 108 on
release 1.0, with 512 to 521 results. In the ``full`` run of the bench
(seed 1, after the other cases) the case gives 516 results and 119 posts per
1,000 cycles on the current RTL. All 11 bench runs pass, also in the commit
window build, where the ``full`` run commits its 4,445 posts 6 to 129 cycles
after their FIFO writes with a least margin of 27 cycles. The workload keeps
580 results, 125 posts and 13 cycles, and ``signoff run --only bench`` passes
its 15 items with the same figures.

Cause
-----

Counters bound into ``tm_update`` for this run (not committed) covered cycles
2,000 to 6,000 of the window. The table holds about 440 receives and 70 to 110
markers, and on average one row is free. A post that finds no marker in its
own slot or in the next two slots of its bin row must wait for a reclaim.

.. list-table::
   :header-rows: 1

   * - cycles 2,000 to 6,000, seeds 1 and 2
     - release 1.0
     - current
     - workload, current
   * - posts
     - 399, 402
     - 429, 439
     - 471, 462
   * - posts on a marker of the next two slots
     - 0
     - 57, 62
     - 136, 125
   * - posts on the marker of their own slot
     - 42, 32
     - 21, 48
     - 85, 90
   * - reclaims
     - 180, 179
     - 160, 152
     - 0
   * - engine cycles a post
     - 5.8
     - 5.8, 5.9
     - 5.5
   * - reclaim cycles a post
     - 3.6, 3.5
     - 3.0, 2.7
     - 0
   * - idle cycles
     - 192, 188
     - 169, 162
     - 1,350, 1,365
   * - mean free rows
     - 0, 1
     - 1, 1
     - 77, 77
   * - mean markers
     - 112, 112
     - 69, 97
     - 220, 240

A reclaim takes 8.0 cycles, in 3.0 of which its read request waits for a
memory port behind the lookups. With a reclaim for about 37% of the posts the engine spends 8.6 to
8.8 cycles a post against the 8 at which posts arrive (9.4 on the release 1.0
RTL), which gives the 113 to 116 posts measured. The reuse of postrate-1
takes 57 and 62 markers here against 136 and 125 in the workload, because a
near-full table holds fewer markers and most bin rows have none in the next
two slots. For the posts to keep up, a post and its share of the reclaims
must fit in 8 cycles.

Not checked
-----------

Coverage, mutants and gate simulation were not run with the case. The result
rate of the case is close to its goal (511 on three seeds), with the header
refused at about 2,900 of the 6,000 edges, most of them with a context free.
No change of the RTL was tried.

On the RTL of commit a391fb1, whose decode cycle returns a post that meets a
marker decision with no row free, seeds 1 to 4 of the case give the same 113
to 116 posts, and the case gives 517 results and 117 posts in the ``full``
run, whose commit window build commits 4,434 posts 6 to 128 cycles after
their FIFO writes with a least margin of 25 cycles.
