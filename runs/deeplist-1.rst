Deeplist-1: posts to a one-key list at level 3 or 4
===================================================

A stream of one key keeps every post and 750 results per 1,000 cycles when
the key's list lies at level 1 (``same_key/short_list``). With one receive of
a key whose hash differs from the stream key's in ``h[2]`` or ``h[0]``, the
list lies at level 3 or 4 and the posts fall behind. Case
``same_key/deep_list`` runs that stream from a reset with 10 or 500 receives
of the key first, and also at level 2 (``h[4]``). On the RTL of commit
2e8ad69 the passes at levels 3 and 4 fail on their posts, and
``host_cmd_ready`` falls as the command FIFO fills (``+case=deep_list``, the
testbench of 9c07cc9)::

    deep list at level 3, 10 receives first: 667 header results and 139 posts in 1200 cycles, 555 and 115 per 1000 cycles
    ERROR same_key/deep_list cycle 2023 (2249.020 ns): deep list at level 3, 10 receives first: 115 posts per 1000 cycles, goal at least 125
    deep list at level 3, 500 receives first: 667 header results and 139 posts in 1200 cycles, 555 and 115 per 1000 cycles
    ERROR same_key/deep_list cycle 7314 (8132.612 ns): deep list at level 3, 500 receives first: 115 posts per 1000 cycles, goal at least 125
    deep list at level 4, 10 receives first: 660 header results and 124 posts in 1200 cycles, 550 and 103 per 1000 cycles
    ERROR same_key/deep_list cycle 9178 (10205.380 ns): deep list at level 4, 10 receives first: 103 posts per 1000 cycles, goal at least 125
    deep list at level 4, 500 receives first: 756 header results and 124 posts in 1200 cycles, 630 and 103 per 1000 cycles
    ERROR same_key/deep_list cycle 14970 (16646.084 ns): deep list at level 4, 500 receives first: 103 posts per 1000 cycles, goal at least 125
    BENCH FAIL test=same_key: 4 errors

Release 1.0's RTL (commit 0e4a6ec) gives 192, 474, 174 and 455 results and
124, 116, 106 and 105 posts in the same four passes.

Cause
-----

Counters bound into the testbench for this run (not committed) followed the
update engine over the 1,400 cycles of each stream. A post exact took 9.03
engine cycles at level 3 and 10.02 at level 4. Without headers it takes 7
and 8. The two extra cycles went to the stream's lookups:

* Every post read its bin row twice. The first read lost to the bin read of
  the header accepted as the engine took the post, and the second went ahead
  as the claimed read (153 of 154 posts at level 3).
* Every post read its tail in a cycle of its own (state ``READ``, purpose
  ``TAIL``). The tail read, asked for as the last tree row returned, found
  both receive banks held by a context whose bin read was in flight. In all
  155 of these the busy-leaf unit held that tail.

Fix
---

* ``leaf_key_post`` is loaded as the engine takes a command, from a compare
  of the command's key with the unit's tail while the unit is ready and its
  list lies below level 1 (``leaf_first_level``, the unit's ``first_level``).
  Every bin read of such a post is urgent, the first one included. The header that it holds back
  is mostly one of the list, which the unit parks a cycle later.
* A tail read at level 3 or 4 that loses its port while the unit holds that
  tail (``tail_held``) sets ``tail_copy``. In the next cycle the unit's copy
  (``leaf_tail_data``) takes the place of the read row, and the bank terms of
  ``receive_row`` are masked. If the unit has let the tail go by then, the
  post reads it from its bank with the address loaded for the lost read.

The copy is the row that the post takes at its issue anyway (specification,
rule 5), so no ordering rule changes. With the fix the counters give 7.01
engine cycles a post at level 3 and 8.01 at level 4, one bin read and 173
tail copies for 174 posts, and at most one tail read from the read state in
each stream.

Each rule applies only where a post needs it. Where a post already keeps
its rate, a faster one refuses with its write group header bin reads that
the slower one did not, and the results fall. The first three trials below
show this, and the last two are other ways to the bin read that were not
kept:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - trial
     - result
   * - both rules at every level
     - ``same_key/one_key`` 541 results against 625
   * - the tail copy alone at every level
     - ``same_key/one_key`` 581
   * - the tail copy at level 2 (commit ec200c5)
     - ``deep_list`` at level 2 with ten receives first 458 results against
       500, with 373 header bin reads refused in 1,400 cycles against 341
       on 2e8ad69
   * - every bin read of a post urgent, with the copy at every level
     - workload 562 results against 581
   * - a claim in the cycle before a command reaches the engine, with the
       copy at every level
     - workload 557, and 9 cycles a post at level 4

In 1dd51f6 ``tail_held`` also decided whether ``read_memory`` and
``read_address`` took the step's bank and address, which put the slot
compare in series with their enables. Commit ec200c5 loads them as before.

Results
-------

Verilator 5.046 with ``+verilator+seed+1 +period_ns=1.111``, built on two
threads. Before is the RTL of 2e8ad69 with the testbench of this branch for
``deep_list`` and with its own testbench for the rest. After is commit
0bd532c with the testbench of f016c77. The ``deep_list`` figures come from
the whole ``same_key`` run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, results and posts per 1,000 cycles
     - before
     - after
   * - ``same_key/deep_list``, level 2, 10 receives first
     - 500, 125
     - 500, 125
   * - ``same_key/deep_list``, level 2, 500 receives first
     - 585, 125
     - 585, 125
   * - ``same_key/deep_list``, level 3, 10 receives first
     - 555, 115
     - 500, 125
   * - ``same_key/deep_list``, level 3, 500 receives first
     - 555, 115
     - 625, 125
   * - ``same_key/deep_list``, level 4, 10 receives first
     - 550, 103
     - 500, 125
   * - ``same_key/deep_list``, level 4, 500 receives first
     - 630, 102
     - 629, 125
   * - ``same_key/short_list``
     - 750, 125
     - 750, 125
   * - ``same_key/one_key``
     - 625, 125
     - 623, 125
   * - ``full/sustained_full``
     - 539, 125
     - 539, 125
   * - ``full/posts_near_full``
     - 526, 125
     - 526, 125
   * - workload FIGURE lines, results, posts, latency
     - 581, 125, 13
     - 581, 125, 13

The workload gives the same line for each of its eight windows before and
after, since none of its posts meets the unit's list below level 1. With
``+seed`` 1 to 4 it gives its FIGURE lines as 581, 125, 13 and 581, 125, 13
and 579, 125, 18 and 580, 125, 13, before and after alike. The 18 cycles
are those of the window of seed 5, as in rates-1.

``one_key`` gives 625 before and after when run alone with
``+case=one_key``. In the whole run it gives 623 after, because the cases
ahead of it end at another cycle (``stream`` takes 3,243 cycles against
3,239), and no rule of the fix acts in its window.
``twin_walk``, which prints no goal, gives 475 results in 2,000 cycles and a
longest wait of 110 cycles as the oldest header after, against 506 and 108
before.

On a short list below level 1 the stream gives exactly 500 results, one
match and three misses in each eight cycles, because the unit takes a tail
only as the last row of a level-1 list. At level 4 a post takes 8.0 engine
cycles, exactly the eight cycles between posts. At level 2 it takes 7.8 on
the short list (8.0 on 2e8ad69), because its node read loses to contexts
whose bin reads in flight hold node bank 0 (139 of 174 posts), and its tail
is read in a cycle of its own. These figures meet their goals with no
margin.

The six passes make the ``same_key`` run about 139,000 core cycles long,
past the testbench's watchdog of 150 us, which is now 200 us (commit
f016c77).

Checks
------

All 11 bench runs pass, and so do seeds 11 to 16 of ``random``,
``wildcard``, ``full``, ``backpressure``, ``same_key``, ``core_reset``,
``host_reset``, ``directed``, ``sequence`` and ``config``. On 2e8ad69 the
same seeds of ``same_key`` fail in the four passes at levels 3 and 4 and
nowhere else. tests/reset_x and tests/reset_cone pass. tests/commit_window
on two threads passes every run, the ``full`` run committing 9,385 posts 6
to 99 cycles after their FIFO writes with a least margin of 30 cycles, as in
rates-1, and ``same_key`` 7,626 posts with a least margin of 25.
``signoff run signoff/tagmatch.toml --only bench -j 2``::

    PASS  bench        15 of 15 items passed, 71 s
    figures: bench_matches_per_kcycle=581 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

Case ``same_key/tail_copy_released`` (commit 7c89ce5) covers the branch in
which a post at level 3 or 4 has lost its tail read while the unit held the
tail, and the unit has let the tail go by the next cycle. The post then
reads the tail from its bank (``PURPOSE_TAIL`` with ``tail_copy`` set and
``tail_from_leaf`` clear). In the case a walk on a list of another bin waits
for room in match-out until ``hdr_ready`` falls for the post's bin claim. A
third header on that list is offered with the release, and its tree reads
take the port of the post's tail read. The walk's decision makes the unit
load that list at the next edge. The branch is taken once at level 3 and
once at level 4, and both lists are then taken in posting order, the
appended row last. The coverage stage, run with the case, no longer lists
the branch (1,799 of 1,813 lines and 689 of 695 branches, against 1,798 and
688). In that cycle the unit's copy still equals the row in the bank,
because the unit loads another list only while clean. Taking the copy
anyway therefore changes no result, and the case does not catch it. A
release read that lacks the bank and address of the lost read fails the
case and no other run.

Timing
------

The RTL has not been synthesized with the kit or placed, so no slack is
measured. A generic Yosys synthesis of ``tm_update`` alone (``read_slang``,
``synth -flatten``, ``abc -g simple``), with the gate levels of each
endpoint counted over the written netlist, gives the table below. Paths
whose logic did not change move by up to two levels between the two
netlists (``update_memory`` from 6 to 8), which is the resolution of the
count.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path, gate levels
     - 2e8ad69
     - 0bd532c
   * - memories' read data to ``read_memory`` and ``read_address``
     - 18 and 17
     - 18 and 18
   * - memories' read data to ``update_address``
     - 10
     - 10
   * - memories' read data to ``state``
     - 25
     - 29
   * - memories' read data to ``tail_copy``
     -
     - 20
   * - memories' read data to ``receive_row``
     - 4
     - 3
   * - memories' read data to ``leaf_case``, through the tail hash
     - 44
     - 48
   * - registers to ``update_urgent``
     - 6
     - 7
   * - the busy leaf's tail to ``leaf_key_post``
     -
     - 11
   * - cells and flops of ``tm_update``
     - 39,674 and 4,108
     - 40,603 and 4,110

The one added level into a memory pin is on ``update_urgent``, which the
node store uses to pick the enable and address of each memory. The added
term (``leaf_key_post`` with the post job) comes from registers beside the
claim history, and is not on the path from a memory's read data to an
address. ``tail_held`` adds a 9-bit compare of the returned slot with the
leaf's tail row, from the bin and node read data into ``tail_copy`` and
``state`` only. The receive row gains a third term from registers and is no
deeper, but Yosys maps the unchanged tail hash behind it in 39 levels
against 34, so the path into ``leaf_case`` reads 48 against 44. Write
enables and write addresses do not change, and ``tm_node_store`` and
``tm_busy_leaf`` gain no logic. The paths to watch in the next placement are
the slot compare into ``state`` and ``tail_copy``, the bin table's enable
and address select through ``update_urgent``, and the tail hash into
``leaf_case``, which was already the longest path from a memory in this
module.

Not run
-------

Synthesis with the kit, placement, timing and gate simulation were not run.
Coverage and mutants were not run. The protocol models were neither changed
nor run. Their post reads its tail from the bank, and the document on the
ordering models lists the copy among what they leave out.
