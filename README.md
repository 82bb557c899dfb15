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

![Routed layout of run route-10](runs/images/route-10.png)

Run route-10 (commit 4d9997c, `make readme-picture RUN=route-10`): the bin
table and node banks 0 and 2 in the west column, banks 1 and 3 beside
receive bank 0 in the middle, receive bank 1 and the payload memory in the
east, the host region along the west edge.

## Targets

The block is not signed off. The first column gives route-10, the routed
block of the present RTL with the busy-leaf unit (commit 4d9997c, detailed
routing without the ECO stage), and its sign-off run signoff-6, the run of
record in runs/signoff.csv. The second gives route-6 with its sign-off run
signoff-5 (commit 7f74053, frozen RTL), the previous run of record. Timing figures rest on the
typical-only timing views of the SRAM macros, with the derate that the
specification sets for them, and are estimates in that respect.

| target | specification | route-10, signoff-6 | route-6, signoff-5 |
|---|---|---|---|
| core_clk WNS at placement, SS with end-of-life derate | no worse than -55 ps (sign-off's early check, 5% of the period) | +0.1 ps | -1.5 ps (place-12) |
| placed cells | about 90,000 | 108,484 | 90,028 (place-12) |
| SLVT share of cells | at most 25% | 11.1% | 7.9% |
| outline | the frozen core, 214.65 x 153.09 um, 1.4:1 | met, 57.0% starting utilization | met, 52.2% |
| routed setup and hold, both modes, every corner | no miss | setup -13.5 ps at SS on 37 endpoints, hold -21.2 ps at FF on one | setup -9.6 ps at SS on 10 endpoints, hold +4.4 ps |
| signal transition at SS | at most 100 ps | 131 pins over, worst 313 ps | 701 pins over |
| clock transition at TT | at most 50 ps | 307.3 ps at 2 register clock pins, every other pin met | 85.7 ps at 7 pins |
| core_clk port skew at SS | at most 55.6 ps (sign-off, 5% of the period) | met | 58.1 ps |
| core_clk insertion delay at SS, derated | at most 350 ps | 441.2 ps max, 330.0 ps mean | 440.6 ps max, 366.8 ps mean |
| clock trunk wire on M6 and M7 | at least 90% | 85.9% core_clk, 86.7% host_clk | 89.9%, 93.1% |
| static IR drop per rail | at most 3% | 2.12% VDD, 2.47% VSS | 4.3% VDD, 5.4% VSS |
| detailed-routing markers | none | 1 in the router, sign-off's routing check passes | 26,080 after one pass |
| DRC and LVS | no error class beyond a stock block's, LVS clean | both pass | 17 rules, 1,340 shorts |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass; open slack, clocks, electrical, rebuilt, goals | SIGNOFF OPEN, 21 checks pass |

| function target | specification | measured (ci-3, commit d409c00, and bench-3) |
|---|---|---|
| header results per 1,000 cycles | at least 500 | 562, worst of eight workload seeds |
| posts per 1,000 cycles | at least 125 | 125, worst of eight seeds |
| latency of uncontended headers | at most 11 cycles | 15, worst of eight seeds (12 to 15) |
| results on the mixed stream of one key | at least 500 | 123 (same_key/stream); 623 with 125 posts on a stream of one key alone (same_key/one_key) |
| line and branch coverage over all runs | at least 90% each | 98.7%, 99.1% |
| mutants caught, all modules and control | at least 85%, 70% | 29 of 30, 19 of 20 (bench-3, commit d8adffb) |

Aged slack per clock (setup at SS with and without the derate, hold at FF,
both modes) is in the integration notes, section Aged slack, from route-10.
signoff/pending lists every open item with its figure and cause, and runs/
holds the record of each run.

## Status

The specification, the interface description, the two ordering models
(`make model`), the RTL of every unit with all eight macros, the reference
model and the self-checking testbench, the constraints of both modes with the
end-of-life grade, and the flow from RTL to GDS with the hand-off views are
in place. On route-10 (signoff-6) the bench, coverage, the bench on the
final netlist, equivalence, the comparison with the RTL, structure,
crossings, placement, grid, macros, parasitics, corners, every constraint
check, power, routing, static drop, DRC and LVS passed, and the scan shift
simulation passed on every chain.

Open items, each with its figure in signoff/pending:

- Setup, hold and transition. Route-10 misses setup by 13.5 ps on 37
  endpoints and hold by 21.2 ps on one scan input, and 131 pins exceed
  100 ps at SS. The worst pins are two register clock pins (313 ps at SS,
  307 ps at TT) that a leaf net reaches across node bank 0. The tree stage
  now copies such a leaf buffer to the far side (route-11), and the ECO stage
  does the same on a routed block, but its detailed routing did not converge
  in route-10 and was stopped.
- Signal nets with loads on both sides of the west column of macros take
  long detours, since only M6 runs east and west over the column.
- The flow at the present commit copies clock buffers at the tree and routes
  the nets of leftover markers again in the ECO stage. It has been judged
  only at global routing (route-11: hold +7.0 ps, setup -35.6 ps), and no
  `make signoff` has yet run it to the end.
- Insertion delay (441.2 ps max, 330.0 ps mean, against 350 ps) and clock
  trunk on M6 and M7 (85.9% against 90%). The gated subtrees hold the clock
  gate and two buffer levels, and the register tree is delayed to match.
- Latency of uncontended headers (15 cycles against 11, bench-1 and again
  at commit d409c00). Tail reads wait for a receive bank behind write groups
  and older lookups.
- Results on the mixed stream of one key, same_key/stream (123 per 1,000
  cycles against 500). One header in twenty collides with the stream's key
  on all 16 hash bits and walks the whole list while the younger headers
  wait. A stream of one key alone (same_key/one_key) gives 623 results and
  125 posts.
- The committed views are those of route-8 (commit d2b71a7), before the
  busy-leaf unit, so sign-off's comparison with them fails. Route-10's views
  were written and read back but are not committed, since route-10 is not
  signed off.

## RTL freeze

The RTL is frozen at commit 76e82ce. Its first placement (place-9) had
90,091 placed cells and a core_clk WNS of -83.7 ps at SS with the
end-of-life derate. The 52% starting utilization at 1.4:1 gives a die of
219.000 x 157.663 um and a core of 214.650 x 153.090 um, which
flow/config.mk fixes. Later RTL changes need a reason from a report, a
review or a failing test.

## Building and testing

The test command is `make ci` (.ci/parts.sh). On a third of `NUM_CORES` it
runs `signoff run signoff/tagmatch.toml --only
lock,design,bench,mutants,coverage` and the four-state reset simulation
(tests/reset_x/run.sh), and beside them the flow through synthesis,
floorplan and placement on the other threads. On the placed database it
then runs the flow's own checks (flow/checks.tcl, flow/check_flow_sdc.tcl,
scripts/check_floorplan.tcl), `signoff run --early` and the scan shift
simulation. Any part that fails or does not run fails CI, and the log ends
with a table of the parts and their times. On 8 threads it took 50.4
minutes with the busy-leaf unit (ci-3, commit d409c00) and 25.9 minutes at
commit 3e48d15 on another machine of the same kind (ci-4), against an aim of
20.

`make signoff` builds the level from its sources to GDS: `make route`
(global routing with the repair of transition, setup and hold, detailed
routing until no marker is left, the ECO stage), `make final`, the hand-off
views (`make views`), their read-back as the NIC top reads them (`make
views-check`), the aged-slack table of the integration notes (`make
aged-slack`), the whole `signoff run`, and the project's own checks, `make
physical-checks` (clock trunk layers, insertion delay, SLVT share,
utilization and outline, aged slack per clock) and `make scan-sim` (a
pattern through every scan chain of the final netlist). A stage is redone
only when the content of its inputs changes (flow/stamps.py). It ends with
status 1 while an own check fails.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`views`, `model` (the Murphi models), `picture` (the placed DEF), and
`readme-picture RUN=NAME` (the final report's layout image, reduced for the
README). Build products go to build/, which can be a link to a scratch disk.

Tools the project needs: `signoff` (the project's sign-off command, version
1.6d), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform
(`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's
Python module (`PYTHON_EXE`), rumur, and ImageMagick for the README picture.

## Layout

| folder | contents |
|---|---|
| doc/ | specification, interface, ordering models, integration notes with the aged-slack table, design review |
| rtl/ | SystemVerilog RTL, one module per file; design.json lists the files for sign-off |
| models/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | reference model and testbench |
| model/ | Murphi ordering models |
| constraints/ | SDC for modes func and shift, end-of-life grade |
| flow/ | flow settings, hook scripts and the ECO stage |
| scripts/ | own checks of the placed and routed design |
| views/ | hand-off views of route-8: LEF abstract, Liberty models at SS and FF, SDC of each mode, derates (generated) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and pictures |
| tests/ | four-state reset simulation, scan shift simulation, view checks and their test cases |
