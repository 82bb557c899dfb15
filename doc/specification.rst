Tag-matching engine specification
=================================

The tag-matching engine matches incoming MPI message headers against posted
receives in MPI order for one network port of a 400G NIC. It is one flat hard
block (level ``tagmatch``) on ASAP7, closed at 900 MHz at the slow corner
(SS, 0.63 V, 100 C) with the end-of-life derate. The NIC carries two
instances, so the block holds no global names and every view is
position-independent. Ports, fields and outcomes are given in the interface
description; this document gives the structure that meets them.

Data structures
---------------

A seeded hash reduces the 68-bit key to 16 bits. ``h[15:8]`` selects one of
256 bins. The bin table row of a bin is the level-1 node of its tree, and
``h[7:6]``, ``h[5:4]``, ``h[3:2]`` and ``h[1:0]`` select the child slot at
levels 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - structure
     - memory
     - row
   * - bin table
     - one fakeram_256x64
     - level-1 node of the bin
   * - node banks 0 to 3
     - four fakeram_256x64
     - one node of levels 2 to 4
   * - receive banks 0 and 1
     - two fakeram_256x128
     - one exact receive
   * - wildcard payloads
     - one fakeram7_64x28
     - handle of one wildcard entry

Node and bin rows hold four child slots of 11 bits. Slot ``k`` is
``row[11k+10:11k]``. Bits 63:44 are zero.

.. list-table::
   :header-rows: 1

   * - slot value
     - meaning
   * - ``11'h000``
     - empty
   * - ``{1'b0, n[9:0]}``, ``n`` not 0
     - child node ``n``, which is ``{bank[1:0], row[7:0]}``
   * - ``{1'b1, 1'b0, r[8:0]}``
     - leaf: receive row ``r`` (``{bank, row[7:0]}``) is the tail of a list

Node index 0 is never allocated, so the node pool holds 1,023 nodes. A node
of level ``l`` is taken from bank ``l - 2`` while that bank has a free row,
else from bank 3, so that the rows that one post writes lie in different
banks.

Receive rows:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - valid
   * - ``[68:1]``
     - key
   * - ``[92:69]``
     - posting sequence
   * - ``[116:93]``
     - handle
   * - ``[125:117]``
     - next receive row
   * - ``[127:126]``
     - zero

The receives of a leaf form a circular list in posting order. The slot points
to the tail, and the tail's next link is the head, so an append needs no head
pointer.

An empty marker is a receive row with valid clear that a level-1 slot still
points to. It holds ``[8:1]`` its bin and ``[10:9]`` its slot. A removal that
empties a level-1 list writes the marker into the receive row instead of
writing the bin table, because the bin table is the busiest memory. A
lookup that reaches a marker misses. A post that reaches a marker takes its
row. Markers are reclaimed (the bin slot cleared and the row freed) by the
update engine while fewer than 32 receive rows are free.

Leaves are placed lazily. A slot above the depth limit ``D`` holds a leaf
while every receive below it has the same resolved hash, the top
``8 + 2D`` bits of the hash. A post whose resolved hash differs from the
leaf's splits it: new nodes are made down to the first level, at most
``D``, where the two resolved hashes differ, and both leaves hang there. At
level ``D`` receives of the same resolved hash share a leaf, and keys are
told apart by the full compare, one list row per cycle.

A removal that empties a list below level 1 clears the slot and collapses
the path above it. A node left with no child is freed, and a node left with
a single child that is a leaf is freed and the leaf moves up into its
parent's slot. The tree is therefore always the one that posting the live
resolved hashes into an empty table would build. That tree has at most
three nodes for every two leaves, so 512 receives need at most 768 of the
1,023 nodes and a post never waits for a node.

Free receive rows, free nodes, free payload rows and empty markers are kept
in flop bitmaps.

Wildcard entries sit in ``WILD_ENTRIES`` flop entries in posting order: valid,
communicator, source, tag, the two wildcard flags, sequence, the sequence of
the entry before a running renumbering pass, and a 6-bit payload row. The
list compacts on removal, so the first matching entry is the oldest.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - job
   * - ``tm_host_ingress``
     - host side of the command FIFO, host reset handshake, core-side command
       stream
   * - ``tm_descent``
     - header register, view capture, six lookup contexts: tree descent,
       list walk, key compare, restart
   * - ``tm_hash``
     - the seeded hash, one cycle of logic
   * - ``tm_node_store``
     - bin table, four node banks and two receive banks with per-bank port
       arbitration
   * - ``tm_update``
     - command decode, configuration, sequence counter, posts, removals,
       marker reclaim, renumbering pass, table initialisation, free bitmaps
   * - ``tm_wildcard``
     - wildcard entries, the compare of every header against every entry,
       context match vectors, payload memory
   * - ``tm_match_arb``
     - decisions in acceptance order, removal requests, match-out skid buffer
   * - wrappers
     - ``tm_sram_256x64``, ``tm_sram_256x128``, ``tm_sram_64x28``,
       ``tm_clock_gate``, ``tm_sync``, ``tm_reset_sync``, ``tm_async_fifo``

Lookup pipeline
---------------

A header is taken into a free lookup context. The context captures the view
(the sequence that the next post will take) at its acceptance edge, and the
wildcard unit registers the header's match vector one edge later. The
context then reads the bin row and one node per level, one read per cycle:
the node read and the selection of the next node address complete in one
cycle. A leaf gives the tail row. The context reads the tail, whose next
link gives the head, then walks from the head towards the tail one row a
cycle.

A row is a candidate when it is valid, its key equals the header's and its
sequence is older than the view. The first candidate in the walk is the
oldest exact match. A valid row younger than the view ends the walk without
a candidate, since every later row is younger too. So does reaching the
tail, an empty slot or a marker.

Latency is counted from the edge that accepts the header to the edge at
which its result is in the match-out register. Without contention:

.. list-table::
   :header-rows: 1

   * - edge
     - level-4 leaf
     - level-1 leaf
   * - 0
     - header accepted, view captured
     - same
   * - 1
     - hash done, bin address at the bin table, wildcard vector registered
     - same
   * - 2
     - level-2 node address at its bank
     - leaf found, tail address at its receive bank
   * - 3
     - level-3 node address
     - tail compared
   * - 4
     - level-4 node address
     - decision registered
   * - 5
     - leaf found, tail address at its receive bank
     - result in match-out
   * - 6
     - tail compared, or head address at its bank
     -
   * - 7
     - head compared (longer list)
     -
   * - 8
     - decision registered
     -
   * - 9
     - result in match-out
     -

Six contexts cover the eleven-cycle bound and one restart per header.
``hdr_ready`` is high whenever a context is free, so a lost cycle is made up.

Port arbitration
----------------

Each memory has one port. In each cycle the write group of the update engine
goes first, then reads of contexts in age order, then reads of the update
engine. A context whose read loses waits and asks again.

Ordering rules
--------------

1. Headers are decided in acceptance order, at most one a cycle. A decision
   sees every earlier decision.
2. A header sees exactly the receives committed before its acceptance edge.
   Exact receives are filtered by sequence against the view, and wildcard
   entries by being in the list when the header's vector was registered.
3. Only the update engine writes tables, in write groups of one cycle (two
   when rows of one post share a bank). A write group is a removal, a post's
   writes, a marker reclaim or one row of the renumbering pass. Each write
   group also names the rows that it frees.
4. Every context keeps the addresses of the rows that its decision rests on:
   its bin, its nodes, the tail, and the current row of the walk and the one
   before it. A write group that writes or frees one of them restarts the
   context: from the tail read when only receive rows were hit, else from the
   bin read. A context also restarts if such a write group is decided in the
   cycle of its own decision, and that decision is withdrawn. The decision
   therefore always rests on rows that are still current, and no freed row
   needs a quarantine.
5. The update engine reads the rows of a post, a reclaim or a renumbering
   step and then writes them in one write group. If a removal writes or
   frees one of its rows in between, it reads them again.
6. A taken wildcard entry leaves the list at once. Every context's vector
   drops the bit and shifts with the compaction. A decision that takes a
   wildcard entry holds the next decision one cycle.
7. A configure with tree update is applied only while no receive is posted
   and no lookup is in flight.
8. Sequences compare modulo 2^24 (``a`` is older than ``b`` when
   ``(b - a) mod 2^24`` is between 1 and ``2^23 - 1``). Each quarter's first
   128 values are reserved. When the counter passes the middle of quarter
   ``q``, the renumbering pass starts. It first gives each wildcard entry of
   quarter ``q - 1``, in list order ``i``, the new sequence
   ``base + 2i + 1``, where ``base`` is the first value of quarter ``q``,
   and keeps its old sequence. It then visits every live receive row. A row
   of quarter ``q - 1`` gets ``base + 2k``, where ``k`` counts the old
   wildcard entries older than it. While the pass runs, an exact candidate
   whose sequence lies in the new reserved block is compared with a wildcard
   entry's new sequence, and any other with its old one. At the end the old
   sequences are dropped. Posts are held if the pass has not ended when the
   counter reaches the end of quarter ``q``.
9. A post that finds no free receive row or wildcard entry is rejected, and
   so is every later post until a resume.

Removals
--------

The decision carries the context's rows to the update engine, which writes
them in the next cycle. For a taken row ``X`` with walk predecessor ``P``
and tail ``T``:

.. list-table::
   :header-rows: 1

   * - case
     - writes
   * - ``X`` is the only row, leaf at level 1
     - ``X`` becomes an empty marker
   * - ``X`` is the only row, leaf below level 1
     - the slot is cleared and the path collapsed: one write of the highest
       changed bin or node row
   * - ``X`` is the head, not the tail (``P = T``)
     - ``T.next = X.next``
   * - ``X`` is inside the list
     - ``P.next = X.next``
   * - ``X`` is the tail, not the only row
     - ``P.next = X.next`` and the slot points to ``P``

Every case frees ``X``, except the marker. A removal writes at most one
receive row and one tree row, which lie in different memories.

Posts
-----

A post exact descends like a lookup from its hash. It then writes one group:

.. list-table::
   :header-rows: 1

   * - leaf state
     - writes
   * - empty slot
     - new row ``R`` with ``R.next = R``; the slot points to ``R``
   * - marker
     - ``R`` is the marker's row; no tree write
   * - leaf at the depth limit, or of the same resolved hash
     - ``R.next = T.next``, ``T.next = R``, the slot points to ``R``
   * - leaf of another resolved hash
     - the new nodes, ``R`` with ``R.next = R``, and the slot points to the
       first new node

The resolved hash of a leaf is taken from its tail's key. A new row is taken
from the receive bank that does not hold the tail where it can be. A post
wildcard writes its flop entry and its payload row. The post is committed,
and the counter advanced, in the cycle of its write group.

Reset and initialisation
------------------------

After a core reset the update engine writes every bin row empty, one a cycle
(256 cycles), and sets every bitmap free. ``hdr_ready`` and
``host_cmd_ready`` stay low until it ends. Node and receive rows are never
read before they are written, so they are not cleared.
