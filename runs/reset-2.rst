Reset-2: no reset reaches the command FIFO between clock edges
==============================================================

In release 1.0 the host-domain reset came from a synchronizer that asserts
at once, and ``host_cmd_ready``, the push into the command FIFO and the
synchronous resets of the host-side flush handshake all took its output. A
host reset that fell just before a ``host_clk`` edge with a push could
therefore reach the D inputs of ``write_binary`` and ``write_gray``, which
have no reset, and the enable of the entry's clock gate inside their capture
windows. The read side took ``core_reset_n`` the same way into
``read_binary``, ``read_gray``, ``flush_ack`` and ``cmd_valid``. A zero-delay
simulation cannot show a change inside a capture window, and the crossing
check of sign-off leaves reset-domain crossings out.

The host side now takes both resets through a two-flop synchronizer
(``u_host_ingress.u_host_reset``), and the read side a two-flop copy of
``core_reset_n`` (``u_core_reset_sync``). ``host_cmd_ready`` falls after the
second host edge that follows the assertion instead of at once.

Checks
------

tests/reset_cone follows both reset pins through the elaborated RTL. On the
release 1.0 RTL (commit 3d0de00)::

    reset_cone: reset reaches u_host_ingress.u_fifo.write_binary (D) of a flop without that reset
    reset_cone: reset reaches u_host_ingress.u_fifo.write_gray (D) of a flop without that reset
    reset_cone: reset reaches u_host_ingress.u_fifo.g_entry[3].u_gate.u_cell (ENA) of a clock gate
    reset_cone: 17 registers and clock gates of u_host_ingress reached
    RESET_CONE FAIL

After the mend::

    reset_cone: ends at u_host_ingress.u_core_reset_sync.first_stage (D), a synchronizer's first stage
    reset_cone: ends at u_host_ingress.u_host_reset.first_stage (D), a synchronizer's first stage
    reset_cone: 0 registers and clock gates of u_host_ingress reached
    RESET_CONE PASS

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - mended
   * - reset cone, registers and clock gates reached
     - 17
     - 0
   * - bench runs passing (new bench)
     - 11 of 11
     - 11 of 11
   * - ``host_reset`` edge cases, commands taken after the assertion
     - 0 in each
     - 1 in each
   * - ``host_cmd_ready`` high after the host reset release
     - host edge 15
     - host edge 15
   * - workload, matches and posts per 1000 cycles, latency
     - 562, 125, 15
     - 562, 125, 15
   * - four-state reset simulation
     - pass
     - pass

The new ``host_reset`` cases (``edge_0`` to ``edge_3``) assert the reset 4 to
300 ps from a host edge while a command is offered. They pass on both RTLs,
because the fault does not show in zero-delay simulation.

Not checked
-----------

The design was not synthesized, placed or signed off with this RTL, so the
crossing check, the scan chain lengths and the flop counts of the
specification are those of route-13. The two flops of the host reset
synchronizer now go on the host chain, and the two of ``u_core_reset_sync``
on a core chain. The
cone check stops at the first register, so a core register that takes
``core_reset_n`` synchronously and feeds the read side (``cmd_ready`` of the
update engine into ``core_load``) is not followed.
