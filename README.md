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

![Routed layout of run route-13](runs/images/route-13.png)

Run route-13 (release 1.0, `make readme-picture RUN=route-13`): the bin
table and node banks 0 and 2 in the west column, banks 1 and 3 beside
receive bank 0 in the middle, receive bank 1 and the payload memory in the
east, the host region along the west edge.

## Release 1.0

Release 1.0 is the block of run route-13 with its sign-off runs signoff-10
(`make signoff`'s own run) and signoff-11 (the run of record, on the
committed views), the views in views/ and the integration notes written from
it. The block is not signed off. Setup, hold, signal and clock transition,
port skew, static drop, routing, DRC, LVS and the comparison with the
committed views pass. The latency goal fails in sign-off (signoff-11 gives
SIGNOFF OPEN with 28 checks passing, and SIGNOFF FAIL on the same item under
the release bars in signoff-12), and the project's own insertion-delay and
trunk-layer checks fail. Every open item stands below and in signoff/pending
with its figure and cause. Signoff-13 repeated the run of record on the same
work folder at commit a336962 and gave the same result and figures.

Route-13 was made by `make signoff` on a clean clone of commit 8cf6369. Its
ECO stage stopped on a flop name with escaped brackets in the swap list,
was fixed in commit 0e4a6ec, and `make signoff` was started again in the
same clone with the routed database kept (run record route-13). Route-14,
`make signoff` on a clean clone of commit c4b783e with no stamp set by hand,
reproduced its databases through the clock tree byte for byte and its
global-route figures exactly, and was stopped before detailed routing.
Route-15, `make signoff` on a clean clone of commit 3b886f7 on a new machine,
ran through to the own checks in 315 minutes with no stop and gave the same
block, views and figures (signoff-14: SIGNOFF OPEN on the latency goal).
Route-12
(commit 176f10a, signoff-8 and signoff-9) was the earlier release candidate.
It left 132 pins over the transition limit and is superseded.

## RTL after release 1.0

The RTL, testbench and documents on this branch mend seven faults of release
1.0 that were found at the ports with legal input (bench-4, postrate-2), and
two that mends brought in:

- A walk took the row that the busy-leaf unit captured at the same edge, so a
  receive could be taken twice and a tail write was lost (walk-1).
- A post exact taken while no row was free and a marker was only being made
  got a row in use, so receives were lost and lookups could hang.
- A configure with tree update and a bad depth limit while receives were
  posted gave status 2 instead of 1.
- Posts fell behind in the steady state of the table, because empty markers
  kept the free rows (postrate-1).
- Posts fell behind on a table that stays near full, because over a third of
  them waited for a marker reclaim that reads the marker row and the bin row
  (postrate-3).
- A host reset near a `host_clk` edge could reach the command FIFO's write
  pointer, and the core could run a command twice (reset-2).
- A stream of one key on a short list gave about 208 results per 1,000
  cycles, because the oldest header that saw the tail could take it only by a
  walk. The busy-leaf unit now takes the last row of a level-1 list and
  decides the misses of its list, and the stream gives 750 (samekey-5).
- After the host reset mend, a core reset that began and ended between two
  `host_clk` edges never reached the host side, and no command ran again. A
  reset synchronizer on `host_clk` now catches `core_rst_n`, and a core reset
  needs only two edges of its own clock (reset-3).
- After the mend of the short list, a post that planned a split of a
  level-1 leaf and then reused the leaf's tail, emptied by a header, as a
  marker still marked its planned nodes used. Up to three nodes were lost
  each time until a core reset, and once banks 1 and 2 ran short, headers
  missed receives that were posted. A post's commit now marks its planned
  nodes used only when it splits the leaf (nodeleak-1).

The RTL also mends the post rate of a stream of one key whose list lies at
level 3 or 4. At commit 2e8ad69 it took 115 or 103 posts per 1,000 cycles,
because each post lost its bin read and its tail read to the lookups of the
stream. A post to the busy-leaf unit's list below level 1 now reads its bin
row first, at levels 3 and 4 it takes a tail that the unit holds from the
unit's copy, and every post is taken (deeplist-1). Release 1.0's RTL gives
174 to 474 results and 105 to 124 posts on the same case.

The design review records the mends as rows V1 to V13. Row V11 arose where
the kept markers (V6) meet the tail decision of the busy-leaf unit (V10)
(rates-1). The interface description, the specification and the port
behaviour in the integration notes describe this RTL.

This RTL is not laid out, and no layout since release 1.0 is finished or
signed off. Release 1.0 (route-13, the RTL of commit 0e4a6ec) is the last
finished layout, and its block has the first seven faults above. The
layouts since then:

- Route-17 and route-18 laid out commit a391fb1, which has neither the
  catch of reset-3 nor the mends of postrate-3 and samekey-5. The block
  routed with no marker, setup met by threshold-voltage swaps (+0.1 ps) and
  hold +8.6 ps at FF. Sign-off (signoff-15) failed signal transition on one
  clock trunk net of the east half, 13 pins up to 177.3 ps at SS against
  100 ps, and the port skew of core_clk, 64.5 ps against 55.6 ps.
- The ECO stage swaps the clock buffers above early port registers to a
  slower flavor (flow/port_skew.tcl), which took route-18's 25 registers
  over the port skew limit to none. Its split of clock nets over the
  transition limit on the routed block (flow/eco_clock.tcl) did not finish
  its detailed routing (route-18), and both repairs failed on the global
  routes (route-19).
- The tree stage now judges every clock net on the placement estimate from
  85 ps. A net with a BUFx12f driver gets a BUFx16f, and a net still over
  gets a buffer for each half of its loads (flow/clock.tcl).
- Route-20 laid out commit dc32f91 (route-18's RTL with the catch of
  reset-3). No clock net was left over 85 ps at the tree, but a read-data
  net of receive bank 1, routed globally 290 um round the bank's column,
  left setup 422.7 ps short through the repair on the global routes, and the
  run was stopped (route-20).
- The floorplan now leaves no logic behind a macro column, because only M6
  crosses a macro east and west. Receive bank 1 stands at the east core edge
  on the payload memory, and the western column at the west core edge, with
  the former host region inside channel A (specification, Floorplan).
  Route-21 moved receive bank 1 alone: its first repair on the global routes
  ended at -38.4 ps against route-20's -429.3 ps, and the worst detours
  moved to the 1,025 nets across the western column. Route-22 also moved
  the western column: no net crosses it, and setup before the repair on the
  global routes is -177.3 ps against -784.2 ps. Both were built on the RTL
  of commit 2e8ad69 and stopped before detailed routing, and both stood the
  payload on receive bank 1, where its grid met no M8 strap. The flow's own
  supply check found that in CI, and commit 7cddee8 moved the payload to
  the south-east corner. In route-22 the last transition round on the
  global routes cost 30.6 ps of setup with no pin over the limit, and it now
  runs only when one is (commit 5084f9c).
- Route-24 and route-25 laid out commit 7aeeea4, which has every mend
  above but that of nodeleak-1, on the floorplan of commit 7cddee8.
  Route-25, `make signoff` on a clean clone on 12 threads, gave route-24's
  figures exactly through the clock tree: setup -42.3 ps after placement
  and -64.4 ps (TNS -2,883 ps) after the tree, on the spare row choice. Its
  first global route took 52 minutes, dropped the wide rule of nine clock
  nets, and filled 68% of M2's tracks and 59% of M3's against 14% of M6
  and 3% of M7. On those routes setup read -453.9 ps with 413 pins over the
  transition limit. The transition repair inserted 4,523 buffers, and the
  first repair round ended at -133.2 ps (TNS -36,412 ps) with 7 pins over.
  The worst path ends at `u_descent.g_context[1].exact_older_q`, about 30
  cells from `u_descent.second[1]`, and read -22.8 ps at the tree on
  placement parasitics. The repair rounds on the global routes ended at
  -130.6 ps (TNS -3,380 ps) with 5 pins over the limit after 3 h 34 min.
  The run was stopped at the start of detailed routing, because its RTL has
  the node leak and grt-1 had found the cause of the worst path (route-25).
- Grt-1 repeated route-25's first global route with the router's
  resistance-aware mode, which lifts critical nets to the upper layers. The
  age compare then read -22.3 ps and the worst setup -64.6 ps (TNS
  -8,832 ps) before any repair, against -453.9 ps, and the flow now routes
  that way (commit 2acdda9).
- Route-26 laid out commit 00012a6, whose first form of the node leak mend
  loaded the node count from the marker reuse. Setup after placement was
  -18.4 ps, and in the repair after the clock tree
  `u_update.new_node_needed[0]` was the worst endpoint at -47.0 ps, so the
  run was stopped and the mend now gates the node clear instead (commit
  3393402, nodeleak-1).
- Route-27 lays out commit 5c492e7, with that mend and the resistance-aware
  routing, by `make signoff` on a clean clone on 10 to 12 threads. Its
  setup after placement is -34.8 ps (TNS -257 ps) on the spare row choice,
  and nothing after placement is checked (route-27).

The views in views/, the aged-slack table and the figures of the
integration notes are still those of route-13, whose RTL is that of commit
0e4a6ec.

## Targets

Figures come from route-13 and signoff-10 unless a run is named. Timing
figures rest on the typical-only timing views of the SRAM macros, with the
derate that the specification sets for them, and are estimates in that
respect. The limits are those of the specification and of the sign-off
configuration.

| target | limit | release 1.0 (route-13, signoff-10) | route-12, signoff-8 |
|---|---|---|---|
| placed cells | about 110,000 | 117,339 | 113,168 |
| SLVT share of cells | at most 25% | 11.3% | 11.9% |
| outline | the frozen core, 214.65 x 153.09 um, 1.4:1 | met, 57.0% starting utilization | met, 57.0% |
| routed setup at SS with the derate, both modes | no miss | +0.4 ps | +0.1 ps |
| routed hold at SS and FF, both modes | no miss | +8.7 ps at FF, +13.1 ps at SS | +8.0 ps at FF, +13.9 ps at SS |
| signal transition at SS, TT and FF | at most 100 ps | no pin over, worst 90.2 ps at SS | 132 pins over, worst 156.8 ps |
| clock transition at TT | at most 50 ps | 47.7 ps | 47.3 ps |
| core_clk port skew at SS | at most 55.6 ps | 32.3 ps | 35.2 ps |
| core_clk insertion delay at SS, derated | at most 350 ps | 364.5 ps max, 328.8 ps mean; 347.6 ps in the SS model | 368.0 ps max, 329.2 ps mean; 351.4 ps in the SS model |
| clock trunk wire on M6 and M7 | at least 90% | 86.1% core_clk, 86.4% host_clk | 86.4%, 85.9% |
| static IR drop, block's share | at most 2.5% per rail | 2.12% VDD, 2.11% VSS | 2.12% VDD, 2.11% VSS |
| routing | no open, short or rule marker | pass; the router's one M2 spacing marker is not found by sign-off's routing check | pass, with the same marker |
| DRC and LVS | no error class beyond a stock block's, LVS clean | both pass; DRC read 71 of 352 windows, and its 36,102 markers lie in 19 rules that stock blocks break too | both pass |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN (signoff-11), 28 checks pass; open goals | SIGNOFF OPEN (signoff-9), 27 checks pass |

| function target | limit | release 1.0 (signoff-10) | RTL of this branch (bench-4, rates-1) |
|---|---|---|---|
| header results per 1,000 cycles, sustained workload | at least 500 | 562, worst of eight seeds | 581, worst of eight seeds in the steady state (rates-1) |
| posts per 1,000 cycles, sustained workload | at least 125 | 125, worst of eight seeds | 125 on every seed |
| latency of uncontended headers | at most 11 cycles | 15, worst of eight seeds | 13, worst of eight seeds |
| results and posts on a mixed stream of one key (same_key/stream) | at least 500 and 125 | 123 results (samekey-3) | 123 results |
| results and posts on a short list of one key (same_key/short_list) | at least 500 and 125 | 210 and 125 | 750 and 125 (rates-1) |
| results and posts on a list of one key at level 2, 3 or 4 (same_key/deep_list) | at least 500 and 125 | 174 to 474 and 105 to 124 at levels 3 and 4 (deeplist-1) | 500 to 629 and 125 (deeplist-1) |
| results and posts on two streams of one key in turn, both lists at level 1 to 4 (same_key/two_lists) | at least 500 and 125 | not run | 647.1 and 125.0 at level 1, 117.5 to 126.7 and 118.8 to 125.0 at levels 2 to 4 with ten receives first (twolists-1), 273.1 to 337.9 and 86.0 to 92.7 from empty lists (twolists-2) |
| posts on a near-full table (full/sustained_full) | at least 125 | 106 to 109 (postrate-2) | 125 on seeds 1 to 4 (rates-1) |
| posts exact on a table kept near full (full/posts_near_full) | at least 125 | 97 to 103 (postrate-3) | 125 on seeds 1 to 4 (rates-1) |
| line and branch coverage over all runs | at least 90% each | 98.7%, 99.1% | 99.2%, 99.1% (rates-1) |
| mutants caught, all modules and control | at least 85%, 70% | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 (rates-1) |

Release 1.0's workload measured 2,000 cycles from a table filled with 496
receives. The workload of this branch measures 6,000 cycles in the steady
state of markers and free rows, on which release 1.0's RTL gives 550 results,
118 posts and 16 cycles (postrate-1).

Aged slack per clock (setup at SS with and without the derate, hold at FF,
both modes) is in the integration notes, section Aged slack. runs/ holds the
record of each run.

## Open items

- Layout of the RTL of this branch: not finished. Release 1.0 (route-13,
  commit 0e4a6ec) is the last finished layout, and its block has the seven
  faults of release 1.0 listed in section RTL after release 1.0. Route-25,
  on commit 7aeeea4, was stopped at the start of detailed routing with
  setup at -130.6 ps on the global routes (route-25), and route-27, on
  commit 5c492e7, is checked only through placement (route-27). Whether
  the clock nets handled at the tree stay under the transition limit as
  routed, whether the ECO stage's port skew swaps bring the port registers
  in, and whether the host pins reach the logic across the western column
  without a detailed-routing marker, has not been seen.
- The stream of one key on a list below level 1 gives exactly 500 results
  per 1,000 cycles with ten receives first, and a post at level 4 takes all
  8 of its cycles, so both meet their goals with no margin (deeplist-1).
- The post that finds its tail copy let go reads the row from its bank. The
  case same_key/tail_copy_released takes that branch, but a post that takes
  the copy anyway passes every run, because in that cycle the copy still
  equals the bank row. The branch guards a case that the bench has not
  shown to occur, and a mutant of its condition would survive (deeplist-1).
- Latency of uncontended headers, 15 cycles against 11 (bench-1, signoff-10),
  and 13 cycles on the steady-state workload with the RTL of this branch
  (bench-4).
  Tail reads wait for a receive bank behind write groups and older lookups.
  Receive write buffers on the development branch `latency` bring it to 12
  cycles in RTL simulation (latency-1), but miss setup after placement by
  86.7 ps in their row selection (latency-2). With a stage register ahead of
  the row selection they place at -5.0 ps and give 13 cycles (latency-3).
  The banks' single ports stay the cause: most of their reads are
  reservations of both receive banks for a read whose bank is not yet
  known, and bin table writes delay the first read. A third attempt (four
  contexts, a bin table buffer, walks without reservations, branch
  `latency-4`) gives 12 cycles and fails two bench cases. The fourth (branch
  `latency-5`, latency-4) fixes both cases and keeps each row's next bank
  in a table of 512 flops, so that the oldest walk reserves only that bank.
  Every bench case passes, and the worst seed gives 13 cycles, lost to
  older tree reads and to restarted and wildcard decisions. It is not
  placed. None of this is in release 1.0.
- Results on the mixed stream of one key, same_key/stream, 123 per 1,000
  cycles against 500 (samekey-3). The case offers a post with every eighth
  header, so it cannot show the 125 posts of the goal either.
- Two streams of one key in turn, each in a bin of its own, miss the goal
  when their lists lie below level 1 (same_key/two_lists, twolists-1). At
  level 3 they give 126.7 results per 1,000 cycles, every one a match, and
  at levels 2 and 4 about 117.6 results with 570 and 571 of 600 posts
  taken, so the host's backlog grows for as long as the streams run. At
  level 1 they give 647.1 results and every post. Started on empty lists
  they give 273.1 to 337.9 results and 86.0 to 92.7 posts below level 1,
  because each list is taken back to the bin row whenever it empties and
  split again by the next post (twolists-2). The busy-leaf unit holds
  one list, and the post rules of deeplist-1 serve only a post with the key
  of the unit's tail, so the headers and posts of the other list are served
  from the banks. A trial of read rules for posts to any list below level 1
  (branch `two-lists-mend`, not in this RTL) took every post, but the
  results stayed at the post rate, since the lists cannot drain without a
  change of the tree structure below level 1 (twolists-2). The case runs
  only when named, by `make two-lists` among the own checks of
  `make signoff`, and not in CI.
- Insertion delay of core_clk, 364.5 ps max against 350 ps (own check, from
  the port driver), and trunk wire on M6 and M7, 86.1% against 90%. The
  whole tree sits late, with the gated lookup contexts holding the latest
  pins (clock-5). Smaller clock-gate groups made it worse (clock-4), and SLVT
  clock cells left 168 pins over 350 ps and lost about 140 ps of setup at the
  global routes (clock-6). Clock-7 found that the latest pins sit behind up
  to five of the tree builder's delay buffers, and that the trunk's runs
  below M6 lie on the 103 trunk nets without a non-default rule. The
  development branch `clock-7` removes those delay buffers on the global
  routes and gives every trunk net the rule; it is judged at global routing
  only (clock-7). The steps of the via stacks at the trunk's pins keep the
  share under about 92% whatever the routing.
- Not checked: antenna rules (the kit has none), fault coverage (no fault
  list is given), the RTL freeze (the sign-off configuration freezes
  nothing), and DRC outside the 71 windows read.
- Detailed routing leaves one M2 spacing marker between VDD and the gated
  clock of wildcard entry 2, in route-10, route-12 and route-13 alike. The
  ECO stage leaves it in place, since routing it again took the router
  through every net (route-12).
- Routed hold inside the block is +8.7 ps at FF, so a NIC that times the
  block flat keeps little margin (integration notes, section Hold margin).

## Building and testing

The test command is `make ci` (.ci/parts.sh). It runs the function part of
sign-off (`--only lock,design,bench,mutants,coverage`), the four-state reset
simulation, the reset cone check (tests/reset_cone, no reset may reach a FIFO
pointer, entry clock gate or flush handshake register between clock edges)
and the commit window runs (the testbench again with the update
engine probed, tests/commit_window) beside the flow through placement, then
the flow's own checks, `signoff run --early` and the scan shift simulation on
the placed database, side by side. Any part that fails or does not run fails
CI. Before the commit window runs were added, CI passed in 19.4 minutes on the
default eight threads at commit 12e8315 on an otherwise idle machine (ci-7),
against an aim of 20 minutes, and in 25.6 minutes on six threads beside a
release build (ci-6). Synthesis and placement take 16.6 of the 19.4 minutes.
With the commit window runs, CI passed in 24.8 minutes on eight threads on an
otherwise idle machine (ci-9, commit 7b43b0c). The commit window runs end
before placement does, and placement and the function part of sign-off, whose
inputs are unchanged since ci-7, each took about 30% longer, so the aim of 20
minutes is missed on that machine. With the reset cone check, CI passed in
37.1 minutes on four threads beside a release build on twelve (ci-11,
commit cc4bb2d), and with the RTL of this branch in 30.2 minutes on four
threads beside a release build on fourteen (ci-12, commit 51e73da).

`make signoff` builds the level from its sources to GDS (`make route` with
the ECO stage, which splits clock nets over the transition limit, slows
early port registers' clocks and repairs setup by threshold-voltage swaps on
the routed block, then `make final`), writes and reads back the hand-off views
(`make views`, `make views-check`), writes the aged-slack table
(`make aged-slack`), runs the whole `signoff run` and the project's own
checks (`make physical-checks`, `make scan-sim`, `make two-lists`). A
stage is redone only when the content of its inputs changes (flow/stamps.py). It
ends with status 1 while an own check fails.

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
| views/ | hand-off views of route-13: LEF abstract, Liberty models at SS and FF, SDC of each mode, derates (generated) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and pictures |
| tests/ | four-state reset simulation, reset cone check, commit window runs, the two-list stream run with its level probe, scan shift simulation, view checks and their test cases |
