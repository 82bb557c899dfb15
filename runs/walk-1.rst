Walk-1: a walk that takes a row the busy leaf captures at the same edge
=======================================================================

In release 1.0 the oldest context could decide from its walk on a row that
the busy-leaf unit's head read returned and captured at the same edge. The
block of the decision covered rows that the unit already held, but not the
returning one. The walk's tail had been moved by appends, so the dirty-tail
hold did not apply either. Its removal then freed a held row while the tail
was dirty, the unit emptied without writing the tail back, and the tail row
in its bank kept naming a freed head. The freed row could be reused while
that link still led to it, so a receive could be given twice or lost.

The RTL bench of release 1.0 at commit 3d0de00 with the new case
``same_key/refill_race`` stops with the unit's own assertion::

    [96480000] %Error: tm_busy_leaf.sv:489: Assertion failed in tagmatch_tb.dut.u_busy_leaf:
      busy leaf is emptied while its tail row 102 is dirty

With assertions off the reference model reports the lost receives::

    ERROR same_key/refill_race cycle 86776 (96494.356 ns): header 3532 (...): expected handle
      4e1c29 (command 3030 entered at cycle 86585, surely visible from 86642), seen miss

Run alone on other bench seeds, the case also showed a second take, for
example "a second take of handle eee922 (first taken by header 1898)".

Fix
---

The unit gives the row of a granted head read that returns in the cycle
(``head_return``, ``head_return_row``) from its read registers, and the
oldest context's decision is held when that row is its candidate, as it is
for a held row. The row is captured, has its match bit a cycle later and is
taken from the unit. A head row is only ever made by such a read, so no other
capture needs the hold. The specification, Busy leaf, Coherence, now states
the rule and why a tail or a head row is freed only while the unit is clean.

The case first also fired the held-candidate assertion of ``tm_descent`` one
cycle early, because ``$past`` of its flag was sampled after the busy leaf's
flops had moved at the same edge. That check now keeps the previous cycle in
a flop of its own.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - release 1.0 RTL
     - after the fix (9bf1252)
   * - ``same_key``
     - stopped by the assertion at 96.48 us
     - BENCH PASS, 116,718 cycles
   * - ``same_key/refill_race`` alone, seeds 1 to 40
     - 14 pass, 24 stop on the empty while dirty, 2 on the early
       held-candidate check (26 and 0 with that check corrected)
     - 40 of 40 pass
   * - the other ten bench runs
     - BENCH PASS
     - BENCH PASS, same summaries
   * - workload figures
     - 562 matches and 125 posts per 1,000 cycles, 15 cycles
     - 562, 125, 15

``signoff run --only bench`` passes with 15 of 15 items. The ``same_key`` run
now takes 130 us of its 150 us watchdog. Synthesis, timing and the pipeline
model were not run for this change, and the model does not yet have a walk
that meets the unit's capture at the same edge.
