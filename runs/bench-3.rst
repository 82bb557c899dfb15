Bench-3: tests for the survivors of ci-3
=========================================

CI-3 left five mutants that no run of the testbench caught. Two new directed
cases and a check in the ``host_reset`` run now catch three of them. The other
two change only how often the busy-leaf unit loads or refills a list, which
no goal of the specification bounds. The RTL is unchanged (that of commit
d409c00).

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - stimulus and check
   * - ``directed/older_wildcard``
     - six keys, each with a wildcard and an exact receive whose sequences
       agree above one 4-bit group of the age compare and differ within it,
       for each group of bits 22:0 in turn. The advance command places the
       sequences. Match-out is held full by four misses, so the six headers
       are taken into contexts 0 to 5 (the lowest free context is taken
       first) and each must take the older receive of its pair. The wildcard
       is posted first in six rounds and the exact receive first in six more.
   * - ``directed/node_refill``
     - after ``node_pool`` has emptied the table, its pair fill is repeated:
       256 pairs, one in each bin, whose resolved hashes differ only in
       ``h[1:0]``. This shape needs 256 nodes at each of levels 2 to 4, so
       banks 1 and 2 are full and bank 3 holds the one level-2 node that
       bank 0 cannot. All 512 receives are then matched by ``sweep``.
   * - ``host_reset`` runs
     - ``host_cmd_ready`` must stay low through host edge 14 after the host
       reset ends, the earliest edge in the Resets section of the interface
       description. On the RTL it is first seen high at edge 15 in all 45
       resets of seeds 1 to 9.

The specification's test list names both directed cases and the new check of
the ``host_reset`` run.

Bad designs
-----------

Each survivor was applied to a copy of the RTL in the build folder,
and was not committed. Survivor 5 was applied to context 5 alone, with the
group whose borrow is lost chosen at run time. Each copy was then run against
the new bench.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - fault
     - run
     - first error
   * - survivor 5, the borrow of group 0, 1, 2, 3, 4 or 5 lost in context 5's
       age compare (six runs)
     - ``directed``
     - in each run the header in context 5 takes the younger exact receive,
       then the next header on that key finds the wildcard
   * - the same copy with no group lost
     - ``directed``
     - none, BENCH PASS
   * - survivor 0, bit 356 of the node free map never set
     - ``directed``
     - the last pair of ``node_refill`` misses (10 errors)
   * - survivor 9, ``core_resume`` equal to ``core_running``
     - ``host_reset``, seeds 1, 2, 3 and 5
     - ``host_cmd_ready`` high at host edge 12, 13 or 14
   * - survivor 26, bit 10 of context 3's hash cleared in ``wanted``
     - ``same_key``, seeds 1 to 5
     - none
   * - survivor 97, the compare with ``last_row`` inverted in ``read_clean``
     - ``same_key``, seed 1
     - none

Lines from the runs::

    ERROR directed/older_wildcard cycle 62018 (68963.460 ns): header 3993 (message cf4919c9, key 7f2f141c46ee8ce69,
      accepted at cycle 61984): expected handle 307ec7 (wildcard) (command 3836 entered at cycle 61349, surely visible
      from 61641), seen match handle 0ac159 message cf4919c9 [067a48ce48560ac8], a take of command 3843 out of posting order
    ERROR directed/node_refill cycle 57859 (64338.652 ns): header 3902 (message 9190d7de, key 3bb8f8017b7984c1a,
      accepted at cycle 57844): expected handle 55ecbe (command 3762 entered at cycle 56201, surely visible from 56310),
      seen miss message 9190d7de [048c86bef0000001]
    ERROR host_reset/reset_0 cycle 1039 (1155.154 ns): host_cmd_ready seen high at host edge 12 after the host reset
      ends, but it may rise only after edge 14

With bit 356 (row 100 of bank 1) lost, bank 1 holds 255 level-3 nodes, so the
last post of the refill takes both its level-2 and its level-3 node from
bank 3. Both get the same free row of bank 3, and that pair's lookups miss.

The RTL shows the cause. With ``core_resume`` taken from ``core_running``
alone, the core side leaves the flush while the host's request is still
seen, and then stops again. The acknowledge toggles, and the host sees it low
early and opens the FIFO two or three host edges before the interface
allows. No command was lost or repeated in these runs, so only the ready edge
shows the fault.

Survivors 26 and 97
-------------------

The following is reasoning, not proof.

``wanted`` only decides whether the busy-leaf unit loads a list at a walk
decision. The unit loads only while it is clean and no context holds a match
bit, so a load at any such time is safe, and a load that is missed is made at
a later walk decision on the key. Survivor 26 clears bit 10 of the oldest
hash only while context 3 is the oldest, so at worst it delays a load by one
decision. On the ``same_key`` seeds 1 to 5 the faulty copy gives the same
stream, one-key and burst figures as the RTL, and the twin walk's longest
wait as the oldest header moves by at most 2 cycles (108 to 113 cycles
against the 200 of the case).

Survivor 97 makes ``read_clean`` fail on any foreign write to a row other
than ``last_row``, which only makes the unit fetch again, and lets a write of
``last_row`` alone keep a returned row. The writes of ``last_row`` that change
its link come with another change that still clears ``read_clean``: a walk
that unlinks the returned row frees it in the same cycle, and an append
writes the new row in the other receive bank. A renumbering write of
``last_row`` leaves its link as it was. The faulty copy gives 618 results per
1,000 cycles on ``same_key/one_key`` against 623 on the RTL, and 3,242
cycles against 3,239 on ``same_key/stream``, both within the goals. The
refill rate of the unit has no goal of its own.

Mutants and coverage
--------------------

``signoff run signoff/tagmatch.toml --only design,bench,mutants,coverage -j 3``
at commit d8adffb took 8 minutes::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 346 s
            note: survivor 26 (all): rtl/tm_busy_leaf.sv:171: u_busy_leaf.context_hash[58] stuck at 0 in 'hash = context_hash[c];', in the logic of u_busy_leaf.wanted (Yosys's $mux, pin B, bit 10 of 16)
            note: survivor 97 (control): rtl/tm_busy_leaf.sv:323: 'written_row[b] == last_row' inverted, in the logic of u_busy_leaf.read_clean

The draw is that of ci-3, because the RTL is unchanged. Mutant 0 and mutant 5
are caught by ``test=directed`` and mutant 9 by ``test=host_reset,seed=5``.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - ci-3 (d409c00)
     - bench-3 (d8adffb)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
     - 29 of 30
   * - mutants, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - lines
     - 90%
     - 98.7% (1,609 of 1,630)
     - 98.7% (1,609 of 1,630)
   * - branches
     - 90%
     - 99.1% (630 of 636)
     - 99.1% (630 of 636)
   * - ``bench_latency_cycles``
     - at most 11
     - 15
     - 15

The new cases reach no line that was not reached before. The ``directed``
run now takes 2.0 s instead of 1.1 s, and all eleven runs take about 8.5 s of
processor time together.

Not done
--------

* ``node_refill`` catches a lost node of bank 1 or bank 2 only because the
  last post then needs two nodes from bank 3. A lost row of bank 0 or bank 3
  costs a cycle of latency on one path and no case catches it.
* ``older_wildcard`` reaches context 5 only while match-out and its queue
  hold four results, as ``removal_behind`` assumes. With another queue depth
  the case still passes on a correct design but may no longer place a header
  in context 5.
* The ready edge of ``host_cmd_ready`` after a host reset with a command in
  progress, which may come later than edge 16, is not checked.
* The bench was not run on the synthesized or final netlist.
