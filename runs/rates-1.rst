Rates-1: kept markers and the busy leaf's tail decision together
===================================================================

The kept markers of postrate-3 and the tail decision of samekey-5 were made
apart from each other on the RTL of commit 43b4187 and were merged onto main.
``rtl/tm_update.sv`` merged without a textual conflict, and every bench run
passed on the merged RTL. The two still met in one place.

Cause and mend
--------------

A kept marker takes its bin row from the path of the context whose removal
made the marker (``made_data`` from ``removal_leaf_row``). For a walk, rule 4
of the specification keeps that row current up to the decision. A decision
from the unit's tail bit (``pop_tail``) also leaves a marker, but its context
parked on the tail bit, often before its own bin read returned, and ignores
bin writes while parked. Its path row can be the row of the bin that the
context read for its previous header. The kept reclaim then wrote that row
into the bin, over the bin's other slots.

The bench did not reach this. In its runs no marker from the tail was kept and
reclaimed, because the tail decision happens on short lists, which the runs
with a near-full table do not build. Case ``full/kept_tail_marker`` builds it.
On the merged RTL (commit 90b995d) the reclaim assertion of ``tm_update``
stops the case and the whole ``full`` run::

    %Error: tm_update.sv:1785: Assertion failed in tagmatch_tb.dut.u_update: reclaim of row 1 finds slot 3 of bin 195 holding 000
    %Error: tm_update.sv:1785: Assertion failed in tagmatch_tb.dut.u_update: reclaim of row 261 finds slot 1 of bin 46 holding 000

``made_parked`` registers ``pop_valid`` beside the other ``made_*`` registers
and holds off ``made_keep``. A marker from the tail is reused by the next post
of its key, as in samekey-5, or reclaimed from the bitmap once no row is free.
With the mend the case passes, and a probe bound into ``tm_update`` for these
runs (not committed) counted, over all 11 bench runs, 661 kept reclaims, all
from walks, with every kept bin row equal to the row in the bin table and no
reclaim write that changed another slot. The ``full`` run makes 16 markers
from the tail and keeps none of them.

The testbench's ``same_key/short_list`` now fails below 500 results per 1,000
cycles, since it no longer reports an open miss.

Figures
-------

Verilator 5.046 with ``+verilator+seed+1 +period_ns=1.111``, built on two
threads. The first two columns are those of postrate-3 and samekey-5, the
branch column from the branch that mends the figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 43b4187
     - its branch
     - merged (6be48cd)
   * - ``full/sustained_full`` seeds 1 to 4, results and posts
     - 511, 517, 511, 511 and 113 to 116
     - 542, 540, 540, 554 and 125 (84a2cee)
     - 542, 559, 542, 554 and 125
   * - ``full/posts_near_full`` seeds 1 to 4, results and posts
     - 516, 505, 506, 510 and 101 to 105
     - 528, 524, 535, 521 and 125 (84a2cee)
     - 528, 524, 535, 521 and 125
   * - ``same_key/short_list`` results and posts
     - 208, 125
     - 750, 125 (aec4683)
     - 750, 125
   * - ``same_key/one_key`` results and posts
     - 623, 125
     - 625, 125 (aec4683)
     - 625, 125
   * - ``same_key/stream`` results
     - 123
     - 123 (aec4683)
     - 123
   * - ``same_key/twin_walk`` longest wait as the oldest header
     - 111 cycles
     - 108 cycles (aec4683)
     - 113 cycles
   * - workload FIGURE lines
     - 580, 125, 13
     - 581, 125, 13 (aec4683)
     - 581, 125, 13

``host_cmd_ready`` was low at none of the core edges of ``posts_near_full``
on seeds 1 to 4. The workload with ``+seed`` 1 to 4 gives its FIGURE lines
as 581, 125, 13 and 581, 125, 13 and 579, 125, 18 and 580, 125, 13. The 18
cycles come from the window of seed 5 in the run of ``+seed=3``::

    workload seed 5: 582 results and 125 posts per 1000 cycles, latency 18 cycles

Both branch heads give the same 18 cycles in that window with the same
testbench command, so it does not come from the merge. The latency goal is
an open item on any seed, and that window was not looked into further. The bench run of ``workload`` (``+seed=1``) gives::

    FIGURE matches_per_kcycle 581
    FIGURE posts_per_kcycle 125
    FIGURE latency_cycles 13

All 11 bench runs pass, and ``host_reset`` passes with seeds 1 to 20, so the
seed-5 failure of samekey-5 and the seed 11 and 13 failures of postrate-3 are
gone with main's testbench, which holds every host reset across the edges at
which ``host_cmd_ready`` may still be high. tests/commit_window with two
threads passes every run, the ``full`` run committing 9,385 posts 6 to 99
cycles after their FIFO writes with a least margin of 30 cycles.
tests/reset_x and tests/reset_cone pass.

``signoff run signoff/tagmatch.toml --only bench,coverage,mutants -j 2``
passes all three, the first time that coverage and mutants are judged since
bench-4::

    PASS  coverage     3 of 3 items passed, 109 s
    PASS  bench        15 of 15 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 556 s
    figures: bench_matches_per_kcycle=581 bench_posts_per_kcycle=125 bench_latency_cycles=13 bench_window_start_ns=1795 bench_window_end_ns=8461

Coverage reaches 99.2% of the lines (1,792 of 1,806) and 99.1% of the
branches (684 of 690). Mutants give 28 of 30 caught over all modules and 19
of 20 over the control logic, with one equivalent in each draw. The three
survivors are those of bench-4: ``read_granted[0]`` stuck at 1 in
``head_return``, ``context_hash[58]`` stuck at 0 in the unit's ``wanted``,
and ``written_row[b] == last_row`` inverted in ``read_clean``. None is new.

Timing
------

The mend adds one flop (``made_parked``, from ``pop_valid``) and one input on
the ``made_keep`` AND, which ends on the enables of the kept-marker
registers. No path into a memory pin changes. The merge brings the new paths
of both branches together in ``tm_update`` without putting either in series
with the other: the kept reclaim (about ten gate levels, flops to flops) and
the post's ``marker_reuse`` and ``tail_reread`` choice, which loads the
registers ``read_memory``, ``read_address``, ``new_row`` and ``leaf_case``.
The paths that end nearest the memories are those of samekey-5: the header
hash into ``pending_address_q`` one level longer (33 against 32 in a generic
synthesis), and the unit's tail compares and head row multiplexers.

A generic Yosys synthesis of ``tm_update`` alone (``read_slang``, ``synth
-flatten``, ``abc -g`` to simple gates, ``ltp -noff``) gives:

.. list-table::
   :header-rows: 1

   * - RTL of ``tm_update``
     - gates and flops
     - longest path, gate levels
   * - short-list-rate (a6464ef)
     - 37,174
     - 56
   * - post-rate-full (84a2cee)
     - 39,036
     - 56
   * - merged (6be48cd)
     - 38,913
     - 56

In all three the longest path runs from ``command`` to ``sequence_counter``,
as before either branch. Neither the merged RTL nor either branch has been
synthesized with the kit or placed, so no slack at 900 MHz at SS is measured.
The paths to watch in the next placement are the kept reclaim into the
reclaim registers, the post's choice between ``marker_reuse`` and
``tail_reread`` into ``read_memory`` and ``read_address``, and the
busy-leaf unit's tail compares into ``leaf_hit``, which reaches the
contexts' state and ``pop_valid``.

Protocol models
---------------

``make model THREADS=2`` passes, each verifier within its five-minute limit::

    messages:  10110196 states, 32409312 rules fired in 132s, No error found
    pipeline:  230063 states, 2760708 rules fired in 87s, No error found
    pipeline4: 1080054 states, 12960607 rules fired in 153s, No error found
    cover "a kept marker is reclaimed by the bin write alone" hit 2736 times

The state counts are those of postrate-3, since the pipeline model has
neither the tail decision nor the emptied list, and so it does not show the
fault above either. Case ``full/kept_tail_marker`` covers it instead.

Not run
-------

Synthesis with the kit, placement and gate simulation were not run.
