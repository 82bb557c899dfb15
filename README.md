# Fagaras-TM tag-matching engine

`tagmatch` matches incoming MPI message headers against posted receives in
MPI order for one network port of a 400G NIC. A header's communicator, source
rank and tag hash to 16 bits, which select a bin and a path through a radix-4
tree of up to four levels held in SRAM. Each leaf heads a list of exact
receives, and receives with a wildcard source or tag sit in a flop list that
is compared with every header. The older of the two candidates wins. The
block is one flat hard macro on ASAP7 with eight SRAM macros, closed for
900 MHz at the slow corner (SS, 0.63 V, 100 C) with an end-of-life derate.
The NIC carries two instances.

![Routed layout of run route-4](runs/images/route-4.png)

The routed block, run route-4 (commit d1e0686), drawn by the flow's final
report (ORFS final_report, reports/asap7/tagmatch/base/final_routing,
reduced to 900 pixels by ImageMagick's convert): the
bin table and node banks 0 and 2 in the west column, banks 1 and 3 beside
receive bank 0 in the middle, receive bank 1 and the payload memory in the
east, the host region along the west edge. The white crosses are the markers
that the single detailed-routing pass leaves.

## RTL freeze

The RTL is frozen at commit 76e82ce. Its first placement (place-9) had
90,091 placed cells and a core_clk WNS of -83.7 ps at SS with the end-of-life
derate. The 52% starting utilization at 1.4:1 gives a die of
219.000 x 157.663 um (34,528 um2) and a core of 214.650 x 153.090 um
(32,861 um2), which flow/config.mk fixes. Since then synthesis keeps the
RTL's unpacked arrays as registers, so that register names follow the RTL
(place-10: 90,051 placed cells, -71.1 ps). Later RTL changes need a reason
from a report, a review or a failing test.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, end-of-life derate, placement | WNS no worse than -55 ps | -71.1 ps | place-10, d1e0686 |
| host_clk at SS, placement | WNS no worse than -83 ps | +388.3 ps | place-10, d1e0686 |
| placed cells | about 50,000 | 90,051 (WILD_ENTRIES 24) | place-10, d1e0686 |
| SLVT share of cells | at most 25% | 7.7% | route-4, d1e0686 |
| starting utilization and outline | 52%, 1.4:1 | 52.1%, 214.65 x 153.09 um core | place-9, 76e82ce |
| header results per 1,000 cycles | at least 500 | 572 | signoff-4, d1e0686 |
| posts per 1,000 cycles | at least 125 | 125 | signoff-4, d1e0686 |
| latency of uncontended headers | at most 11 cycles | 11 (11 to 17 over other seeds) | signoff-4, d1e0686 |
| line and branch coverage over all runs | at least 90% each | 98.5%, 98.9% | signoff-4, d1e0686 |
| mutants caught, all modules and control | at least 85%, 70% | 26 of 30, 19 of 20 | signoff-4, d1e0686 |
| routed core_clk setup and hold | no miss at any corner | setup -121.9 ps at SS (343 endpoints); hold -41.1 ps at FF, -96.3 ps in shift mode | signoff-4, d1e0686 |
| clock transition | at most 50 ps | 59.3 ps at TT at 8 flop clock pins | signoff-4, d1e0686 |
| core clock insertion delay at SS | at most 350 ps | 418.3 ps max, 366.9 ps mean | route-4, d1e0686 |
| clock trunk wire on M6 and M7 | at least 90% | 92.8% core_clk, 93.1% host_clk | route-4, d1e0686 |
| static IR drop per rail | at most 3% | 13.0% VDD, 14.8% VSS | signoff-4, d1e0686 |
| power on the workload | none set | 61.0 mW | signoff-4, d1e0686 |
| detailed-routing markers | none | 25,959 after one pass | route-4, d1e0686 |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; routing, ir, drc, lvs, slack, clocks, electrical open | signoff-4, d1e0686 |

The block is not signed off. The run records in runs/ give the reports behind
each figure, and signoff/pending lists every open item with its figure and
cause.

## Status

Closed: the specification and interface description, the two ordering
models (`make model`), the RTL of every unit with all eight macros (frozen),
the reference model and the self-checking testbench with coverage above the
bar, the constraints of both modes with the end-of-life grade, and the flow
from RTL to GDS with scan flops, clock gates, a designed floorplan, an
M8/M9 power grid, a clock tree with its trunk on M6 and M7, routing on M2 to
M7 over M1 pin access. On the routed block
(signoff-4) the bench, coverage, mutants, the bench on the final netlist,
equivalence, the comparison of the final netlist with the RTL, structure,
crossings, placement, grid, macros, power, parasitics, corners and all
constraint checks pass, as does the scan shift simulation of every chain.

Open (signoff/pending holds each open sign-off item with its figure):

- Timing. Placed core_clk misses -55 ps by 16 ps (the post's split decision
  in the update engine). Routed, core_clk misses setup at SS and hold on scan
  inputs between gated subtrees.
- The ECO stage (flow/eco.tcl). Its one run, on a copy of route-4, repaired
  almost nothing, moved untouched cells, and stopped while routing the 4,056
  nets that it had touched (DRT-1231, a pin without an access point).
- The clock tree. The lowest H-tree nets of the five gated lookup contexts'
  trees span the core, and the leaf buffers behind them see up to 227 ps of
  transition (up to 381 ps in route-3). The insertion delay is over 350 ps.
- Signal transition. With repair after global routing off, long signal nets
  reach up to 506 ps of transition against 100 ps.
- Detailed routing. One pass leaves about 26,000 markers, most of them M2
  end-of-line keep-outs, which fail routing, DRC and LVS (shorts, among them
  signal nets shorted to a supply). A second pass takes about an hour at
  this size. The deck also finds V6 spacing errors in the grid's via arrays
  between M6 and M7.
- The power grid. Static drop is four to five times the 3% limit, spread
  over the whole grid.
- The placed cell count against the plan, the sustained rate of a stream of
  one key, and the hand-off views.

## Building and testing

The test command is `make ci`. It runs `signoff run signoff/tagmatch.toml
--only lock,design,bench,mutants,coverage`, the four-state reset simulation
(tests/reset_x/run.sh), and `make ci-flow`, which takes the design through
synthesis, floorplan and placement, runs the flow's own checks
(flow/checks.tcl, flow/check_flow_sdc.tcl, scripts/check_floorplan.tcl),
`signoff run --early` on the placed database and the scan shift simulation
of the placed netlist.

`make signoff` builds the level from its sources to GDS (`make route`, which
ends with the ECO stage, then `make final`), runs the whole `signoff run`
and then the project's own checks: `make physical-checks` (clock trunk
layers, insertion delay, SLVT share, utilization and outline, aged slack per
clock) and `make scan-sim` (a pattern through every scan chain of the final
netlist). A stage is redone only when the content of its inputs changes
(flow/stamps.py), so a rerun in the same work folder reuses the stages that
are still current. `make signoff` has not run end to end. The routed runs
(route-3, route-4) ran the flow's stages one by one through the ORFS make
targets (`make orfs-do-cts WORK=...` and so on, with the flow's settings),
without the ECO stage, and sign-off was started by hand on their results
(signoff-3, and signoff-4, the run of record in runs/signoff.csv).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`make model` for the Murphi models, and `make picture` for the placement
picture. `make picture-route` draws the routed DEF, but at this size its
cell outlines and fillers hide the wiring, so the routed picture above is the
one that the final report draws. Build products go to build/, which can be a link to
a scratch disk.

Tools the project needs: `signoff` (the project's sign-off command, version
1.6d), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform
(`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's
Python module (`PYTHON_EXE`) and rumur.

## Layout

| folder | contents |
|---|---|
| doc/ | specification, interface, ordering models, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | reference model and testbench |
| model/ | Murphi ordering models |
| constraints/ | SDC for modes func and shift, end-of-life grade |
| flow/ | flow settings, hook scripts and the ECO stage |
| scripts/ | own checks of the placed and routed design |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |
| tests/ | four-state reset simulation, scan shift simulation |
