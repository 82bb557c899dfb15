Receive write buffers: latency-1
================================

The slowest uncontended header of bench-1 (seed 6, header 6481, message
``7a6fca01``, accepted at edge 25423) was followed through the RTL of commit
62c398e in a copy of the testbench that printed every context, grant and write
group each cycle. The copy was not committed. Its leaf is at level 1 with a
list of two rows, so the latency table gives 6 cycles. It took 15:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - context 4 and receive bank 1
   * - 25424
     - bin address at the bin table
   * - 25425
     - leaf found, tail in bank 1, lost to a post's write group
       (bin table and both receive banks)
   * - 25426 to 25428
     - tail read pending, bank 1 to older contexts 1 and 2 (a walk read, the
       hold of that walk, a tail read)
   * - 25429
     - bank 1 to an urgent read of the update engine
   * - 25430
     - bank 1 to older context 3
   * - 25431 to 25433
     - bank 1 to three removal write groups
   * - 25434
     - tail address at bank 1, nine edges late
   * - 25435, 25436
     - head read lost once, as the table allows, then granted
   * - 25437, 25438
     - head compared, decision registered and result in match-out

Lines of the trace around the grant, cut to contexts 3 and 4 (``WR`` is a
write group, ``PL2@r1`` a pending tail read of bank 1)::

    25431: WR r1 (g01 r001) mv !rdy | c3[5050 a4] FL2@r1 finish OLDEST | c4[ca01 a3] PL2@r1 ask r1 need r1 got - LOST
    25432: WR r1 (g01 r001) | c3[5050 a4] done cand OLDEST ready DECIDE | c4[ca01 a3] PL2@r1 ask r1 need r1 got - LOST
    25433: WR r1 (g01 r001) mv !rdy | c4[ca01 a4] PL2@r1 ask r1 need r1 got - LOST OLDEST
    25434: UPD ask b urg b won b !rdy | c4[ca01 a4] PL2@r1 ask r1 need r1 got r1 GRANT OLDEST

The two younger headers waited for this decision and also took 15 cycles. Over
the 35 uncontended headers above 11 cycles in the eight windows, the cycles
in which a needed read lost its port went to older contexts with a real read
(115), removal write groups (98), write groups of posts and reclaims (57),
urgent reads of the update engine (30) and holds of older contexts (26).
Headers already compared waited 118 cycles for older decisions. Removals and
posts wrote one receive bank in about 16% of the cycles, and in half of those
cycles a lookup wanted that bank. With receive writes taken off the ports (a
second port in a scratch copy, not a design) every seed stayed within 11
cycles, so the writes were the cause and the older lookups mostly queued
behind them.

Change
------

Each receive bank gets a write buffer of six rows (``tm_receive_buffer``,
instantiated in ``tm_node_store``). Write groups are unchanged and still
write the tables at their edge for every ordering rule. Their receive rows
wait in the buffer, which writes them into the bank in a cycle without a
read. A read of a buffered row is marked stale from registers in the cycle in
which it returns, the context or the busy-leaf unit drops it and asks again,
and the buffer writes that row first. The update engine never reads a
buffered row, so its receive read path, the slowest of the block, is
unchanged. No multiplexer was added on any read data, and the late context
addresses still pass one OR gate to the banks. A buffer of four rows gave
17 cycles on seed 2 (full buffers took the port), six gave 12 and eight 13.

Results
-------

``signoff run signoff/tagmatch.toml -j 2 --only design,bench`` at commit
e2248b5::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 47 s
    figures: bench_matches_per_kcycle=566 bench_posts_per_kcycle=125 bench_latency_cycles=12

.. list-table::
   :header-rows: 1

   * - seed
     - results per 1,000 cycles, bench-1
     - latency-1
     - latency in cycles, bench-1
     - latency-1
   * - 1
     - 588
     - 578
     - 12
     - 12
   * - 2
     - 584
     - 566
     - 12
     - 12
   * - 3
     - 587
     - 582
     - 14
     - 12
   * - 4
     - 569
     - 575
     - 14
     - 11
   * - 5
     - 573
     - 576
     - 12
     - 12
   * - 6
     - 567
     - 583
     - 15
     - 12
   * - 7
     - 562
     - 584
     - 12
     - 12
   * - 8
     - 575
     - 574
     - 14
     - 10

Every window accepts 125 posts per 1,000 cycles, as before. Uncontended
headers over 11 cycles fall from 35 of 8,029 to 9 of 7,939, each at 12. The
``same_key`` run gives 616 results and 125 posts on ``one_key`` (623 before),
122 results on ``stream`` (123) and a longest wait of 115 cycles on
``twin_walk`` (111).

``signoff run signoff/tagmatch.toml -j 2 --only mutants,coverage`` at the
same commit::

    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 547 s

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - bench-3 (d8adffb)
     - latency-1 (e2248b5)
   * - lines
     - 90%
     - 98.7%
     - 98.5%
   * - branches
     - 90%
     - 99.1%
     - 98.7%
   * - mutants, all modules
     - 26 of 30
     - 29 of 30
     - 28 of 30
   * - mutants, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20

Every line of ``tm_receive_buffer`` is reached. The survivors are those of
bench-3 (node bitmap bit 356, the busy leaf's hash bit in ``wanted`` and its
``last_row`` compare), and the draw moved by one mutant in the new module.

Open
----

``bench_latency_cycles`` still misses its goal by one cycle. The remaining
waits are tail and head reads behind older contexts whose tree reads hold
both receive banks, urgent reads of the update engine, and decisions held by
reclaims. In seed 2 the free receive rows run out near the end of the window,
so every post then waits for a marker reclaim, and a later schedule can push
the last post of the window out of it.

Not checked: synthesis and placed timing of the buffers (1,632 flops and
their compares), the aged slack of the stale and drain logic and of the
address flops on the receive bank addresses, gate-level simulation, the
Murphi pipeline model (which has no buffer), and an independent review of
the change.
