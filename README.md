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

![Placement of run place-6](runs/images/place-6.png)

Placement of run place-6 (commit b83582b, drawn by `make picture`): the bin table and node banks 0
and 2 in the west column, banks 1 and 3 beside receive bank 0, receive bank 1
and the payload memory in the east, with the descent logic between the first
two columns.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, end-of-life derate, placement | WNS no worse than -55 ps | -281.8 ps | place-6, b83582b |
| host_clk at SS, placement | WNS no worse than -83 ps | +387.7 ps | place-6, b83582b |
| placed cells | about 50,000 | 87,261 (WILD_ENTRIES 24) | place-6, b83582b |
| SLVT share of cells | at most 25% | 9.3% | place-6, b83582b |
| starting utilization and outline | 52%, 1.4:1 | 52.0%, 211.36 x 150.93 um | place-6, b83582b |
| header results per 1,000 cycles | at least 500 | 575 | bench workload, b83582b |
| posts per 1,000 cycles | at least 125 | 125 | bench workload, b83582b |
| latency of uncontended headers | at most 11 cycles | 13 | bench workload, b83582b |
| core clock insertion delay at SS | at most 350 ps | not run | |
| clock trunk wire on M6 and M7 | at least 90% | not run | |
| static IR drop per rail | at most 3% | not run | |
| mutants caught, all modules and control | at least 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | mutants-1, b83582b |
| sign-off in every mode | SIGNOFF PASS | not run; early checks pass | place-6, b83582b |

The block is not signed off. The run records in runs/ give the reports behind
each figure, and tb/pending and signoff/pending list every open item with its
figure and cause.

## Status

Closed: the specification and interface description, the two ordering
models (`make model`), the RTL of every unit with all eight macros, the
reference model and the self-checking testbench, the constraints of both
modes with the end-of-life grade, and the flow through placement with scan
flops, clock gates, a designed floorplan and an M8/M9 power grid. Continuous
integration runs the testbench, the mutants, the four-state reset
simulation, the flow through placement with its own checks, and the early
sign-off on the placed database.

Open: placed timing of core_clk (the descent loop and the walk's row
capture are still too deep for the 1,111 ps period, and a retiming round,
place-7, was not kept), the latency bound under the sustained workload, the
sustained rate of a stream of one key, the placed cell count against the
plan, coverage, and everything after placement (clock tree, routing, GDS,
the whole sign-off run and the hand-off views).

## Building and testing

The test command is `make ci`. It runs `signoff run signoff/tagmatch.toml
--only lock,design,bench,mutants`, the four-state reset simulation
(tests/reset_x/run.sh), and `make ci-flow`, which takes the design through
synthesis, floorplan and placement, runs the flow's own checks
(flow/checks.tcl, flow/check_flow_sdc.tcl, scripts/check_floorplan.tcl) and
`signoff run --early` on the placed database. A run from a clean clone took
37 minutes on 6 threads.

Other targets: `make synth`, `floorplan`, `place` (and the later stages as
they are brought up), `make model` for the Murphi models, `make picture` for
the placement picture. Build products go to build/, which can be a link to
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
| flow/ | flow settings and hook scripts |
| scripts/ | own checks of the placed design |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |
| tests/ | four-state reset simulation |
