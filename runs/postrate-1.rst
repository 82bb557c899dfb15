Postrate-1: posts in the steady state of the table
==================================================

The sustained workload now runs into the steady state of the table. It posts
250 exact receives of random keys, then offers a header at every edge, about a
quarter of them on posted keys, and a post every eight cycles, and measures
6,000 cycles from 300 cycles after the traffic starts. On the release 1.0 RTL
the posts keep up for about 3,500 cycles and then fall behind, and the host is
left owing posts at the end of every window::

    workload: results/posts in each 1000 cycles 587/125 585/125 585/125 566/125 537/117 535/101, 213 receives posted and 32 posts owed by the host at the end
    FIGURE matches_per_kcycle 550
    FIGURE posts_per_kcycle 118

Each removal that empties a level-1 list writes an empty marker into its
receive row, and the marker keeps that row. Markers were reclaimed only while
fewer than 8 rows were free, so in steady traffic they took up all the spare
rows, and from then on nearly every post exact waited for a reclaim: a read of
the marker row, a read of the bin row and a write of the bin row, each of the
reads behind the lookups on its port.

A post exact that writes its bin row now takes the row of a marker in one of
the next two slots of that row ahead of a free row, and clears that slot in
the same bin write (``spare_use``, ``spare_taken`` and ``post_row`` in
``tm_update``). The marker bitmap shows which slots of the bin row hold
markers. The bin row and the marker row are written by the post's own write
group, so the contexts that rest on either restart as for any post. The
markers that build up in steady traffic are then taken by the posts that land
in their bin rows, and the reclaims that remain fit in the idle cycles of the
update engine.

Figures
-------

Worst of workload seeds 1 to 8, from the sign-off testbench of commit 23e454b
built with Verilator on two threads, on the release 1.0 RTL (that commit) and
on the mended RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - this run
   * - ``posts_per_kcycle``
     - 118 (118 to 123 over the seeds)
     - 125 (125 on every seed and in every 1,000 cycles)
   * - ``matches_per_kcycle``
     - 550 (550 to 568)
     - 580 (580 to 593)
   * - ``latency_cycles``
     - 16
     - 13
   * - posts owed by the host at the end of a window
     - 13 to 42
     - 0
   * - seeds 9 to 16 (``+seed=9``): posts, results, latency
     - 117, 552, 15
     - 125, 579, 13

``signoff run signoff/tagmatch.toml --only bench`` gives the same worst
figures, with all 11 runs at BENCH PASS, on the release 1.0 RTL and on the
mended RTL::

    figures: bench_matches_per_kcycle=550 bench_posts_per_kcycle=118 bench_latency_cycles=16
    figures: bench_matches_per_kcycle=580 bench_posts_per_kcycle=125 bench_latency_cycles=13

The 11 runs take 7.6 s of simulation together. Every run also passes in the
commit window build (``tests/commit_window/run.sh``), and the workload commits
its 8,304 posts 6 to 42 cycles after their FIFO writes. The least margin of
any run is 15 cycles, in ``backpressure``. Seeds 11 to 14 of the ``directed``,
``random``, ``wildcard``, ``full``, ``backpressure``, ``core_reset`` and
``host_reset`` runs pass as well. Coverage, mutants and gate simulation were
not run.

The first version looked at all three other slots of the bin row and gave 581
results and 14 cycles over seeds 1 to 8. Two slots give the same rate with two
selects from the bitmap instead of three, and one slot gave 566 results,
falling to 526 to 556 in the last 1,000 cycles of the windows. Yosys (generic
cells, ``synth`` and ``abc`` on ``tm_update`` alone) counts 33,886 cells for
the release 1.0 engine, 37,676 with three slots and 36,292 with two.

Not met
-------

A copy of the testbench that was not committed posts 500 receives first and
aims a fixed 25% of the headers at posted receives. Few rows are then spare,
so few bin rows hold a marker, and the mended RTL gives 110 to 121 posts per
1,000 cycles over seeds 1 to 8 against 105 to 111 on the release 1.0 RTL. A
trial that clears the slot in the bin row at the removal itself, instead of
writing a marker, while fewer than 8 rows are free kept the posts at 125 in
that copy. Its bin writes took port cycles from the lookups there (490 to 515
results, and on seed 4 the posted count reached 512), and in the workload it
gave 556 results against 581 with the three-slot reuse, so it was not kept.

Timing of the new path from the marker bitmap through the slot select to the
write group registers has not been measured, because the flow was not run.