Samekey-5: the busy-leaf unit takes the last row of a short list
================================================================

On ``same_key/short_list`` the RTL of 43b4187 gave 208 results and 125 posts
per 1,000 cycles against the goal of 500 and 125. The four restart cuts of
samekey-4 (commit 523339b on this RTL) gave 445. In that steady state the
list holds one or two rows. Each post's row can be taken only by the headers
accepted after its commit, and once older headers have taken every row
before it, the oldest of them finds that its only candidate is the tail. The
unit never took its tail, so that header walked. The walk waited for the
write-back of the dirty tail and was then restarted by it, or the next post
turned the tail into a head row and the unit read it back. Every younger
header waited for that decision, and the six contexts filled behind it.

When a walk did take the tail as the last row, the unit emptied, the next
lists were walked from the banks, and the posts fell to 84 per 1,000 cycles,
because each post that had read the tail read the bin row and the tail again
after the header took it.

Fix
---

* The unit compares its tail with every context at each edge
  (``tail_match``, ``key_match``). A tail bit counts as a match bit while the
  tail is the only row of a list whose leaf is at level 1 (``tail_alone``,
  ``first_level``) and no post's group was issued or written in the cycle
  before (``post_group``).
* A decision from a tail bit (``pop_tail``) is the only-row removal of a
  level-1 list: the empty marker is written into the tail row, with no tree
  row and no write-back.
* The unit keeps the emptied list (``empty``) with the marker row as its tail.
  The post that reuses the marker gives it the new tail (``leaf_refill``).
* A context of the list, parked or with the tail's key (``leaf_key``), that has
  no bit once the unit holds the whole list is decided as a miss from the unit
  and rests on no row. Parking and this miss share one branch of the context
  state.
* An append to a tail that is the whole list makes the old tail the first head
  row at the commit, so the unit does not read it.
* The write-back is not issued for want of bits while tail bits count.
* A post whose tail a removal left as a marker reuses it without a read
  (``marker_reuse``), and a post whose tree rows no removal wrote reads only
  its tail again (``tail_reread``).
* ``append_ahead`` of samekey-4 is dropped. It no longer changed the short
  list, and it added a compare of the returned tree row to the restart logic.

Counters bound into the testbench for this run (not committed), over the
1,200 cycles of the case run alone::

    43b4187:  decisions 250: from the unit 151, misses 100; restarts 339 (parked 166, from the bin read 324, from the tail read 15); hdr_ready low 950 cycles
    ee908c7:  decisions 900: from the unit 150, misses 750; restarts 0; hdr_ready low 300 cycles

Results
-------

Verilator 5.046, ``+verilator+seed+1 +period_ns=1.111``, the design's bench
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 43b4187
     - aec4683
   * - ``same_key/short_list`` results and posts per 1,000 cycles
     - 208, 125
     - 750, 125
   * - ``same_key/one_key``
     - 623, 125
     - 625, 125
   * - ``same_key/stream`` results per 1,000 cycles
     - 123
     - 123
   * - ``same_key/twin_walk`` longest wait as the oldest header
     - 111 cycles
     - 108 cycles
   * - ``same_key/burst``
     - 16 results in 20 cycles
     - 16 results in 20 cycles
   * - workload results, seeds 1 to 8
     - 581, 582, 584, 593, 588, 580, 585, 587
     - 581, 582, 590, 591, 586, 588, 583, 589
   * - workload latency, seeds 1 to 8
     - 13, 12, 12, 11, 12, 13, 12, 13
     - 13, 12, 12, 13, 12, 11, 11, 12
   * - workload FIGURE lines
     - 580, 125, 13
     - 581, 125, 13

``same_key/short_list`` gives 750 and 125 with ``+seed`` 1 to 6 alike. The
workload seeds after the first two run on traffic that the change moves, so
single seeds go either way. ``same_key``, ``random``, ``wildcard``,
``backpressure``, ``full``, ``core_reset``, ``directed``, ``sequence`` and
``config`` also pass with 33 further seeds between them.

In a generic Yosys synthesis (``abc -g``, unit delays) the unit grows from
11,807 to 15,014 gates, most of them the tail compares and the head row
multiplexers of the append, and its longest path stays at 32 levels. In
``tm_descent`` the path from ``receive_read_data`` to the read state stays at
32 levels, and the path from the header hash into ``pending_address_q``
gains one level after the hash (33 against 32). ``tm_update`` grows from
36,608 to 37,174 gates, and its longest path stays at 56 levels.

What failed or was not run
--------------------------

``host_reset`` seed 5 fails, in the bench runs and in tests/commit_window::

    ERROR host_reset/reset_3 cycle 3813 (4240.586 ns): host_cmd_ready seen high at host edge 1 after the host reset ends, but it may rise only after edge 14

The case holds the host reset across one ``host_clk`` edge and releases it
before the second edge after the assertion, at which the RTL may still take a
command. The RTL of 43b4187 fails the same case with seeds 6, 7, 11, 13, 15
and 16. Seed 5 reaches it because the traffic before it has moved. It stands
in signoff/pending.

``signoff run --only bench`` gives 14 of 15 items and OPEN on that row.
``signoff run --only coverage,mutants`` stops on the same run before it
judges anything, because every run must pass with no mutant on. Not run: the
protocol models, which do not have the tail decision or the emptied list, and
synthesis and timing in the flow. tests/reset_x and tests/reset_cone pass.
