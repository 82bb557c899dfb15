Route-16: the mends at 900 MHz, stopped in the tree stage
=========================================================

``make signoff NUM_CORES=12`` on a clean clone of commit f18c502, the RTL
with the six mends of bench-4.

Placement
---------

The first start stopped in detailed placement::

    [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
    [ERROR DPL-0033] detailed placement checks failed.

The placement optimizer that follows legalization moves cells without the
padding of flow/padding.tcl, and left one padded cell against its
neighbour. Commit cc4bb2d turns the optimizer off (``ENABLE_DPO = 0``) and
the run was started again from synthesis on that commit.

The setup repair after placement ended at -27.4 ps on 837 endpoints, with
endpoint TNS -10,508 ps, against about -2 ps on a handful of endpoints for
release 1.0 (place-11 to place-14). Grouped by register:

.. list-table::
   :header-rows: 1

   * - registers
     - failing endpoints
   * - ``u_update.job_port_receive_data``, ``job_port_tree_data``
     - 390
   * - ``u_host_ingress.cmd_data``, ``u_update.command``
     - 180
   * - ``u_match_arb.match_data``
     - 51
   * - ``u_update.ahead_data``, ``removal_port_receive_data``,
       ``job_port_address``, ``group_receive_row`` and others
     - 216

Every worst path began at ``u_update.post_hash`` and ran through the spare
row choice of the post-rate mend (hash select, slot select and the 512-bit
marker bitmap) into the post's write group::

    u_update.post_hash[6]$_DFFE_PP_/QN              57.0
    ...
    u_update.job_port_tree_data[115]$_DFFE_PP_/D  1088.1   slack -32.7

The command registers load on ``take_command``, and the marker-race mend had
put ``take_exact``, the late lookup decision, on ``cmd_ready``.

Clock tree
----------

The repair after the tree stood at -84.8 ps on 1,785 endpoints after 650
passes of its last phase, and the run was stopped there.

Result
------

Commit a391fb1 registers the spare row choice a cycle ahead and takes the
marker-race hold off ``cmd_ready`` (a post that meets a marker decision with
no row free is returned from the decode cycle). Route-17 builds it. Not
reached: global and detailed routing, sign-off.
