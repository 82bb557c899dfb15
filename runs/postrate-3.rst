Postrate-3: kept markers on a near-full table
=============================================

Postrate-2 left ``full/sustained_full`` at 113 to 116 posts per 1,000 cycles.
A second input shows the same fault with posts exact only. It posts 500 exact
receives of random keys, then offers a header at every edge with a fifth of
them on posted keys (30% while more than 480 receives are posted) and a post
exact of a new random key every eight cycles. It is now the case
``full/posts_near_full``, which counts 3,000 cycles from the start of the
traffic and fails below 125. On the RTL of commit 43b4187::

    posts near full: results/posts in each 1000 cycles 509/117 521/97 519/102, 471 receives posted and 59 posts owed by the host at the end
    posts near full: 516 header results and 105 posts per 1000 cycles, host_cmd_ready low at 67% of the core edges
    ERROR full/posts_near_full cycle 5770 (6415.684 ns): posts near full: 105 posts per 1000 cycles, goal at least 125

Cause and mend
--------------

With one or two rows free, a post that finds no marker in its own slot or
the next two waits for a reclaim from the marker bitmap. That reclaim reads
the marker row for its bin and slot, then the bin row, and then writes the
bin row, with the lookups ahead of both reads. It took about 8 cycles, and
the engine spent 8.6 to 8.8 cycles a post (postrate-2).

The removal that turns a level-1 list into a marker already holds the bin,
the slot and the bin row in its context's path. ``tm_update`` now keeps them
in one of four kept markers (``kept_valid``, ``kept_bin``, ``kept_slot``,
``kept_row``, ``kept_data``), loaded at the second edge after the decision
from ``made_bin``, ``made_slot`` and ``made_data``, which the first edge
registers. A kept marker is dropped when a
write group writes its bin row (``group_tree_valid`` and ``group_tree_bin``
with its bin) or a commit clears its marker. A reclaim of a kept marker
(``kept_reclaim``) goes from the idle state to the reserve state and writes
the bin row, with no read. A reclaim from the bitmap (``bitmap_reclaim``) now
waits until no row is free and no kept marker can be used. Two assertions
check that every bin write after initialisation is announced by its write
group, and that a reclaim finds its marker in the slot that it clears.

Figures
-------

Testbench of commit 72c30b5 (seeds 1 to 4 of each case, ``+test=full
+case=NAME +seed=N``), built with Verilator on one thread. The RTL before is
that of commit 43b4187, with the testbench of commit 659cd41 for
``posts_near_full`` and its own for ``sustained_full``, which reports its post
rate as an open miss there.

.. list-table::
   :header-rows: 1

   * - case, seed
     - before: results, posts, posts owed
     - after: results, posts, posts owed
   * - ``sustained_full`` 1
     - 511, 113, 73
     - 542, 125, 0
   * - ``sustained_full`` 2
     - 517, 114, 64
     - 540, 125, 0
   * - ``sustained_full`` 3
     - 511, 114, 66
     - 540, 125, 0
   * - ``sustained_full`` 4
     - 511, 116, 53
     - 554, 125, 0
   * - ``posts_near_full`` 1
     - 516, 105, 59
     - 528, 125, 0
   * - ``posts_near_full`` 2
     - 505, 102, 67
     - 524, 125, 0
   * - ``posts_near_full`` 3
     - 506, 104, 61
     - 535, 125, 0
   * - ``posts_near_full`` 4
     - 510, 101, 70
     - 521, 125, 0

``host_cmd_ready`` was low at 57 to 71% of the core edges of
``posts_near_full`` before and at none after. On the release 1.0 RTL (commit
0e4a6ec) the same testbench gives 97 to 103 posts on seeds 1 to 4, with 504
to 512 results and ``host_cmd_ready`` low at 65 to 75% of the edges. Seeds 5 to 16 of both cases
give 125 posts as well, with 520 to 557 results. The latency that
``sustained_full`` prints is 13 to 15 cycles after and 14 to 15 before. It is
not a goal of the case.

The workload gives the same figures before and after on every seed, because
its table keeps about 100 rows free and never reclaims::

    workload seed 1: 581 results and 125 posts per 1000 cycles, latency 13 cycles
    workload seed 2: 582 results and 125 posts per 1000 cycles, latency 12 cycles
    workload seed 3: 584 results and 125 posts per 1000 cycles, latency 12 cycles
    workload seed 4: 593 results and 125 posts per 1000 cycles, latency 11 cycles
    FIGURE matches_per_kcycle 580
    FIGURE posts_per_kcycle 125
    FIGURE latency_cycles 13

All 11 runs of the bench pass after. In the ``full`` run (seed 1, after the
other cases) ``sustained_full`` gives 546 results and 125 posts and
``posts_near_full`` 535 and 125. The same testbench on the RTL of commit
43b4187 fails that run on both cases, the other ten runs passing::

    ERROR full/sustained_full cycle 37024 (41170.132 ns): sustained full table: 117 posts per 1000 cycles, goal at least 125
    posts near full: 502 header results and 103 posts per 1000 cycles, host_cmd_ready low at 71% of the core edges
    ERROR full/posts_near_full cycle 43231 (48072.316 ns): posts near full: 103 posts per 1000 cycles, goal at least 125
    BENCH FAIL test=full: 2 errors
 The commit window
build passes every run, and the ``full`` run there commits 5,352 posts 6 to
96 cycles after their FIFO writes with a least margin of 30 cycles. The
four-state reset simulation and the reset cone check pass, and
``signoff run signoff/tagmatch.toml --only bench`` on one thread passes its
15 items::

    PASS  bench        15 of 15 items passed, 113 s
    figures: bench_matches_per_kcycle=580 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

Counters bound into ``tm_update`` for this run (not committed) covered the
measured window of seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - per window, seeds 1 to 4
     - ``sustained_full`` before
     - ``sustained_full`` after
     - ``posts_near_full`` before
     - ``posts_near_full`` after
   * - reclaims of kept markers
     - none
     - 263 to 337
     - none
     - 186 to 206
   * - reclaims from the bitmap
     - 233 to 249
     - 0 or 1
     - 131 to 143
     - none
   * - idle cycles of the engine
     - none
     - 283 to 563
     - 18 to 36
     - 65 to 124
   * - mean free rows
     - 1.0 or 1.1
     - 6.3 to 7.8
     - 1.3 to 1.8
     - 5.8 to 7.1
   * - mean markers
     - 54 to 84
     - 44 to 71
     - 35 to 42
     - 22 to 25

Trials
------

Each trial ran seeds 1 to 4, most of them seeds 1 to 8, of both cases with
the same counters.

.. list-table::
   :header-rows: 1

   * - trial
     - posts per 1,000 cycles
     - reason not kept
   * - markers found in the rows of every bin read, one entry
     - 123 to 125 on ``sustained_full``
     - a table this full holds 20 to 40 markers, so few bin reads see one
   * - the same with four entries
     - 125 on seeds 1 to 4, 123 to 125 on seeds 1 to 8 once reclaims from
       the bitmap waited for no free row
     - a fifth to a third of the reclaims still came from the bitmap, and the
       engine was idle in under 50 of 3,000 cycles
   * - found markers reclaimed ahead of a waiting command
     - 123 to 125
     - fewer markers were left for the bin reads to find
   * - found reclaims started in the last cycle of a write group
     - 122 to 125, results down to 485
     - decisions lost cycles between back-to-back write groups
   * - bin writes as a further source, reclaims only with no free row
     - 125 on every seed
     - ``host_cmd_ready`` low at up to 42% of the edges for part of a window
   * - markers kept from their removal, reclaims only with no free row
     - 125 but for ``sustained_full`` seed 7, 124 with four kept markers and
       122 with eight
     - every post that finds no free row then waits for a reclaim
   * - markers kept from their removal and found in bin reads and writes
     - 125 on every seed, 0 to 3 reclaims from the bitmap
     - the removal alone, with the reclaims below 8 free rows, does as well
       without taps on the bin table's ports or a bitmap search

Protocol model
--------------

The pipeline model now keeps the marker of its bin slot from the removal that
makes it, reclaims it by the bin write alone, drops it at any write of the
bin slot or any post or free of the marker's row, and asserts at the reclaim
that the slot still points to the marker's row. Each verifier was built with
``rumur --threads 1`` and run on one thread::

    pipeline:  230063 states, 2760708 rules fired in 116s, No error found
    pipeline4: 1080054 states, 12960607 rules fired in 302s, No error found
    cover "a kept marker is reclaimed by the bin write alone" hit 2736 times

With the drop on a post of the marker's row taken out, the pipeline model
fails on ``kept marker no longer in its slot``. ``make model`` was not run,
because it runs four threads, and pipeline4 took 2 s more than its limit on
one thread. The messages model has no markers and was not rerun.

Timing
------

No new path reaches a memory address, data or write-enable pin. The reclaim
of a kept marker loads ``reclaim_bin``, ``reclaim_slot``, ``reclaim_row`` and
``leaf_row`` as the reclaim from the bitmap did, and its write group is
issued from those registers in the reserve state. The new paths end on flops
of ``tm_update``:

- ``made_bin``, ``made_slot``, ``made_data`` and ``made_spoiled`` take the
  oldest context's hash and leaf row, the sources of the removal's port
  registers, and an 8-bit compare with ``group_tree_index``.
- A kept marker is usable after an 8-bit compare of its bin with
  ``group_tree_index`` and a 9-bit compare of its row with
  ``marker_clear_row``. The usable bits pick one of four entries, and a
  63-bit four-way multiplexer feeds the reclaim registers, with
  ``kept_reclaim`` on the state and job enables: about ten gate levels from
  flops to flops.
- ``bitmap_reclaim`` adds the inverted usable bits to the enable of the
  registers that ``marker_first`` loads, beside the 256-bit search and not
  in series with it.

``cmd_ready`` and the command handshake are unchanged. The flow was not run,
so none of this is measured. Yosys (generic cells, ``synth`` and ``abc`` on
``tm_update`` alone) counts 38,476 cells against 36,066 at commit 43b4187.
Of the 2,410 more, 312 are flops.

Not checked
-----------

Mutants and gate simulation were not run. ``signoff run --only coverage`` on
one thread passes with 99.0% of the lines and 98.8% of the branches.

Seeds 11 to 14 of every run but ``workload`` pass on this RTL, except
``host_reset`` seeds 11 and 13, which fail in the same way on the RTL of
commits 43b4187 and 67bbee3. The first error is in case ``reset_3``, and later
headers take receives out of posting order::

    ERROR host_reset/reset_3 cycle 3824 (4252.248 ns): host_cmd_ready seen high at host edge 1 after the host reset ends, but it may rise only after edge 14

That fault lies outside the update engine and was not looked into.

With a fixed quarter of the headers on posted keys, the posted count of
``sustained_full`` can climb to 512 now that posts keep up. One trial RTL,
which kept markers but made no reclaims in idle cycles, reached it on seed 7,
and the reference model stopped on a post that met a full table while
headers were in flight. The committed RTL stays below it on seeds 1 to 16.
``posts_near_full`` raises its share of matching headers above 480 receives
for that reason.
