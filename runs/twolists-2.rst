Twolists-2: two streams of one key from empty lists, and a trial of the post rules
================================================================================

Case ``same_key/two_lists`` now also runs its stream on empty lists. Each
key gets only the receive beside it that holds its list at level 2, 3 or 4,
and the traffic of twolists-1 starts at once. On the RTL of commit 7aeeea4
(``tests/two_lists/run.sh``, Verilator 5.046 on two threads)::

    two lists at level 1 from empty lists: 3516 header results (600 matched) and 600 of 600 posts in 4800 cycles, 732.5 and 125.0 per 1000 cycles
    two lists at level 2 from empty lists: 1622 header results (442 matched) and 445 of 600 posts in 4800 cycles, 337.9 and 92.7 per 1000 cycles
    two lists at level 3 from empty lists: 1529 header results (417 matched) and 419 of 600 posts in 4800 cycles, 318.5 and 87.3 per 1000 cycles
    two lists at level 4 from empty lists: 1311 header results (412 matched) and 413 of 600 posts in 4800 cycles, 273.1 and 86.0 per 1000 cycles
    TWO_LISTS FAIL: BENCH FAIL test=same_key: 11 errors

The passes with ten receives first give the figures of twolists-1 again,
and the RTL of commit 00012a6, with the mend of nodeleak-1, gives every
figure of the case unchanged.
Below level 1 the host's backlog grows to 155 to 187 posts by the end of
the window, and ``host_cmd_ready`` is low at 4,008 to 4,114 of its 4,800
edges. The tables put each list at level 1 for 841 to 1,848 edges of the
window::

    two lists at level 2 from empty lists: tables put the list of A (hash d672) at level:edges 1:1848 2:2952
    two lists at level 4 from empty lists: tables put the list of A (hash e644) at level:edges 1:848 4:3952

Each removal of a list's only row below level 1 takes its path back into
the bin row, the next post splits it again, and each of these writes
restarts every walk of the list from the bin read. At level 1 an emptied
list leaves an empty marker that the next post reuses, so neither writes
the bin row, and the stream keeps its goals.

Trial of the post rules
-----------------------

A trial on the development branch ``two-lists-mend`` (not in this RTL) gave
a post exact that meets a list below level 1 which a lookup descends the
read rules of a post to the busy-leaf unit's list: its bin read and its
later tree reads go ahead of the lookup contexts. It also kept the new link
of a post's tail that a removal rewrote, instead of reading the tail again.
Both rules are formed from registers. With ten receives first, a post to
the list that the unit does not hold then took 6, 7 and 8 engine cycles at
levels 2, 3 and 4 against 10, 8 and 9, and every post of the window was
taken at every level:

.. list-table::
   :header-rows: 1

   * - results and posts per 1,000 cycles, ten receives first
     - level 1
     - level 2
     - level 3
     - level 4
   * - commit 7aeeea4
     - 647.1, 125.0
     - 117.7, 118.8
     - 126.7, 125.0
     - 117.5, 119.0
   * - trial
     - 655.0, 125.0
     - 125.8, 125.0
     - 124.8, 125.0
     - 125.0, 125.0

The results stay at the post rate. The unit parks the headers of its own
list on its head rows, and those of the other list decide from walks that
each removal and post of that list restarts. Decisions go in acceptance
order, so each parked header waits for the header of the other key before
it, and in the level-4 window that header restarted twice from the bin read
and twice from the tail read on average. Matches cannot exceed the posts,
so the goal of 500 results needs at least 375 misses per 1,000 cycles, that
is lists that drain. That needs a change of the tree structure below
level 1: either removals that leave an empty marker and a path that a
reclaim collapses later, or walks that wait for the next post on a list's
last row as the unit does. Both change the ordering rules and the node
capacity argument of the specification, and would need the design review
and the protocol models first. Neither was tried.

The trial passed every bench run, coverage (99.2% of lines, 99.1% of
branches) and the workload's figures (581, 125 and 13), and one new mutant
survived: ``post_commit`` inverted in the condition of ``node_clear``. The
trial's tail rule removed the tail reads again on which the case
``directed/split_retries`` caught that mutant.

Not checked
-----------

The trial's RTL was not synthesized or placed, and the streams from empty
lists were not run on it.
