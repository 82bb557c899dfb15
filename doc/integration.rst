Integration notes
=================

The tag-matching engine is delivered as one flat hard block, ``tagmatch``, on
ASAP7. The NIC places two instances of it, one for each network port. The
ports, fields and outcomes are given in the interface description, and the
structure, floorplan and clocking in the specification.

Placement
---------

Both instances are copies of one master with an outline of
219.000 x 157.663 um. The block uses no global names and has no dependence on
its position, so an instance may be placed anywhere on the NIC's placement
grid, in any orientation that keeps the rows horizontal (R0, MX, MY, R180).
The pin edges and the bit order along them turn with the instance.

The pins lie on three edges: header-in, match-out and the core clock on the
north edge, host commands on the west edge and scan on the south edge. The
east edge carries no pin. The two instances are therefore best placed side by
side with the north edges toward the receive parser, the western one in R0
and the eastern one in MY, so that each host edge faces outward and the two
pinless edges face each other. The gap between the pinless edges must be
41.32 um plus a multiple of 50 um, so that the bump sites of both instances
lie on one grid, and the VDD pads of both instances reach 5.66 um into it
(Power). Note that MY reverses the bit order along the north edge of the
eastern instance.

Each instance needs its own header-in, match-out and host command
interfaces, its own ``core_rst_n`` and ``host_rst_n``, so that one network
port can be reset alone, its own eight scan chains and its own connection to
the supply. Both instances can take ``core_clk`` and ``host_clk`` from the same
NIC clocks and ``scan_en`` from one source, but each clock pin is a leaf of
the NIC's tree that is balanced against the insertion delay of that instance
(Clocks).

Pins
----

Every signal pin is a rectangle on the die edge, one wire wide and four wires
deep, with its centre on a track of its layer. The positions are those of the
abstract in ``views/``. The vertical layers (M5, M7) carry the north and south
pins and the horizontal ones (M4, M6) the west pins, so every pin can be
reached straight from outside.

.. list-table:: North edge (y = 157.663 um), west to east
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - x (um)
     - layers
   * - ``hdr_valid``, ``hdr_ready``
     - 45.084, 45.584
     - M5, M7
   * - ``hdr_data[0]`` to ``hdr_data[127]``
     - 46.044 to 106.512, pitch 0.476
     - even bits M5, odd bits M7
   * - ``core_clk``
     - 109.456
     - M7
   * - ``core_rst_n``
     - 110.508
     - M5
   * - ``match_valid``, ``match_ready``
     - 113.484, 115.024
     - M5, M7
   * - ``match_data[0]`` to ``match_data[63]``
     - 116.556 to 212.816, pitch 1.528
     - even bits M5, odd bits M7

.. list-table:: West edge (x = 0), south to north
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - y (um)
     - layers
   * - ``host_cmd_valid``, ``host_cmd_ready``
     - 6.156, 7.248
     - M4, M6
   * - ``host_cmd_data[0]`` to ``host_cmd_data[62]``
     - 8.364 to 76.716, pitch 1.102
     - even bits M4, odd bits M6
   * - ``host_clk``
     - 78.736
     - M6
   * - ``host_rst_n``
     - 79.692
     - M4
   * - ``host_cmd_data[63]`` to ``host_cmd_data[127]``
     - 80.700 to 151.260, pitch 1.102
     - odd bits M4, even bits M6

.. list-table:: South edge (y = 0), west to east
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - x (um)
     - layers
   * - ``scan_en``
     - 6.156
     - M5
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, in pairs
     - 19.088 to 212.796, pairs 25.83 apart
     - ``scan_in`` M7, ``scan_out`` M5

The block has no feed-through. M1 to M8 are obstructed over the whole
outline, so no NIC net can be routed over it below M9.

Ports
-----

Every port is registered at the boundary, except each ready and
``match_valid``, which are also gated by the reset state behind their port.
The budget is the time outside the block, counted from the mean clock arrival
at the block's port registers. The NIC must deliver inputs within it and can
use outputs after it. Inputs are timed against a ``BUFx2_ASAP7_75t_R``
driver and outputs against a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - ports
     - clock
     - outside budget, each way
     - least outside delay
   * - ``hdr_valid``, ``hdr_data[127:0]``, ``hdr_ready``
     - ``core_clk``
     - 450 ps
     - 0 ps
   * - ``match_valid``, ``match_data[63:0]``, ``match_ready``
     - ``core_clk``
     - 500 ps
     - 0 ps
   * - ``host_cmd_valid``, ``host_cmd_data[127:0]``, ``host_cmd_ready``
     - ``host_clk``
     - 750 ps
     - 0 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in mode ``shift``
     - ``host_clk`` (chain 0), ``core_clk``
     - 2 ns
     - 0 ps
   * - ``core_rst_n``, ``host_rst_n``, ``scan_en``
     -
     - one core period, no hold
     -

The Liberty models carry the block's own requirement at each pin as arcs,
so the NIC can time its side against them directly.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 32 28

   * - clock
     - frequency
     - insertion delay target at SS
     - views of route-28, SS greatest and FF greatest
   * - ``core_clk``
     - 900 MHz
     - at most 350 ps, the target of the receive parser and the placement
       engine
     - 380.0 ps and 214.4 ps (least 211.7 ps and 132.5 ps)
   * - ``host_clk``
     - 600 MHz, asynchronous to ``core_clk``
     - none, local tree next to the host pins
     - 202.7 ps and 120.1 ps (least 146.5 ps and 88.3 ps)

The insertion delay is the delay from the clock pin to the registers with the
end-of-life derate, as the clock tree arcs of the SS model give it. In the
views of route-28 the greatest ``core_clk`` figure, 380.0 ps, misses the
target by 30.0 ps. It is that of the nine registers of the post's leaf
decision in the update engine, whose clock the block delays by three buffers
of useful skew; they have no path to or from a port. The NIC balances its
tree against the model's figure. The project's own insertion
check (``make physical-checks``) counts the port's ``BUFx2_ASAP7_75t_R``
driver as well and so reads more. In mode ``shift`` the tester drives both
clock ports at 100 MHz.

Resets
------

Both resets are asynchronous and active low. Each may be asserted alone, in
any order and at any time, and both clocks must run while either is asserted.
A reset must be held low for at least two edges of its own clock, because the
flops behind each reset synchronizer take their reset on clock edges. A
transfer may take place at the first edge after a reset at which ready is
high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect at the ports
   * - ``core_rst_n``
     - ``hdr_ready`` and ``match_valid`` fall at once and ``host_cmd_ready``
       after the second ``host_clk`` edge, also when the reset has ended
       before that edge. Headers in flight are dropped without a result and
       the command FIFO is flushed. After the release the tables are
       initialised. ``hdr_ready`` rises after the 259th
       ``core_clk`` edge from the release, and ``host_cmd_ready`` three or four
       ``host_clk`` edges later.
   * - ``host_rst_n``
     - ``host_cmd_ready`` falls after the second ``host_clk`` edge. Commands
       that the core has not started are dropped. The tables, headers in
       flight and match-out are not affected. ``host_cmd_ready`` rises once
       the FIFO is empty on both sides, after the 14th to 16th ``host_clk``
       edge from the release, or later while the core completes a command
       that it had started. This needs the core clock running.

The edge counts are derived from the RTL in the interface description,
section Resets.

Scan
----

The block has full scan with eight chains, one for each ``scan_in`` and
``scan_out`` bit. In mode ``shift`` the tester holds ``scan_en`` at 1, which
also opens every clock gate, and drives both clocks at 100 MHz. In functional
use the NIC must hold ``scan_en`` low. A chain never mixes the two clock
domains, so the host chain shifts on ``host_clk`` and the others on
``core_clk``.

Every flop is on a chain except the four flops of the two synchronizers of
``core_rst_n``: ``u_core_reset`` on ``core_clk`` and
``u_host_ingress.u_core_reset_catch`` on ``host_clk``. They need an
asynchronous reset, which no ASAP7 scan flop has, so they are plain
``DFFASRHQNx1`` cells. The stitch cuts each domain into stripes of equal flop
count, which gives the lengths below. They were counted along the scan inputs
of the final netlist of route-28 by ``make scan-sim``, which also shifts a
pattern through every chain of it.

.. list-table:: Chains of the route-28 netlist
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``host_clk``
     - 811
   * - 1 to 7
     - ``core_clk``
     - 1,787 each

Hold margin
-----------

Hold repair after the clock tree and on the global routes aims at 10 ps of
hold slack on every path inside the block (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``), so that the block's hold does not rest on the last
picoseconds of its own extraction. The routed block of route-28 meets hold
with a worst slack of +5.6 ps at FF, +13.4 ps at SS and +15.7 ps at TT
(signoff-18), so at FF it keeps less than that aim. Flat timing at the NIC
top can read hold inside a block a few picoseconds worse than the block
alone, so a NIC that times the block flat may read hold misses inside it at
FF; the block's own timing and the models are the reference.
The hold requirement of each input port is the hold arc of the models.

Views
-----

``make views`` writes every hand-off view from the final routed database into
``views/`` of the work folder. The LEF, the Liberty models and the SDC files
are also committed in ``views/`` of the repository, each with a first comment
line that names its generator, and the sign-off run holds a clean build to
them (``[[rebuilt]]`` in ``signoff/tagmatch.toml``). The GDS, netlist and SPEF
are built and not committed. The committed views are those of run route-28,
written by its ``make views`` and passed by its ``make views-check``. Its
setup at SS with the derate is met (+0.1 ps) and its hold at FF by +5.6 ps,
so the models serve for timing at the NIC top. The greatest insertion delay
in the SS model, 380.0 ps, is that of the nine registers with useful skew
(Clocks); the project's own check, which counts the port's driver too, reads
396.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - file
     - committed
     - content
   * - ``tagmatch.gds``
     - no
     - the full layout, with each SRAM macro as an empty cell of its
       abstract's name, which the NIC's stream-out must accept
   * - ``tagmatch.lef``
     - yes
     - the abstract: outline, signal pins as in Pins, ``core_clk`` and
       ``host_clk`` as clock pins, the supply pins on the M9 straps, and M1
       to M8 obstructed over the whole outline
   * - ``tagmatch_slow.lib``, ``tagmatch_fast.lib``
     - yes
     - timing models at SS with the end-of-life derate and at FF, mode
       ``func``
   * - ``tagmatch.v``
     - no
     - the final netlist with the scan chains stitched, without
       physical-only cells
   * - ``tagmatch_slow.spef``, ``tagmatch_fast.spef``
     - no
     - parasitics for each corner. The kit has one set of extraction rules,
       so both come from one extraction with the cut resistances of the
       platform and are equal.
   * - ``tagmatch_func.sdc``, ``tagmatch_shift.sdc``
     - yes
     - the constraints of each mode, written out flat after the clock tree,
       without derates
   * - ``tagmatch_grade_slow.sdc``, ``tagmatch_grade_fast.sdc``
     - yes
     - the derates of each corner, read after the SDC of the mode. At SS
       they are the end-of-life grade (5% early, late cell delays 1.092 and
       wires 1.05), at FF 5% early and late, and at both a further 10% on
       the SRAM arcs.

The SRAM timing inside the block rests on typical-only views, so every figure
that depends on it is an estimate. The SS model already carries the aging
derate, so the NIC must not derate the block's arcs for aging again.

Liberty models
~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` sets every ``set_timing_derate`` aside
while it builds a model, so a model written in a derated session carries no
derate. The generator therefore puts the derates into the delays themselves.
The cell delay tables of the kit's libraries are scaled by the early and the
late derate of the corner into two copies, which the model session reads as
its min and max libraries, and the wire delays are annotated from an SDF
scaled by the net derates. Cell delays are not annotated through SDF as well,
because OpenSTA's SDF reader leaves many conditional arcs at the delay of
their cell's unconditional arc. The models are written from the netlist and
SPEF without the port drivers, loads and budgets of the SDC, which the top
supplies, and each in a session with its corner alone.

Each arc refers to the block's clock pin. The NIC must time the models with
propagated clocks, because OpenSTA takes an ideal clock to reach the
registers inside a model and so moves every arc by the model's clock tree
insertion. Each output has one clock-to-output arc, the greatest. The least
clock-to-output, which the NIC's hold checks on the block's outputs need, is
not in the model. ``make views-check`` lists it for each interface, and for
the views of route-28 it is:

.. list-table:: Least clock-to-output from the clock pin, route-28, ps
   :header-rows: 1

   * - outputs
     - SS
     - FF
   * - ``hdr_ready``
     - 446.7
     - 255.9
   * - ``match_valid``, ``match_data[58:0]``
     - 344.2
     - 203.8
   * - ``host_cmd_ready``
     - 367.1
     - 214.3

The arcs of ``core_rst_n``, ``host_rst_n``, ``scan_en`` and the scan ports in
mode ``func`` come from their one-period bounds and are not requirements for
the NIC, which follows Resets and Scan instead.

``make views-check`` (``tests/views/``) reads the views as the NIC does: the
LEF after the kit's technology LEF in OpenROAD, with its pins, supply pins
and obstructions checked against Pins, and both models in OpenSTA on a top
netlist with two instances of the block. It times every port of each
interface through the models and through the block's own netlist, SPEF, SDC
and derates at the same corner, against an ideal clock edge at the clock pin
and with no uncertainty, and compares the setup and hold requirement of every
input and the clock-to-output delay of every output. It then reads a fast
model that carries the slow corner's delays, as a model written with both
corners loaded does (``tests/cases/views_fast_from_slow.sh``), and requires
that model to fail. ``make signoff`` runs it after ``make views``.

The comparison holds each figure within a tolerance. The block's own timing
derates the delays that the delay calculator computes from the kit's tables,
while the model's session computes them from derated tables. The calculator
fits its driver model to the tables, so the two differ in each stage by a
fraction of the derate's share of its delay, which stays below 1% of a path's
delay. The tolerances are therefore:

* For an input, 0.5 ps for rounding and 1% of the path, which is the
  figure plus the greatest insertion delay of its clock.
* For an output, 0.5 ps and 1% of the figure, and in addition the delay of
  the outside load through the block's own output net, which the model
  lumps with the load. With the net's capacitance :math:`C_n` (the output
  pin's capacitance in the model), a resistance per capacitance of at most
  :math:`\rho` = 0.2505 ps/fF² (M2 in the platform's RC values, 46.2 ohm/um
  over 0.1845 fF/um, the highest of M2 to M7), the outside load
  :math:`C_L` = 5 fF and a derate :math:`d`, that delay is at most
  :math:`d\,\rho\,C_n C_L`. The comparison takes the late cell derate of
  the corner as :math:`d`, a bound above the net derate (1.092 against 1.05
  at SS). For the largest output net of route-6 (9.7 fF) this gives 13.3 ps
  at SS, where the net derate would give 12.8 ps. The models can only be
  optimistic by this amount, so the NIC keeps it as margin on the block's
  outputs.

On the views of route-28 the largest differences are 2.2 ps on an input
(setup of ``host_cmd_valid`` at SS) and 5.4 ps on an output
(clock-to-output of ``host_cmd_ready`` at FF, less in the model), each within its
tolerance.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the block's M9 straps over their whole length. The straps are 1.8 um wide and
run from the south to the north edge of the core, one of each rail every
12.5 um. Measured from the south-west corner of the die, the ``VSS`` straps
are centred at x = 6.16 + 12.5k um and the ``VDD`` straps 2.8 um east of
them, for k = 0 to 16.

The NIC feeds the block from bumps over it, one bump site every 50 um on each
rail. Each bump must have a square pad of at least 20 um side, centred on its
site, with vias to every M9 strap of its rail that runs under it, across the
full width of the strap. Each pad then lands on two straps of its rail, and
the three ``VDD`` pads at x = 214.66 um on one. The sites are given in the
block's own coordinates, so they turn with the instance, and the NIC places
each instance with its sites on the NIC's bump grid.

Note that the three ``VDD`` pads at x = 214.66 um reach x = 224.66 um, 5.66 um
past the east edge of the die, and in an MY instance past its west edge in
the NIC by the same amount. With the side-by-side placement of Placement,
the pads of both instances therefore reach into the gap between the pinless
edges. The sites of both instances lie on one bump grid of 50 um pitch only
when that gap is 41.32 um plus a multiple of 50 um. This follows from the
219.000 um die width and from the nearest ``VDD`` site of the eastern
instance, which lies 4.34 um from its west edge against 14.66 um for the
western instance.

.. list-table::
   :header-rows: 1

   * - rail
     - sites, x (um)
     - sites, y (um)
     - pads
   * - ``VDD``
     - 14.66 + 50i, i = 0 to 4
     - 14.66 + 50j, j = 0 to 2
     - 15
   * - ``VSS``
     - 39.66 + 50i, i = 0 to 3
     - 39.66 + 50j, j = 0 to 2
     - 12

The block's own analysis takes each pad as points every 2 um along the centre
line of each strap under it, and its sign-off configuration holds these
points as the feed points of each rail.

The specification limits the static drop to 3% of the supply on each rail,
from the bump to the supply pins of the cells and macros. The drops in the
NIC and in the block add, so the limit is shared between them:

.. list-table::
   :header-rows: 1

   * - level
     - share of the supply
     - at 0.7 V
     - counted
   * - block
     - 2.5%
     - 17.5 mV
     - from the M9 straps to the supply pins of cells and macros
   * - NIC
     - 0.5%
     - 3.5 mV
     - from the bump through its pad and vias to the M9 straps

On the sustained workload the block draws 65.3 mW at TT (signoff-18), about
93 mA, so a bump carries 6.2 mA on ``VDD`` and 7.8 mA on ``VSS`` on average.
The NIC's share therefore allows about 0.45 ohm from a ``VSS`` bump to the
straps under its pad.

The present grid (specification, section Power grid) joins every SRAM
supply stripe, gives the payload memory a grid of its own and is fed through
these pads. On route-28 sign-off measured 1.69% (11.8 mV) on ``VDD`` and
2.47% (17.3 mV) on ``VSS`` (signoff-18), within the block's share, both at
the payload memory.


.. include:: aged_slack.rst
