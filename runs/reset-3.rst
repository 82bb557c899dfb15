Reset-3: a core reset between two host_clk edges
================================================

Reset-2 took both resets into the host domain through one two-flop
synchronizer, ``u_host_ingress.u_host_reset``, whose input was
``host_rst_n & core_rst_n``. That synchronizer samples only at ``host_clk``
edges, so a core reset that begins and ends between two of them never puts
the host side in reset and never raises a flush request. The read side still
takes the core reset through ``u_core_reset_sync``, which clears the read
pointer and sets ``flush_ack``. ``core_resume`` needs ``read_empty``, which
stays low while the write pointer is away from 0, so ``flush_ack`` stays set
and no command is loaded again. Such a pulse is legal: a reset must be held
for two edges of its own clock, and two ``core_clk`` edges fit between two
``host_clk`` edges at 900 and 600 MHz.

The core reset now first clears ``u_core_reset_catch``, a reset
synchronizer on ``host_clk`` that asserts at once and releases two host
edges after the pin. Its output takes ``core_rst_n``'s place at
``u_host_reset``, so the FIFO pointers, entry clock gates and flush
handshake registers still see a reset only at ``host_clk`` edges, and the
host reset's own path is unchanged.

Checks
------

The bench case ``core_reset/between_host_edges`` posts one to five receives
and a status command, waits until they are answered, then pulls
``core_rst_n`` low 5 ps after a host edge H and releases it 20 ps after the
second core edge, before H + 1. It runs at five phases of H against the next
core edge (30, 120, 210, 300 and 390 ps), then offers commands of kinds 6 and
14 once both ready outputs are high. On the ingress of commit 67bbee3, seed
4::

    ERROR core_reset/between_host_edges cycle 489 (543.732 ns): host_cmd_ready high at host edge 3 after the core reset's assertion, before initialisation ended
    ERROR core_reset/between_host_edges cycle 8754 (9733.892 ns): 0 headers and 2 commands without a result after 8000 cycles
    BENCH FAIL test=core_reset: 3 errors

Each phase alone fails the same way, as do seeds 1, 2, 3, 7, 11 and 12. On
commit dc32f91 every phase prints::

    host_cmd_ready low from host edge 3 after the assertion, high again at host edge 4 after initialisation
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - check
     - commit 67bbee3
     - commit dc32f91
   * - ``core_reset/between_host_edges``, commands answered
     - 0 of 2 at each phase
     - 2 of 2 at each phase
   * - reset cone, registers and clock gates reached
     - 0
     - 0
   * - four-state reset simulation
     - pass
     - pass
   * - bench runs passing
     - 10 of 11
     - 11 of 11
   * - workload, matches and posts per 1,000 cycles, latency
     - 580, 125, 13
     - 580, 125, 13

The bench's check that ``host_cmd_ready`` stays low after a core reset now
allows the first two host edges after the assertion, as it already did
while a reset is held, since the mended ingress is still ready there after a
pulse that has already ended. The commit window of ``core_reset`` grows from
706 to 728 posts with the posts of the new case.

Not run on this change alone: the mutants and coverage, which the CI run of
the commit covers, and the layout, which route-20 builds.
