# Fagaras-TM tag-matching engine

`tagmatch` matches incoming MPI message headers against posted receives in
MPI order for one network port of a 400G NIC. A header's communicator, source
rank and tag hash to 16 bits, which select a bin and a path through a radix-4
tree of up to four levels held in SRAM. Each leaf heads a list of exact
receives, and receives with a wildcard source or tag sit in a flop list that
is compared with every header. The older of the two candidates wins. The
block is one flat hard macro on ASAP7 with eight SRAM macros, designed for
900 MHz at the slow corner (SS, 0.63 V, 100 C) with an end-of-life derate.
The NIC carries two instances.

![Routed layout of run route-12](runs/images/route-12.png)

Run route-12 (release 1.0, `make readme-picture RUN=route-12`): the bin
table and node banks 0 and 2 in the west column, banks 1 and 3 beside
receive bank 0 in the middle, receive bank 1 and the payload memory in the
east, the host region along the west edge.

## Release 1.0

Release 1.0 is the block of run route-12 (flow of commit 176f10a) with its
sign-off runs signoff-8 (`--release`) and signoff-9 (`--record`), the views
in views/ and the integration notes written from it. The block is not
signed off. Setup, hold, clock transition, port skew, static drop, routing,
DRC, LVS and the comparison with the committed views pass. Signal
transition and the latency goal fail in sign-off (signoff-9 gives SIGNOFF OPEN with 27 checks passing), and the
project's own insertion-delay and trunk-layer checks fail. Every open item
stands below and in signoff/pending with its figure and cause.

Route-12 was made by `make signoff` on a clean clone. Its ECO stage was
fixed three times during the run, and each time `make signoff` was started
again in the same clone with every result up to detailed routing kept,
since the earlier stages' inputs did not change (run record route-12). The
release commit differs from 176f10a only in the views, documents and
records that the run wrote.

## Targets

Figures come from route-12 and signoff-8 unless a run is named. Timing
figures rest on the typical-only timing views of the SRAM macros, with the
derate that the specification sets for them, and are estimates in that
respect. The limits are those of the specification and of the sign-off
configuration.

| target | limit | release 1.0 (route-12, signoff-8) | route-10, signoff-6 |
|---|---|---|---|
| placed cells | about 110,000 | 113,168 | 113,446 |
| SLVT share of cells | at most 25% | 11.9% | 11.1% |
| outline | the frozen core, 214.65 x 153.09 um, 1.4:1 | met, 57.0% starting utilization | met, 57.0% |
| routed setup at SS with the derate, both modes | no miss | +0.1 ps | -13.5 ps on 37 endpoints |
| routed hold at SS and FF, both modes | no miss | +8.0 ps at FF, +13.9 ps at SS | -21.2 ps at FF on one |
| signal transition at SS | at most 100 ps | 132 pins over, worst 156.8 ps | 131 pins over, worst 313 ps |
| clock transition at TT | at most 50 ps | 47.3 ps | 307.3 ps at 2 pins |
| core_clk port skew at SS | at most 55.6 ps | 35.2 ps | met |
| core_clk insertion delay at SS, derated | at most 350 ps | 368.0 ps max, 329.2 ps mean; 351.4 ps in the SS model | 441.2 ps max, 330.0 ps mean |
| clock trunk wire on M6 and M7 | at least 90% | 86.4% core_clk, 85.9% host_clk | 85.9%, 86.7% |
| static IR drop, block's share | at most 2.5% per rail | 2.12% VDD, 2.11% VSS | 2.12% VDD, 2.47% VSS |
| routing | no open, short or rule marker | pass; the router's one M2 spacing marker is not found by sign-off's routing check | pass |
| DRC and LVS | no error class beyond a stock block's, LVS clean | both pass; DRC read 71 of 352 windows, and its 36,411 markers lie in 19 rules that stock blocks break too | both pass |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN (signoff-9), 27 checks pass; open electrical, goals | SIGNOFF OPEN, 23 checks pass |

| function target | limit | release 1.0 (signoff-8) |
|---|---|---|
| header results per 1,000 cycles, sustained workload | at least 500 | 562, worst of eight seeds |
| posts per 1,000 cycles, sustained workload | at least 125 | 125, worst of eight seeds |
| latency of uncontended headers | at most 11 cycles | 15, worst of eight seeds |
| results and posts on a mixed stream of one key (same_key/stream) | at least 500 and 125 | 123 results (samekey-3) |
| line and branch coverage over all runs | at least 90% each | 98.7%, 99.1% |
| mutants caught, all modules and control | at least 85%, 70% | 29 of 30, 19 of 20 |

Aged slack per clock (setup at SS with and without the derate, hold at FF,
both modes) is in the integration notes, section Aged slack. runs/ holds the
record of each run.

## Open items

- Signal transition. 132 pins exceed 100 ps at SS, the worst 156.8 ps on a
  net that crosses the middle column and both receive banks. The repair on
  the global routes holds a 10% margin, which the routed nets exceed.
- Latency of uncontended headers, 15 cycles against 11 (bench-1, signoff-8).
  Tail reads wait for a receive bank behind write groups and older lookups.
  Receive write buffers on the development branch `latency` bring it to 12
  cycles in RTL simulation (latency-1), but miss setup after placement by
  86.7 ps in their row selection (latency-2), and are not in release 1.0.
- Results on the mixed stream of one key, same_key/stream, 123 per 1,000
  cycles against 500 (samekey-3). The case offers a post with every eighth
  header, so it cannot show the 125 posts of the goal either.
- Insertion delay of core_clk, 368.0 ps max against 350 ps (own check, from
  the port driver), and trunk wire on M6 and M7, 86.4% against 90%. The
  register tree is delayed by 90 ps to match the tree of the clock gates and
  SRAM clock pins. Smaller clock-gate groups made it worse (clock-4).
- The testbench's window for a header that races a post is looser than the
  interface's bound on the commit of a post, so a late commit would not be
  caught.
- Not checked: antenna rules (the kit has none), fault coverage (no fault
  list is given), the RTL freeze (the sign-off configuration freezes
  nothing), and DRC outside the 71 windows read.
- Detailed routing leaves one M2 spacing marker between VDD and the gated
  clock of wildcard entry 2, in route-10 and route-12 alike. The ECO stage
  leaves it in place, since routing it again took the router through every
  net (route-12).
- A narrower west region (place-15) cut the nets across the first macro
  column to a third but ended worse at global routing, and was not kept.

## Building and testing

The test command is `make ci` (.ci/parts.sh). It runs the function part of
sign-off (`--only lock,design,bench,mutants,coverage`) and the four-state
reset simulation beside the flow through placement, then the flow's own
checks, `signoff run --early` and the scan shift simulation on the placed
database, side by side. Any part that fails or does not run fails CI. It
passed in 25.6 minutes on 6 threads at commit 91f9a10 (ci-6), against an aim
of 20 minutes. Synthesis and placement take 20.9 of them.

`make signoff` builds the level from its sources to GDS (`make route` with
the ECO stage, `make final`), writes and reads back the hand-off views
(`make views`, `make views-check`), writes the aged-slack table
(`make aged-slack`), runs the whole `signoff run` and the project's own
checks (`make physical-checks`, `make scan-sim`). A stage is redone only
when the content of its inputs changes (flow/stamps.py). It ends with status
1 while an own check fails.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`,
`views`, `model` (the Murphi models), `picture` (the placed DEF) and
`readme-picture RUN=NAME`. Build products go to build/, which can be a link
to a scratch disk.

Tools the project needs: `signoff` (the installed sign-off tool, version
1.6d, which also provides `at_mean_arrival` to the constraints), OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout's Python module
(`PYTHON_EXE`), rumur, and ImageMagick for the README picture.

## Layout

| folder | contents |
|---|---|
| doc/ | specification, interface, ordering models, integration notes with the aged-slack table, design hazards |
| rtl/ | SystemVerilog RTL, one module per file; design.json lists the files for sign-off |
| models/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | reference model and testbench |
| model/ | Murphi ordering models |
| constraints/ | SDC for modes func and shift, end-of-life grade |
| flow/ | flow settings, hook scripts and the ECO stage |
| scripts/ | own checks of the placed and routed design |
| views/ | hand-off views of route-12: LEF abstract, Liberty models at SS and FF, SDC of each mode, derates (generated) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and pictures |
| tests/ | four-state reset simulation, scan shift simulation, view checks and their test cases |
