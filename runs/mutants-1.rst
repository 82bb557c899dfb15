Mutants on b83582b
==================

The sign-off command's mutants check drew 30 mutants over all modules and 20
more in control logic from the RTL of b83582b. The first trial caught 24 of
30 over all modules, two short of the bar of 26. Four directed cases were
added to the testbench (sequence/full_list_pass in both orders with a wait
for the pass to end, directed/split_retries, full/marker_reclaim and
wildcard/order_by_entry), and the check then passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        15 of 15 items passed, 61 s

.. list-table::
   :header-rows: 1

   * - draw
     - first trial
     - after the new cases
     - bar
   * - all modules
     - 24 of 30
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no bench run fails
   * - tm_update, node_set_mask[356] stuck at 0, and node_member_select[1]
       stuck at 0
     - a few tree nodes are never returned to the free list. At most 16 are
       lost, and the largest tree needs 768 of the 1,023 nodes, so nothing
       changes at the ports
   * - tm_host_ingress, core_resume condition stuck at 1
     - host_cmd_ready returns after 11 to 13 host cycles instead of 14 after
       a host reset, and no command is lost or replayed. A check would need
       the settle count of the RTL, which the interface does not give
   * - tm_descent, READ_TAIL case match stuck at 1 in walk_valid_q
     - equivalent in every reachable state, because receive read data is
       zero during tree reads and every row of a walk is valid
   * - tm_update, status_valid with a full wildcard list (control)
     - needs a header to take a wildcard entry in the one cycle between the
       acceptance and the decode of a wildcard post with the list full; no
       directed case yet
   * - tm_descent, hit_receive compare inverted (control)
     - needs two removals on one list to race; no directed case yet
   * - tm_update, pass_assigned (control)
     - needs the counter to pass the next quarter's middle while a pass
       runs, which the advance hold prevents

Not checked
-----------

The two control survivors without a directed case stay open. The margin of
directed/split_retries against the node-leak mutant is not known.
