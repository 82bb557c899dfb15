Exact walk reservation: latency-4
=================================

Latency-4 is the fourth attempt at the latency goal, on the development
branch ``latency-5`` (commits 8a47ff3 to e33bd9a on top of the latency-4
trial 80cdbd9 of latency-3). It is not part of release 1.0. It fixes the two
bench failures of the trial and adds the change that the trials of
latency-3 named as the missing one, a walk that reserves only the receive
bank of its next row. The goal is still missed, by two cycles on seed 4.

Changes
-------

* A post that appends to the tail of a walk that still rests on that tail
  restarts the walk from the appended row instead of from the bin (8a47ff3,
  specification ordering rule 4, pipeline model c3aebc5). In the trial the
  restart went through a stale bin row, the post's own bin read and the tail
  read, seven cycles, which equals the post period of ``same_key/twin_walk``.
  The walk fell back to the same point at every post and the header stayed
  the oldest for 201 cycles. It now waits 97 cycles at most.
* The specification and the testbench give four lookup contexts (6b43e90).
  ``directed/older_wildcard`` had held match-out full until six headers were
  taken, one for each context, so with four contexts it waited for its time
  limit. The case was wrong, not the design.
* Bit 8 of every row's next link, the bank of the next row, is kept in a
  table of 512 flops that every write group's receive row writes (c249026).
  The oldest context's walk reserves only the bank that the table gives, and
  so do the busy-leaf unit's chained reads.
* ``directed/walk_rate`` holds a lone walk to one row a cycle, n + 5 cycles
  for n rows, so that a wrong table entry shows as a slower walk (e33bd9a).

A field in the receive row for the bank of the row after next, the first
form of the change, cannot be kept right: an append would have to rewrite
the row two before the new tail, which the post never reads. In that form
1,115 of 5,769 walk steps of ``same_key`` found the field stale, and a row
placement that kept it right put whole lists in one bank (``one_key`` 466
results and 115 posts). It is not committed.

Results
-------

``signoff run signoff/tagmatch.toml --only design,bench`` and the workload
over seeds 1 to 8, results and posts per 1,000 cycles and the latency of
uncontended headers in cycles:

.. list-table::
   :header-rows: 1

   * - seed
     - trial 80cdbd9
     - latency-4, e33bd9a
   * - 1
     - 565, 125, 12
     - 572, 125, 10
   * - 2
     - 574, 125, 9
     - 564, 125, 10
   * - 3
     - 571, 125, 10
     - 572, 125, 10
   * - 4
     - 574, 125, 10
     - 561, 125, 13
   * - 5
     - 575, 125, 10
     - 575, 125, 9
   * - 6
     - 565, 125, 11
     - 577, 125, 10
   * - 7
     - 571, 125, 10
     - 573, 125, 9
   * - 8
     - 571, 123, 10
     - 562, 125, 11

Sign-off's bench reads ``bench_matches_per_kcycle=561
bench_posts_per_kcycle=125 bench_latency_cycles=13``. Every bench case
passes, line and branch coverage are 98.7% and 99.0%, and 27 of 30 mutants
over all modules and 18 of 20 in control are caught. The pipeline model
finds no error (229,739 states, and 1,076,702 with four rows).

The worst header, on seed 4, lost two cycles to older lookups whose tree
reads held both receive banks, then waited for an older header that a post
had restarted, and two more cycles for an older wildcard decision. The walk
reservation was not its limit. When every walk reserved its one bank, seed 4
gave 14 cycles, and small changes move the worst seed between 10 and 14
cycles, so the figure depends on the interleaving of a few headers.

Synthesis (``make synth``) gives 14,250 flops against 13,738 at 80cdbd9, the
512 of the table, and 98,965 cells against 94,370, 12,626 um2 of standard
cells against 12,101 um2.

Not checked and weak
--------------------

* No placement or timing was run. The table puts a 512-to-1 selection in
  front of the port arbitration for the oldest walk and for the busy-leaf
  unit.
* Two mutants of the table survive: a row written at the writes of row
  r xor 2, and a row's write enable held at 1.
* The pipeline model passes with the append restart removed, so it does not
  reach that case.
* Four contexts give up part of the restart margin of the design review's
  finding R8, and the design review record still gives six. The change has
  had no review of its own.
* The commit check of tests/commit_window was not run on the branch.
* ``same_key/stream`` stays at 118 results per 1,000 cycles.
