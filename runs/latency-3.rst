Staged receive buffers: latency-3
=================================

Latency-3 is the third attempt at the latency goal, on the development branch
``latency`` (commit ef16cd3, specification at 3cf8eb9). It is not part of
release 1.0. Latency-2 had shown two late paths into the receive write
buffers of latency-1: the row selection of a new row, decided by an address
compare behind the decision, and the update engine's step address, which a
returned row selects, through the buffer's drain selection to the bank's
write data.

Change
------

* A write group's row waits one cycle in a stage register that loads the
  write data and address with no enable and no selection. The staged row
  counts as buffered for the stale check and for the update engine. In the
  next cycle it is written to the bank directly when the buffer is empty and
  nothing reads the bank, and otherwise enters an entry.
* The buffer compares the update engine's read-address register
  (``update_read_address``), not the step address.

Every selection inside the buffer now starts from registers.

Placement
---------

``make place NUM_CORES=6`` with the work folder outside the checkout. The
setup repair after detailed placement::

    [INFO RSZ-0094] Found 1195 endpoints with setup violations.
       0* | -100.458 |   -39676.4 |   -33995.8 |   1195 | u_node_store.g_buffer\[1\].u_buffer.read_address_last\[6\]$_DFF_P_/D
    final |    0.046 |   -35100.0 |        0.0 |      0 | u_node_store.u_receive_bank1.u_macro/wd_in[2]

The stage report (flow/report.tcl on ``3_place.odb``)::

    cells 117717, standard cell area 16109 um2, macro area 6408 um2
    flops 14892, clock gates 283, buffers 21463
    LVT 37041, RVT 70454, SLVT 10222 (8.7% of cells)
    core_clk WNS -5.0 ps, TNS -31.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release build 8cf6369
     - latency-2 6e1ed80
     - latency-3 ef16cd3
   * - flops
     - 12,965
     - 14,621
     - 14,892
   * - starting utilization in the frozen core
     - 57.0%
     - 60.2%
     - 60.4%
   * - placed cells
     - 108,484
     - 116,434
     - 117,717
   * - core_clk setup at the start of the repair
     - -81.8 ps, 295 endpoints
     - -206.6 ps, 2,288 endpoints
     - -100.5 ps, 1,195 endpoints
   * - core_clk setup at the end of the repair
     - +0.1 ps
     - -77.4 ps, 2,142 endpoints
     - +0.0 ps, none failing
   * - core_clk setup in the stage report
     - not run
     - -86.7 ps, TNS -93,680 ps
     - -5.0 ps, TNS -31.3 ps

The worst path in the stage report is the wildcard compare, from
``u_descent.header_key[24]`` to ``u_wildcard.vector[83]``, as in the release
build. The worst start of the repair is the buffer's register of the last
read address, which loads the bank address behind the contexts' late address
OR. The repair closed it.

Bench
-----

``signoff run signoff/tagmatch.toml -j 4 --only design,bench``::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 44 s
    figures: bench_matches_per_kcycle=571 bench_posts_per_kcycle=125 bench_latency_cycles=13

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - results per 1,000 cycles
     - 593
     - 584
     - 571
     - 575
     - 585
     - 580
     - 589
     - 584
   * - latency, latency-1
     - 12
     - 12
     - 12
     - 11
     - 12
     - 12
     - 12
     - 10
   * - latency, latency-3
     - 11
     - 12
     - 12
     - 13
     - 12
     - 13
     - 10
     - 10

The stage register costs a cycle on a row that is read again soon after it is
written. Buffers of 4, 5, 7 and 8 rows gave 14, 14, 12 and 13 cycles, so the
depth is not the lever.

Cause of the remaining cycles
-----------------------------

A scratch copy of the RTL counted, in the eight workload windows (16,000
cycles), every cycle in which a context asked for a bank and was refused,
by the reason. The copy was not committed.

.. list-table::
   :header-rows: 1

   * - bank
     - writes
     - reads granted to contexts
     - refused for a write or buffer
     - refused for an urgent engine read
     - refused for an older context
   * - bin table
     - 2,146
     - 9,336
     - 2,038
     - 373
     - 1,510
   * - receive bank 0
     - 2,579
     - 10,162
     - 213
     - 155
     - 1,440
   * - receive bank 1
     - 2,605
     - 10,161
     - 182
     - 87
     - 1,249

The receive buffers took the port for a full buffer 316 times and for a
stale row 72 times. Each receive bank carries a read or a write in about
four cycles of five. Most of the reads are reservations: a context with a
tree or walk read in flight holds both receive banks for its next read,
because that read's bank is known only from the returned row.

The slowest header of seed 4 (header 3951, accepted at cycle 16283, 13
cycles) ran on context 5. Lines of the trace, cut to its requests (``W`` a
write group arrives at the buffer, ``F`` the buffer takes the port, ``U!`` an
urgent engine read, ``c5+`` and ``c5-`` context 5 granted and refused)::

    16284  bin: c1+ c5-
    16285  bin: U! c5-
    16286  bin: W c5-
    16287  bin: c5+
    16288  node 0: c5+   receive 0: W c1+ c5-   receive 1: c5+
    16289  node 1: c5+   receive 0: W F c5-     receive 1: c5+
    16291  receive 0: W F c0- c2- c5-
    16292  receive 0: F c0- c2- c3- c5-
    16293  receive 0: c5+
    16294  receive 0: c5+   receive 1: c5+
    16296  decision of context 5

Three cycles went to the bin table (an older context, an urgent engine read,
a write group) and three to the full buffer of receive bank 0.

Trials in the scratch copy
--------------------------

Each trial changed the scratch copy only and ran the workload over the eight
seeds.

.. list-table::
   :header-rows: 1

   * - trial
     - results per 1,000 cycles, worst seed
     - latency, cycles
   * - latency-3 as committed
     - 571
     - 13
   * - bin table writes free of the port (a second port)
     - 699
     - 18
   * - reservations after the buffer's writes and after real reads
     - 570
     - 13
   * - at most four headers in flight
     - 513
     - 13
   * - at most five headers in flight
     - 557
     - 13
   * - reservations last, and at most five headers in flight
     - 558
     - 12
   * - reservations last, and bin table writes free
     - 706
     - 15
   * - exact reservations
     - 581
     - 12
   * - exact reservations, and at most five headers in flight
     - 548
     - 12
   * - exact reservations, and bin table writes free
     - 719
     - 13
   * - exact reservations, bin table writes free, at most five headers
     - 672
     - 11
   * - exact reservations, bin table writes free, at most four headers
     - 573
     - 11
   * - exact reservations for tree reads only, bin table writes free, at
       most five headers
     - 668
     - 12
   * - exact reservations for walk reads only, bin table writes free, at
       most five headers
     - 657 (122 posts on seed 2)
     - 12
   * - exact reservations for walk reads only, bin table writes free, at
       most four headers
     - 567
     - 10
   * - exact reservations for walk reads only, at most four headers
     - 513
     - 13
   * - bin table writes free, at most four headers
     - 569
     - 12
   * - reservations last, bin table writes free, at most four headers
     - 557
     - 12

With reservations ranked last the buffers never filled, and the refusals
moved to reservations of other contexts. A free bin table port let the block
accept more headers, which then queued at the receive banks. An exact
reservation asks only for the bank that the returned row names, which the
real design cannot know in time, so these trials bound what a change of the
reservations can give. Exact reservations cut the contexts' reads of receive
bank 0 from 10,162 to 3,484. Only three changes together reached 11 cycles on
every seed: exact reservations for walk reads, a bin table whose writes leave
the contexts' reads alone, and at most four headers in flight. They gave
10 cycles with at least 567 results and 125 posts per 1,000 cycles. Any two
of them left 12 or 13.

A design trial
--------------

The three changes were then written as design, on the branch ``latency-4``
(commit 80cdbd9), with no oracle and no second port. Four lookup contexts
replace six, which holds the headers in flight to four and gave the same
cycles as the limit of four in every seed. The bin table gets a write buffer
of four rows like the receive banks' (``tm_write_buffer``, the receive
buffer made generic in width), whose stale bin reads a context asks for
again. A walk step reserves no bank and asks for its next row a cycle later.

.. list-table::
   :header-rows: 1

   * - trial
     - results per 1,000 cycles, worst seed
     - posts per 1,000 cycles, worst seed
     - latency, cycles
   * - four contexts, bin buffer, no walk reservation
     - 568
     - 125
     - 14
   * - the same, with the oldest context's walk holding both receive banks
     - 565
     - 123
     - 12

The buffer removed the refusals at the bin table (40 for writes, against
2,038). Without reservations a walk takes two cycles a row, and younger
headers wait for a walk that misses at the end of a long list. With the
oldest walk reserving both banks again, a younger header waited six cycles
for a receive bank behind the oldest header's walk (seed 1, header 179).
The second trial also fails two bench cases, which were not debugged:
``directed/older_wildcard`` stops with ``hdr_ready`` low for 20,000 cycles,
and in ``same_key/twin_walk`` a header stays the oldest for 201 cycles. Its
posts fall below the goal on seed 8.

Result
------

The stage register closes the timing of the buffers at placement, but the
latency goal is missed by two cycles in RTL simulation. The remaining cycles
come from the single port of each bank, most of whose reads are reservations
of both receive banks, and from the bin table's writes. The trials show what a
design that meets the goal needs together. A walk must reserve only the
receive bank of its next row, bin table writes must go through a buffer like
the receive banks' so that they leave the header's first read alone, and at
most four headers may be in flight. The last two are local changes, and the
design trial shows that they are not enough without the first. The first is
not local: a walk's next bank is in the row that is still returning, and no
fixed placement of list rows survives the removal of an inner row, so the row
format has to carry the bank of the row after next, with the extra writes that
keeping it costs. That changes the descent loop and the receive row format,
needs an independent review and a pipeline model, and is not attempted here.

Not checked
-----------

For the staged buffers of ef16cd3: mutants, coverage, the pipeline model, an
independent review, the clock tree, routing and hold. Gate-level simulation
was not run.
