Samekey-4: restarts on a short list of one key
==============================================

A stream of one key whose headers outpace its posts ends on a short list.
The case ``same_key/short_list`` posts ten receives of one key, then offers a
header of the key at every edge and a post of it at every eighth edge with
``match_ready`` high, and counts 1,200 cycles after the first 200. Release 1.0
gave 252 results and 150 posts in the window (210 and 125 per 1,000 cycles)
against the goal of 500 and 125.

Cause
-----

The busy-leaf unit keeps the list, and each post turns its tail into a head
row that the unit reads and decides. On a short list the unit soon reaches its
tail. Counters bound into the descent for this run (not committed) gave 193
restarts of parked contexts that lost their bits while the unit was at its
tail, 137 restarts by the bin-row write of an append, 47 by appends to a
walk's tail and 26 by other receive-row writes, against about 290 results.
Every restart from the bin read also takes ``hdr_ready`` low for a cycle and
adds a bin read, so the six contexts stayed full.

What was changed
----------------

* A parked context with no bit, once the unit holds every row of the list with
  its bits, is done with a miss when its key or view rules out the tail
  (``leaf_miss``). Every later post is younger than its view, so the miss rests
  on no table row and no write group restarts it.
* A parked context whose candidate can only be the tail stays parked while a
  post that has read the unit's tail is under way (``leaf_post``), because the
  post turns the tail into a head row.
* A row captured in the cycle before counts as fetching, since its bits are
  set at the next edge.
* An append to the tail of a lookup whose tail read has not returned, or whose
  tree read returns that tail in the append's cycle, restarts the lookup from
  the tail read of the new row instead of the bin read (``append_ahead``).

Figures
-------

Verilator 5.046, seed 1, ``+period_ns=1.111``, RTL of release 1.0 (a077b19)
and of commit a646a40 with the changes above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - changed
   * - ``same_key/short_list`` results and posts per 1,000 cycles
     - 210, 125
     - 445, 125
   * - ``same_key/one_key``
     - 623, 125
     - 625, 125
   * - ``same_key/stream``
     - 123
     - 123
   * - ``same_key/twin_walk`` longest wait as the oldest header
     - 109 cycles
     - 108 cycles
   * - workload seed 1: results, posts, latency
     - 562, 125, 15
     - 562, 125, 15

With the changes the counters read 94 parked restarts, 23 restarts from the
bin read of lookups whose bin read was still waiting for its port, and 35 of
walks whose tail read had returned. The 11 bench runs of the
design description end in BENCH PASS. The goal is still missed. The oldest
header that sees the tail takes it only by a walk, which a dirty tail holds
until its write-back, or after the next post turns it into a head row, and
the younger headers wait for its decision.

Two further trials were measured and dropped. Handing the old tail to the
unit as a head row at the append's commit, instead of reading it, fell to
333 results and 89 posts. Keeping a parked context waiting for any post of
its hash under way gave 437 results.

Not run: the protocol models, synthesis and timing of the changed RTL, and
``signoff run --only bench`` with coverage and mutants.

The changes stay on the development branch ``one-key`` and are not in the
release. They miss the goal, the protocol models do not cover the new rules,
and ``append_ahead`` adds a compare of returned tree rows to the restart
logic whose timing is not known. The release keeps the case as a listed miss
(``short_list_rate`` in signoff/pending).
