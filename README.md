# abutfix

abutfix is a post-route repair step that runs in OpenROAD. It clears the cell-abutment lithography weakpoints that a
pattern deck flags on a routed block, by mirroring, shifting and swapping cells and choosing other fill, and routes
all its moves in one incremental ECO per round. The netlist is never edited. The specification
(`doc/specification.rst`) describes the commands, the formats and the bars. *ASAP7 abutment pattern deck*
(`doc/deck_asap7.rst`) gives the deck's rules and their derivation, *abutfix user guide* (`doc/user_guide.rst`)
tells a block owner how to configure, run and judge the tool, with a worked example and every error message, *Link controller* (`doc/linkctl.rst` and
`doc/linkctl_flow.rst`) the first test block on ASAP7, *AEAD engine* (`doc/aead.rst`) the second on IHP SG13G2, *IHP
SG13G2 abutment pattern deck* (`doc/deck_sg13g2.rst`) the second kit's deck, and *Design review*
(`doc/design_review.rst`) the review table.

## Use

You repair a routed ORFS database (`6_final.odb`) with

    bin/abutfix repair -config blocks/linkctl/abutfix.cfg -db 6_final.odb -out build/repair/linkctl

and get `final.odb`, `final.def`, `final.gds`, the change list `changes.tsv`, the residual list `residuals.tsv` and
the run report `report.json` in the output folder. `bin/abutfix replay` applies a change list to the same start,
`bin/abutfix reroute` reroutes the nets that the repair rerouted (`-nets rerouted_nets.txt`) with no move, for the
noise of the bars, and `bin/abutfix check` only reports. `bin/abutfix characterize -config tables/asap7.cfg` (or `tables/sg13g2.cfg`) builds a pair table.

| Make target | What it does | Where it runs |
|---|---|---|
| `make test` | unit, end-to-end and deck tests, and both blocks' benches (`make linkctl-smoke`, `make aead-sim`); `make -j2 test` runs the unit and deck tests at once | CI |
| `make linkctl-ci-start` | reduced link controller through the stock flow | CI |
| `make ci-repair`, `make ci-signoff` | repair of the reduced block and its signoff judgement | CI |
| `make ci-residuals` | a one-round repair of the reduced block with flips and swaps alone, which leaves residuals that count against the bar, the replay of its change list, and signoff on both (the replay against the repair) | outside CI |
| `make faults` | planted faults, each of which must be caught | CI |
| `make linkctl-crossing-fault` | the planted crossing fault: the reduced block synthesized with FIFOs that synchronize their binary commit pointer, which signoff's crossings check must leave unlisted | CI |
| `make linkctl-start` | full-size link controller through the stock flow, each stage's database kept (`LINKCTL_BUILD` names the folder, `build/linkctl` by default) | outside CI |
| `make baseline-linkctl` | the owner's whitespace script on the full-size start | outside CI |
| `make repair-linkctl`, `make reroute-linkctl`, `make replay-linkctl` | full-size repair (`LINKCTL_ROUNDS`, 3 by default), its unedited reroute and the replay of its change list | outside CI |
| `make -j2 judge-linkctl`, `make bars-linkctl` | signoff (two at a time: five full-size judges at once ran out of 48 GB) on start, reroute, repair, baseline and replay (the replay against the repair), and the bars | outside CI |
| `make release-linkctl` | repair, reroute and replay, the judges and the bars in one go, after `make baseline-linkctl` | outside CI |
| `make release-linkctl-full` | the drop's whole full-size chain from an empty `build/`: start (`RELEASE_START=kept` takes the start already in `build/linkctl` and records its stage hashes and database digest instead), baseline, repair (`RELEASE_ROUNDS`, 3, `RELEASE_MINUTES`, 120), reroute, replay, judges, stock DRC by place, the full deck beside the judges (`RELEASE_FULLDRC_BANDS`, 8, bounded at `RELEASE_FULLDRC_MINUTES`, 60), bars and pictures, with step times in `build/release/times.tsv` | outside CI |
| `make release-rund-full` | run D's whole chain with this release's tool: lays `build/rund` as this checkout with `blocks/linkctl` from the first release's start (`RUND_SOURCES`, `9b6aee0`, read from git) and runs `release-linkctl-full` there, in `build/rund/build` | outside CI |
| `make drc-linkctl` | the flow's KLayout deck on the whole die of start, reroute, repair and baseline, compared by rule and place | outside CI |
| `make calibrate-spread-linkctl-ci` | the reduced block's start, CI's repair and its unedited reroute, timed at every scene by the tool (`tools/scene_timing.tcl`) and by signoff, with the loss of each figure and the reroute spread (`CALIBRATE_THREADS`, 4) | outside CI |
| `make fulldrc-linkctl`, `make fulldrc-aead` | each kit's full deck (ASAP7's flow deck with every rule, IHP's `sg13g2_maximal`) on clips of every change below the second metal, its long-reach and density rules on the whole die, and on the engine the whole deck on the whole die as well, compared by rule and place (`FULLDRC_LINKCTL_START`, `_REPAIR`, `_BASELINE` and their `FULLDRC_AEAD_` twins name the layouts) | outside CI |
| `make aead-start`, `make aead-small-start` | the AEAD engine's full and small configurations through the stock IHP SG13G2 flow (`build/aead`, `build/aead_small`) | outside CI |
| `make aead-sim`, `make aead-model`, `make aead-flow-check` | the engine's bench on both configurations (in `make test`), its reference model's self-test, and the check of its flow settings and SDC against its document (in `make faults`) | CI |
| `make check-aead-small`, `make baseline-aead-small` | the small AEAD engine's weakpoints by the IHP deck and table, and the whitespace baseline on its start (`build/aead_small`); each `-aead-small` target has an `-aead` twin for the full configuration | outside CI |
| `make repair-aead-small`, `make reroute-aead-small`, `make replay-aead-small` | its repair (`AEAD_ROUNDS`, 3 by default, on `AEAD_THREADS`, 4), unedited reroute and replay, each at the clock period that the start's own SDC gives | outside CI |
| `make -j2 judge-aead-small`, `make bars-aead-small` | signoff with `signoff/aead_small_eco.toml` on start, reroute, repair, baseline and replay, antenna check included, and the bars | outside CI |
| `make drc-aead-small`, `make pictures-aead-small` | the kit's flow deck (`sg13g2_minimal.lydrc`) on the whole die of start, reroute, repair and baseline, compared by rule and place, and placement pictures | outside CI |
| `make release-aead-small-full`, `make release-aead-full` | the whole chain from an empty `build/`, as `release-linkctl-full` runs it, with the full deck after the stock DRC and bounded in time, and step times in `build/release/aead_small/times.tsv` or `build/release/aead/times.tsv` | outside CI |
| `make correlate-aead`, `make correlate-linkctl` | the tool's scene timing against signoff's, endpoint by endpoint, on a start and a repair (`AEAD_CORRELATE_START`, `AEAD_CORRELATE_REPAIR` and the `LINKCTL_` pair); fails where the change error within the guard band is above `change_error_ns` (`runs/timing-correlation`) | outside CI |
| `make frozen-linkctl FROZEN=DIR`, `make frozen-aead FROZEN=DIR` | repair a start that an earlier chain kept in DIR (its `build/`), with its baseline and the start's and baseline's judgements, then the unedited reroute, replay, judges, stock DRC by place, bars and pictures, with step times in `build/frozen/BLOCK/times.tsv` (`FROZEN_ROUNDS`, 3, `FROZEN_MINUTES`, 120) | outside CI |
| `make table-asap7`, `make table-sg13g2` | regenerate `tables/asap7.pairs` and `tables/sg13g2.pairs` | outside CI |
| `make model` | Murphi model of the link's replay rules | outside CI |

## Status

Since release 2.1 the link controller's RTL has been mended twice (*Link controller*, Resets and Frame format). The
first mend (`5dba37d`) resets the transmit and receive domains at a tx or rx reset pin, puts back a message partly
moved into the transmit crossing, and draws a NAK for a header damaged on some lanes. The second (`44b85fd`, the
edge-port RTL) makes the core ports change only at core edges: they close after the first core edge that finds a tx
or rx pin asserted, and a transfer at that edge counts, so core-side logic that sees the ports up to the output delay
before its edge counts the same transfers as the controller. The smoke bench has runs for each that fail on the RTL
before it (known issue 40). The edge-port RTL went through the stock flow at `44b85fd` (3 h 3 min): setup WNS
+19.2 ps at SS, hold +9.1 ps at FF, 2,061 deck markers, detailed route clean; signoff timing, routing, lvs,
placement, equiv, crossings, structure, rtl, size, bench, gatesim and coverage pass, electrical fails on one net's slew
(known issue 24). The release chain ran on that start at `44b85fd`, its judges, stock DRC and bars by hand after its
second step: 2,061 markers to 0 in two rounds, no residual, 1 h 20 min; 35 of 38 bars, hold at func/TT 8 fs below
the start (known issue 37), stock rules 831 new (known issue 5), full deck not run (run record *Link controller
edge-port start*, rows "edge-port start" below). The first mend's
start went through the flow at `5dba37d` and its release chain ran at `7823873`: 2,079 markers to 2 on 2 `TIMING`
weakpoints in one round, 33 of 38 bars (run record *Link controller mended start*, known issue 44). Rows that name
the edge-port start are of the netlist of `44b85fd`, rows that name the mended start of the netlist of `5dba37d`,
and the other link controller rows of the netlist before the mends (`blocks/linkctl` of `v2.1`). No script or patch
of an ECO or metal change was ever made for a link controller start, so none is kept for an earlier one. The reduced
configuration in CI is built from the RTL, so CI figures are of the edge-port netlist from CI run 34 on.

Release 2.1 is tagged `v2.1` with misses. Each block's chain ran from a clean clone with its own make target
(run record *Release 2.1 chains*): the drop with the release tool at `1065a5a`, the engine at `624bf54`, and run D
at `d08b6f9`, whose tool differs from the release's only in the text of one message. No chain's full kit deck ended
within its bound, so each was run again afterwards on the chain's layouts, and the bars below were read again with
those reports (same record, *Full decks after the chains*).

| Block | Bars | Weakpoints | Timing | Rules | Repair time |
|---|---|---|---|---|---|
| AEAD engine (IHP SG13G2) | 25 of 27 | 9,532 markers to 0 | setup at typical and fast 0.4 and 0.2 ps below the unedited reroute (known issue 37); every other line met | met: router, antenna, flow deck 0 new, full deck 0 new on clips, whole-die rules and the whole die | 34 min (16 min in the first pass) |
| link controller drop (ASAP7) | 34 of 38 | 2,100 to 104 markers on 101 `TIMING` weakpoints (known issue 32) | every setup line met (SS +28.7 ps, start +28.5); hold at loopback/FF +13.4 against the start's +13.8 ps (known issue 37) | stock rules 708 new (known issue 5); full deck 115 new first-metal and via spacing markers on rerouted nets; `ACTIVE.LUP.1` not judged (known issue 38) | 1 h 16 min |
| link controller edge-port (ASAP7, chain at `44b85fd`) | 35 of 38 | 2,061 to 0 markers, no residual, two rounds | every setup line met (SS +25.6 ps, start +19.2); hold at func/TT 8 fs below the start (known issue 37) | stock rules 831 new (known issue 5); full deck not run | 1 h 20 min |
| link controller mended (ASAP7, chain at `7823873`) | 33 of 38 | 2,079 to 2 markers on 2 `TIMING` weakpoints | every setup line met (SS +19.2 ps, start +15.8); hold at loopback/FF and TT 18 and 8 fs below the lower of start and reroute (known issue 37) | stock rules 704 new (known issue 5); full deck not run to its end (known issue 44) | 1 h 10 min |
| run D (ASAP7) | 31 of 38 | 2,054 to 12 `TIMING` | setup at SS +13.4 ps (start +3.3); hold at FF 0.6 ps and setup at FF 0.1 ps below the reroute (known issue 37) | stock rules 659 new; full deck 95 new of the same kind; `ACTIVE.LUP.1` not judged | 1 h 24 min |

On all five chains the netlist, placement, routing, replay and wirelength bars are met, and no block's repair hands
back a database below its start by more than the kit's reroute spread in the tool's own timing. Open: the link controller's stock-rule and full-deck
lines (known issues 5 and 31), its packed rows (6), the drop's convergence within the budget and the 60-minute aim
(32), losses within the reroute spread that fail the bars (37), the latch-up rule on ASAP7 (38) and the blocks'
sizes (9). The tables below give each line with its run; the release 2.0 rows stay as they were, from its chains
(engine at `e9c0a04`, drop with the tool of `fdad3e9`, tag `v2.0`), and release 1.0's in the run record *Link
controller release chain* (tag `v1.0`).

### Decks, tables, tests and CI

| Deliverable | State | Figure and run |
|---|---|---|
| pattern deck (ASAP7) | frozen | SHA-256 `c6076215…d385c`; 39 deck tests pass, 6 planted deck faults caught (`make deck-faults`) |
| pattern deck (IHP SG13G2) | frozen | SHA-256 `b9c1bd25a40eaef94673205d459e51891f0cfca8ea3a9d2829bde43e9cda1696`, recorded here before any flow or tool run used it; `cont_cluster` flags 5.80% and `m1_tip` 1.57% of the library's ordered pairs (7.09% either); 58 deck tests pass, 15 planted deck faults caught (`make deck-faults-sg13g2`); *IHP SG13G2 abutment pattern deck* (`doc/deck_sg13g2.rst`) |
| pair table (ASAP7) | built | 848 masters, 431 profiles, `m1_tip` flags 5.133% of ordered pairs, `v0_cluster` none; sample of 7,000 boundaries agrees (`runs/table-asap7`) |
| pair table (IHP SG13G2) | built | 84 masters, 310 profiles, 7.086% of ordered pairs flagged, 26 s on 3 threads; agrees with the deck on all 56,448 ordered pairs and on samples of stacked rows and three-cell chains (`runs/table-sg13g2`) |
| unit, end-to-end and deck tests | pass, one known miss | 307 unit and end-to-end tests pass, 16 of them of `tools/check_residuals.tcl`, and `eco_gaps.full_block_refused` is a listed miss (known issue 12); 39 ASAP7 and 58 IHP deck tests, 21 engine bench runs and 23 link controller bench runs (12 full, 11 reduced) pass (`make test`, CI run 35 of `3a3307d`); the 16 new tests each fail on their broken input (`tclsh tests/run.tcl -broken check_residuals`) |
| planted faults | all caught | 20 active of 25 rows caught, 5 shown equivalent (CI runs 31, 32 and 35); the planted crossing fault caught in 114 s (CI run 35); the link bench's 7 planted RTL faults caught on the RTL and bench of `bfca8ce` (`make linkctl-smoke-faults`, outside CI) |
| CI time | **not met** | 2,475 s (41.3 min) for 8 of 8 steps on a clean clone of `3a3307d` with an empty home, beside the full-size flow's routing: tests 653 s and the crossing fault 114 s beside the reduced flow 1,204 s, then repair 1,114 s (the 18 listed misses) and signoff 156 s beside the faults 924 s, 307 tests and 1 known miss, 20 faults caught (CI run 35); CI run 34 of `1819b2e` failed its repair on the list of the earlier netlist (known issue 43). 2,941 s (49.0 min) for 8 of 8 steps on a clean clone of `7823873` with an empty home, on a machine otherwise idle but for a 41-second bench build: tests 843 s and the crossing fault 139 s beside the reduced flow 1,393 s, then repair 1,345 s (the 9 listed misses) and signoff 201 s beside the faults 1,087 s, 307 tests and 1 known miss, 20 faults caught (CI run 33; its step times are 1.5 to 1.8 times run 32's on the same code; the cause was not looked into). 1,745 s (29.1 min) for 8 of 8 steps on a clean clone of `ee36ff9` with an empty home, on an otherwise idle machine: tests 544 s and the crossing fault 86 s beside the reduced flow 893 s, then repair 738 s and signoff 114 s beside the faults 597 s, 20 faults caught (CI run 32; the flow, repair and signoff make the critical path, known issue 39). 2,948 s for `30a4b2c` beside the mended drop's full-size flow and a five-round trial repair: tests 846 s and the crossing fault 139 s beside the reduced flow 1,374 s, then repair 1,375 s (one round, 9 listed `TIMING` misses) and signoff 199 s beside the faults 968 s (CI run 31). Before the mend, 2,280 s (38.0 min) for 7 of 7 steps on a clean clone of `10f6501` with an empty home, on an otherwise idle machine: tests 709 s beside the reduced flow 1,210 s, then repair 645 s and signoff 284 s beside the faults 1,068 s, 20 faults caught (CI run 29). The flow and then the faults make the critical path (2,278 s), so the 20-minute aim is missed even without other load (known issue 39). CI run 28 of `3b5bba3`, the same code, took 2,353 s beside the ASAP7 full decks; 839 s for `ae2238a` (CI run 19), before the faults and tests of the two later releases |
| rounds as transactions | built | 15 end-to-end tests of named windows, re-routes, dropped rounds, the spread, coupling within and above it, other states after a drop with no window named, the change error, the budget and the IHP neighbour's antenna (`rounds`, `rounds_judge`, `rounds_rules`), the first eleven seen to fail on the release 2.0 tool, each of the four newest on its broken input, and the re-route case on the tool of `39cdc97` as well; the drop's round 3 prediction miss traced to the whole reroute of a 71-pin select net (`runs/linkctl-drop`, *Round 3's prediction miss traced*) |
| timing on signoff's scale | met on both kits | the engine's 82 ps offset at slow was nominal capacitance (84.1 ps) and the SDC read before the parasitics (-2.2 ps); after the fix the tool equals signoff on every endpoint of start and repair of both blocks, change error within the guard band 0.002 ps (IHP) and 0 (ASAP7), set as `change_error_ns` (`runs/timing-correlation`) |
| replay with residuals | built | every residual is an accept line with its reason and detail, replay keeps the residual list and times every scene; the engine's replay kept its `TIMING` residual with the same detail, and signoff frozen and routing pass against the repair (`runs/aead-repair`, *Repair with rounds as transactions*) |
| full deck on the redrawn layers | engine met, link controller **not met** | ASAP7's flow deck with every rule and IHP's `sg13g2_maximal` on clips of a whole-die XOR below the second metal, long-reach and density rules on the whole die; planted faults caught. Release 2.1's repairs: the engine 0 new and 0 gone in all three parts, the drop 115 new and run D 95 new `M1.S.2`, `V1.S.4` and `M1.S.6` markers at pins of rerouted nets (their baselines 135 and 114); `ACTIVE.LUP.1` left out on ASAP7, since its whole-die run does not finish (known issues 31 and 38, run record *Release 2.1 chains*, *Full decks after the chains*) |

### Link controller on ASAP7

| Bar or deliverable | State | Figure and run |
|---|---|---|
| release 1.0 | made, with misses | run D and its repair: weakpoints, netlist, placement, routing, wirelength and replay met; hold WNS missed by 1.0 ps at FF and 0.1 ps at TT; stock-rule markers missed (680 new on the whole die); packed rows missed (`runs/linkctl-release`) |
| hold loss of release 1.0 | traced, fixed in the tool | two nets that the ECO rerouted beside an SRAM's capture clock trunk added 1.6 fF of coupling; put back in signoff's parasitics, hold came back to +11.858 ps. The take-back now reads the capture clock path and coupling to rerouted nets, with a unit test built like the case (`runs/linkctl-hold-trace`) |
| netlist drop | frozen | receive flow control in place of dropping a frame: Murphi model first (11,312,770 states, no error), bench run `flow_control`, which the first release's receiver fails (`runs/linkctl-drop`) |
| edge-port start | built, judged | the RTL of `44b85fd` (core ports that change only at core edges), through the stock flow in 3 h 3 min: setup WNS +19.2 / +177.1 / +234.4 ps at SS / TT / FF in both modes (first mend +15.8 at SS), hold +16.1 / +24.1 / +9.1 ps (func) and +16.1 / +29.4 / +9.1 ps (loopback), 2,061 deck markers, 0 router violations, wirelength 169,730 um; signoff timing, routing, lvs, placement, equiv, sdc, clocks, constrained and exceptions pass (`judge-linkctl-start`), and crossings (after the merged pointer bits were named again, known issue 42), structure, rtl (20 of 17,481 compare points on random cycles, not proved), size, bench 15 of 15, gatesim 20 of 20 and coverage 3 of 3; electrical fails on the slew of one 97-load net (known issue 24); mutants 19 of 30 (known issue 17) (run record *Link controller edge-port start*) |
| edge-port start: release chain | **not met**, 35 of 38 bars | `make release-linkctl-full RELEASE_START=kept` at `44b85fd`, stopped after its second step, then its judges, stock DRC and bars by hand with the chain's targets: round 1 committed on its second route (33 windows left out for timing, 62 markers left), round 2 cleared them on its first route; 2,061 markers to 0, no residual, 79.8 of 120 min, 1 h 20 min and 14.3 GB on 14 threads; every setup line met (SS +25.6 ps, start +19.2, reroute +27.3); hold met at SS and FF, at func/TT +24.095 ps against the start's +24.103 (known issue 37); stock rules 831 new and 688 gone (reroute 395 and 401); full deck not run; routing, netlist, placement, lvs and wirelength (169,445.6 um, below the baseline's 169,612.5) met; the replay passes frozen, drc and routing against the repair; signoff electrical passes on the repair (run record *Link controller edge-port start*) |
| mended start | built, judged | the drop's RTL with the reset and damaged-header faults mended (`5dba37d`), through the stock flow: setup WNS +15.8 ps at SS (drop +28.5), hold +11.0 ps at SS, 36,753 placed cells at 64.6%, 2,079 deck markers on 2,052 weakpoints, 8 packed segments with 1 weakpoint; signoff timing, routing, lvs, placement, equiv, electrical (which the drop failed), crossings, structure, rtl and size pass; bench 13 of 13, gatesim 16 of 16 and coverage pass, mutants 19 of 30 (known issue 17) (run record *Link controller mended start*) |
| mended start: release chain | **not met**, 33 of 38 bars | `make release-linkctl-full RELEASE_START=kept` at `7823873` on the start of `5dba37d`: round 1 committed on its second route, 2,079 markers to 2 on 2 `TIMING` weakpoints (one window whose moves lost 0.1 ps of setup at typical), round 2 not started (69.3 min used, routes of 24 to 27 min), 1 h 9 min 40 s and 14.3 GB on 14 threads; every setup line met (SS +19.2 ps, start +15.8, reroute +13.9); hold WNS at loopback/FF +16.421 ps against the reroute's +16.439 (start +16.443) and at loopback/TT 8 fs below the reroute (known issue 37); stock rules 704 new and 635 gone (reroute 319 and 416); full deck stopped at its 60-minute bound and not finished when resumed (known issue 44); routing, netlist, placement, replay and wirelength (169,880.3 um, below the baseline's 169,966.4) met (run record *Link controller mended start*, *Release chain on the mended start*) |
| drop: start | built | the flow's default repair effort on run D's floorplan: setup +28.5 ps at SS and hold +13.8 ps at FF (loopback), 36,649 placed cells at 64.4%, 2,100 deck markers on 2,071 weakpoints, 2 packed segments; signoff's `electrical` fails on one net's slew at FF (known issue 24) |
| drop: baseline | run, legal | 519 markers left, signoff frozen passes, wirelength 168,225.5 um (`runs/linkctl-drop`) |
| drop: first repair, tool as released | run, 29 of 37 bars | 2,100 markers to 0, no residual; frozen, equiv, placement, routing and wirelength (168,165.8 um) pass; setup WNS at SS 14.1 ps below the unedited reroute (the second round's re-solve), hold at loopback/FF 1.6 ps; 757 new stock markers on the whole die (reroute 347) (`runs/linkctl-drop`, *First repair, with the tool as released*) |
| drop: second repair, tool of `ebac5d1` | **not met**, 28 of 37 bars | three rounds: the coupling take-back took back 181, 100 and 53 windows and left 14 weakpoints as `TIMING`; setup WNS at SS 7.1 ps below the unedited reroute (first repair 14.1), hold at loopback/FF 0.9 ps; frozen, equiv, placement, routing and wirelength (168,199.3 um) pass; the replay refuses the change list (known issue 22) (`runs/linkctl-drop`, *Second repair, with this release's tool*) |
| drop: release chain | **not met**, 31 of 37 bars | 2,100 markers to 0 in three rounds, no residual; the direction-weighted take-back took back 83, then 31 windows, and round 3 left 26 in place; setup WNS at SS +11.9 ps against the start's +28.5 and the reroute's +28.2; hold WNS at SS and loopback/FF 0.6 and 1.0 ps below the reroute; frozen, equiv, placement, routing, replay and wirelength (168,166.8 um, below the baseline's 168,225.5) pass; flow deck on the whole die 704 new and 629 gone (reroute 331 and 418); 46 min 29 s and 14.4 GB on 14 threads (`runs/linkctl-drop`, *Release chain of the drop*) |
| drop: repair with rounds as transactions | **not met**, first run as it came | round 1 dropped after three routes that named 83, 15 and 8 windows, round 2 committed its second route; 2,071 weakpoints to 186 (64 `TIMING`, 122 `BUDGET`, round 3 not started in the 120-minute budget); in the tool's timing, which equals signoff's on this kit, every line at or above the start (setup at SS +28.7 ps against +28.5); 1 h 46 min and 14.5 GB; by signoff 34 of 38 bars: every setup line met (+28.7 ps at SS, reroute +28.0), hold at loopback/FF missed by 44 fs (+13.764 against +13.808 ps), stock rules 658 new and 547 gone on the whole die (reroute 302 and 368), full deck not run (known issue 32, `runs/linkctl-drop`, *Repair with rounds as transactions, first run as it came*) |
| run D: release 2.1 chain | **not met**, 31 of 38 bars | `make release-rund-full` at `d08b6f9`, start identical to release 1.0's: 2,054 markers to 12 `TIMING` in one round committed on its re-route, 1 h 24 min and 14.7 GB; setup WNS at SS +13.4 ps (start +3.3, reroute +14.0); hold WNS at FF 0.6 ps and setup WNS at FF 0.1 ps below the reroute; stock rules 659 new and 530 gone (reroute 318 and 374); full deck, run after the chain, 95 new and 97 gone (baseline 114 and 88); routing, netlist, placement, replay and wirelength (175,291.6 um, below the baseline's 175,391.4) met (run record *Release 2.1 chains*, sections "Run D" and *Full decks after the chains*) |
| drop: release 2.1 chain | **not met**, 34 of 38 bars | `make release-linkctl-full` at `1065a5a` with the release tool and the default 120-minute budget: round 1 committed on its third route, 2,100 markers to 104 on 101 `TIMING` weakpoints, round 2 not started (79.9 min used, routes of 16 to 25 min), 1 h 16 min and 14.3 GB; every setup line met (SS +28.7 ps, start +28.5, reroute +27.9); hold WNS at loopback/FF +13.4 ps against the start's +13.8; stock rules 708 new and 610 gone (reroute 338 and 397); full deck, run after the chain, 115 new and 92 gone (baseline 135 and 110); routing, netlist, placement, replay and wirelength (168,153.4 um) met (known issues 32 and 37, run record *Release 2.1 chains*, section "Link controller drop"). An earlier chain at `d08b6f9` with `RELEASE_MINUTES=60` handed back its start (same record, *First pass*) |
| stock-rule bar | **not met**, three attempts | on the reduced block the plain ECO gave 24 new markers, the clip check and the held wires more, the router keep-out for `M4.S.5` 24 (none of that rule) and the ECO's layer cap 8; the keys stay unset (known issue 5, `runs/linkctl-ci-repair`) |
| packed macro-side rows | **not met** | run D holds 1 weakpoint in 12 packed segments and the drop 0 in 2; the packed floorplan failed the stock flow three ways (known issue 6) |
| reduced block (CI) | **not met** in one round | the edge-port RTL's reduced block (`44b85fd`): 221 deck markers to 18 in one round, all 18 `TIMING` residuals in 7 windows that lost 0.3 ps of setup at typical and listed as known misses, 0 router violations; signoff routing and frozen pass, drc open on those 18 markers (CI run 34, known issue 43). The first mend's reduced block: 199 deck markers to 9 in one round, all 9 `TIMING` residuals on the `tx_valid` input paths and listed as known misses, 0 router violations; signoff routing and frozen pass, drc open on those 9 markers (CI run 31, known issue 43); five rounds clear all 9 (70 min, run record *Reduced link controller repair*). Before the mend, 161 markers to 0 in one round (CI run 14) |
| reroute spread (reduced block) | set | `reroute_spread_ns` 0.0009 in both link controller configurations: the unedited reroute of CI's 411 nets lost at most 0.9 ps (setup WNS at fast, both modes) in the tool's timing and 0.875 ps in signoff's; total slack 0 throughout; the repair with the new value is identical byte for byte (`runs/linkctl-ci-repair`, *Reroute spread of the reduced block*) |

### AEAD engine on IHP SG13G2

| Bar or deliverable | State | Figure and run |
|---|---|---|
| RTL and bench | built | AES-128-GCM, U = 1, d = 16, tower S-box; bench against the reference model with the standards' known-answer vectors, stalls, back-pressure, tag mismatch, key change, mid-traffic reset, first cycle after reset; 21 runs pass; signoff coverage 218 of 218 lines, mutants 29 of 30 (*AEAD engine*) |
| size | **not met** | 20,753 cells after synthesis against about 25,000; small configuration 17,764 against a few thousand (known issue 9) |
| calibration (small configuration) | run twice | 10,999 markers to 2 `TIMING`; IHP margins set from it before the start was frozen: `guard_band_ns` 0.1, `reroute_spread_ns` 0.003, `prediction_margin_ns` 0.01. Run again with the timing on signoff's scale: prediction's worst error 106.3 ps at slow (122.2 and 120.7 ps in repairs with the new values), median 9.4 ps, reroute loss 3.0 ps of setup TNS by the tool and by signoff, so `guard_band_ns` 0.13 and the other two unchanged (`runs/aead-calibration`, *Second calibration, timing on signoff's scale*) |
| start | frozen | 8.0 ns, the fastest trial met: setup +151 ps at slow, hold +72 ps at fast, 23,422 placed cells at 62.4%, 9,532 deck markers on 9,060 weakpoints, 5 packed segments holding none, 0 antenna, router or kit DRC violations (`runs/aead-start`) |
| baseline | run, legal | 9,532 markers to 9,183: 271 sites of whitespace at the 271 abutments of two cells, 488 cells moved with 420 clock-tree and dont-touch cells locked; the 9,198 weakpoints with fill on one side are left to the stock refill, which places decaps side by side again; signoff frozen passes, setup +149 ps at slow, wirelength 831,404.2 um (`runs/aead-start`) |
| repair: weakpoints | met | 9,532 markers to 0 in two rounds, no residual; signoff's own-deck check passes (`runs/aead-repair`, *Release chain*) |
| repair: timing | **not met** by 0.2 ps | setup WNS at slow +150.8 ps against the start's +151.0 and the reroute's +153.6, where the tool's own timing gave +234.2 against +232.9; setup at typical and fast and every hold line pass; 25 of 26 bar lines. Round 1 took back 7 windows and round 2 took back none. The first repair lost 13.5 ps, and the second, with the band counted from the worst slack, 0.3 and 0.4 ps at typical and fast (`runs/aead-repair`) |
| repair: rules | met | no router, drc, lvs, open or short item new; antenna 0 on start and repair, and no ECO made a new antenna violation; the flow's deck (`sg13g2_minimal.lydrc`, density included) on the whole die by rule and place: 0 new and 0 gone against the start, the same 7 density markers of Metal2 to Metal5 on start, reroute, repair and baseline (`runs/aead-repair`); the kit's full deck (`sg13g2_maximal`) on clips of every change below Metal2, on the whole die for its long-reach and density rules, and whole on the whole die: 0 new and 0 gone, no marker of the cell layers, Metal1 or Via1 on start or repair (`runs/full-deck`) |
| repair: netlist, placement, wirelength | met | frozen, equiv and placement pass, no cell added, removed or resized; wirelength 831,151.5 um, below the start's 831,203.5 and the baseline's 831,404.2 (`runs/aead-repair`, *Release chain*) |
| repair: replay | met | signoff frozen, routing and drc against the repair pass (`runs/aead-repair`, *Release chain*) |
| repair: run time | met | 15 min 56 s and 2.1 GB on 6 threads of a loaded machine; the whole chain from an empty `build/` took 69 min to the judges (`runs/aead-repair`, *Release chain*) |
| repair with rounds as transactions | **not met**, 25 of 27 bars, first run as it came | 9,532 markers to 1 in one committed round; every timing line met (setup at slow +154.2 ps against +151.0, reroute +153.4; hold equal to the start at every corner); one `TIMING` residual, whose second round lost 5.9 ps on a path that no moved cell is on and was dropped; rules, netlist, placement and wirelength (831,116.8 um) met; the full deck found nothing new on the clips, the whole-die rules and the whole die (the same 7 density markers), but its bar line was not written because the baseline's whole-die run had not finished; 24 min 21 s and 2.1 GB on 6 threads (known issue 33, `runs/aead-repair`, *Repair with rounds as transactions, first run as it came*) |
| release 2.1 chain | **not met**, 25 of 27 bars | `make release-aead-full` at `507a496` from a clean clone: 9,532 markers to 0 in one round with no residual, 16 min 21 s and 1.9 GB on 4 threads; setup at slow +154.2 ps (start +151.0, reroute +153.4) and every hold line met; setup WNS at typical and fast 0.4 and 0.2 ps below the unedited reroute (known issue 37); rules, netlist, placement, replay and wirelength (831,121.3 um) met; the full deck's line failed as missing when its step reached its 75-minute bound (run record *Release 2.1 chains*, section "AEAD engine"). The second chain at `624bf54`, with the release tool, made the same repair byte for byte and the same 24 of 27 bars; its full deck judged the three layouts at once, finished the clips and whole-die rules and was stopped at 60 minutes in the whole-die maximal deck. Run again after the chain, the whole maximal deck on the whole die took 2,994 to 3,332 s a layout, and the repair and the baseline give 0 new and 0 gone in all three parts, so the bars are 25 of 27 (same record, "AEAD engine, second pass") |

## Known issues

Each open target, failing test and part not yet built, with its reason.

1. **Timing bar missed on both blocks.** In release 1.0's run hold WNS failed at FF by 1.0 ps, traced to two nets
   that the ECO rerouted beside an SRAM's capture clock trunk; the take-back now maps such losses to windows by the
   change of coupling, in the direction of the loss (run record *Hold loss trace of the release run*). On the engine
   the first repair lost 13.5 ps of setup at slow on a path whose cells sat above a guard band counted from zero; the
   band is now counted from each scene's worst slack, and the take-back runs at any loss above 0.1 ps. The engine's
   release chain then missed one line by 0.2 ps (setup WNS at slow +150.8 against +151.0), where the tool's own timing
   saw a gain of 1.3 ps on the same layout: a cell of the worst path was flipped, and the tool's extraction does not
   resolve what signoff's does at that size. On the drop's release chain round 3 re-solved 32 windows, which the
   prediction put at +24.3 ps and the router left at +11.9 ps at SS, and as the last round it kept its 26 losing
   windows (item 28); hold lines at SS and loopback/FF lost 0.6 and 1.0 ps against the reroute. Attempts over both
   releases: a guard band on the cell's own slack, the worst slack over the cell's nets with a tenfold weight, the
   batch prediction with the timing take-back, the take-back by coupling, and the band counted from the worst slack
   with the direction-weighted take-back at rounding. The bar stays missed on the link controller; its best figure
   is release 1.0's (every setup line met, hold 1.0 ps down at FF). Since release 2.0 the tool times every scene on
   signoff's scale (the engine's 0.2 ps miss came from nominal capacitance and the SDC read before the parasitics,
   run record *Timing correlation with signoff*) and commits a round only when no window is named; the engine's first
   run with both met every timing line (item 33), and the drop's met every setup line by signoff but missed hold at
   loopback/FF by 44 fs, below the tool's rounding of 0.1 ps, and left 186 weakpoints (item 32). In the release 2.1
   chains, with coupling searched only beside losses above the spread, the engine missed setup at typical and fast
   by 0.4 and 0.2 ps and run D hold at FF by 0.6 ps and setup at FF by 0.1 ps, each a loss within the kit's reroute
   spread that the unedited reroute did not show (item 37, run record *Release 2.1 chains*).
2. **The noise of an unedited reroute depends on the ECO.** The routers are deterministic. With the whole-die pin
   access of runs 1 and 2 the unedited reroute changed 417 nets and kept every slack within 1 ps; with run 4's ECO it
   changed 3,394 nets, lost 3.1 ps of setup at SS and shortened the wires by 0.13%. In the release run it changed
   3,099 nets, gained 0.1 to 2.7 ps of setup at every corner and lost about 1 ps of hold at SS. Hold noise stays at 0 to 1 ps, so sub-picosecond hold losses
   fail the bar.
3. **Prediction error.** The batch prediction takes the difference of two placement estimates, which cannot see the
   branch that the detailed router gives a net with many sinks. Calibrated on run 3 at full size, its error had a
   median of 3 to 4 ps, a 95th percentile of 13 to 15 ps and a worst of 66 to 76 ps at the sinks of the rerouted nets
   (run record *Full-size link controller repair*). In the release run it was 2.6 to 3.0, 14.9 to 15.8 and 46 to 58 ps
   over about 24,400 sinks a scene. `prediction_margin_ns` stays at its default of 2 ps, for the reasons that the
   *abutfix user guide* gives in its section *Run time and quality*; the guard band of 50 ps lies above the reduced
   block's worst error (25 ps) but below the full-size worst. The prediction cannot see coupling to wiring that the
   router changed beside the moved nets, and such losses are left to the take-back, which maps them to windows by the
   change in coupling.
4. **Take-back across rounds.** The engine's repair took back 13 and 10 windows in rounds 2 and 3 and was judged by
   signoff with every weakpoint cleared (run record *AEAD engine repair*); the drop's second repair did not converge
   (item 25). The release run needed one round, so it did not take back.
   The guide check stopped run 4's second round, because a moved
   pin that stayed in its old global routing cell kept its old guides. The ECO now gives such pins new guides and
   stops if incremental global routing re-placed any cell (`tests/unit/eco_guides.test`). Run 5 then ran two rounds
   at full size with 0 markers and setup at SS above the start, but its unedited reroute and signoff judgement were
   lost with the machine, so the timing bar is not claimed from it. A weakness found by reasoning: when a take-back
   needs a whole-die access analysis, pin access runs inside the incremental routing session, which can mark every
   net as changed and reroute the whole die.
5. **Stock-rule DRC markers rise.** The flow's KLayout deck, run directly on the wire and via layers of the whole
   die (`make drc-linkctl`), finds 680 markers on the release run's repair that the start lacks and 553 gone, most on
   `M4.S.5` (340) and `V5.M6.AUX.2` (328); the unedited reroute gives 318 and 374, and the legal baseline 577 and 495.
   Run 4 gave 750 and 597, and run 2 1,430 and 1,316. signoff's sampled windows count 58 more markers on three stock
   rules in the release run. The release run's repair has 8 new `M4.S.3` markers (and 8 gone), and run 4 had 7 of
   `M4.S.3` and 3 of `M4.S.4`, signal wire ends beside the M4 landings of
   supply via stacks, which the router is not given because the technology LEF lacks those rules. The ECO's clip
   check (`stock_deck`) runs the deck on the wire and via layers around the rerouted wires, reroutes the nets of each
   new marker with its area blocked and then takes back the windows that own what is left. On the reduced block it
   found 21 new markers and left 17, with 14 weakpoints left as `ROUTE` and the repair's time doubled, so the link
   controller's configurations do not set it (run record *Reduced link controller repair*). A second attempt holds
   every net that the ECO does not reroute as special wires and takes a window back from the batch's input, so that
   its nets keep their start wires: no other net changed, but the held route made 38 corner-spacing markers
   (`M2.S.6`, `M3.S.6`) between rerouted and held nets, and the whole die had 47 new markers against the plain ECO's
   21 (same run record, *Held wires and the second stock-rule check*). Holding only the nets of the windows that a
   re-route leaves out and of their paths (`hold_nets`) kept every held net, but made 4 such markers in one of two
   samples (same run record, *Held nets in the re-route*). The causes found: the technology LEF lacks
   `M4.S.5` (44 nm of parallel run), so the router never sees it, and the kit's `V5.M6.AUX.2` checks the vertical edges
   of V5 although M6 runs horizontally, so it flags every V5 via (37 of 37 in a 10 um patch of the start), and every
   via that a reroute places somewhere new is a new marker. A third attempt gives the router the missing rule as an
   end-of-line keep-out (`eol_keepout`; the LEF's own keep-out reaches 24.25 nm to the side, which its 1 nm grid
   makes 24 nm, the next wire's edge) and caps the ECO's global route at `M5` (`eco_max_layer`). On the reduced
   block the plain ECO gave 24 new markers, the keep-out 24 (0 `M4.S.5`, 24 `V5.M6.AUX.2` on nets that the router
   reshaped to clear the start's own `M4.S.5`), the cap 8 and both 12, so both keys stay unset (same run record,
   *Third stock-rule attempt*). The drop's first repair, with the tool as released, gave
   757 new and 637 gone on the whole die (unedited reroute 347 and 425). Three attempts of this release have missed the
   bar. The whole deck in deep mode did not finish on the full block in an hour. The cell-layer, `M1` and
   `V1` rules are now compared on clips of every change below `M2` (item 31). The edge-port start's repair has 831 new and 688 gone on the wire layers against its start (reroute 395
   and 401, baseline 614 and 606; run record *Link controller edge-port start*).
6. **Packed macro-side rows not shown at full size.** The block is built on the first start's floorplan (10 um SRAM
   channels, placement density 0.68), whose routed starts hold few weakpoints in packed segments (3 in run C, 1 in
   run D, where the repair evicted no cell). Packing the
   rows beside the SRAMs needs 6 um channels and a high placement density, which gave about 60 flagged abutments
   beside an SRAM at density 1.0 and about 35 at 0.95 in trials through the clock tree, short of about 100. Three
   different attempts to take that floorplan through the stock flow failed: detailed placement after hold repair at
   1.0 (DPL-0036), global-route overflow at 0.95, and at 0.95 with 15% of the tracks reserved, legalizations after the
   tree's and the global route's repairs that lengthened the wires by 34% and 9%, after which incremental global
   routing ran for over an hour (`runs/linkctl-release`). The stock repair steps find no room for their buffers in
   rows that are packed against the SRAMs. The tool's eviction and push on packed segments are tested on small cases
   only (`tests/unit/packed.test`).
7. **Release 1.0 made with misses.** The timing bar (item 1), the rules bar (item 5) and the packed macro-side rows
   (item 6) are not met in the release run. signoff's checks of the start shared the machine with the chain during
   the repair and the judgements, so its step times are those of a lightly loaded machine.
8. **The detailed router sweeps the whole die.** Its iterations 0 and 1 visit every tile whatever the batch size, so
   an ECO of the full block takes 10 minutes (release run, 12 threads) to 28 minutes (run 4, loaded machine) even for
   a few windows. The iteration cap (`droute_end_iter`, 8) does not change that.
9. **The full configuration is smaller than planned.** Synthesis gives 33,015 cells for the full link controller
   against about 45,000. Every unit of the plan is there, and nothing was padded. The reduced configuration has 4,227
   cells against about 3,000, because the framer (1,483) and the receive checker (1,074) cannot shrink further with
   the block's parameters. CI still runs in 12.5 minutes on an idle machine (CI run 8). The AEAD engine's full
   configuration has 20,753 cells after synthesis against about 25,000 (23,422 placed): of its balanced settings,
   U = 1 and d = 16 with the tower S-box comes nearest, and the table S-box gives 32,842 (*AEAD engine*, Size). Its
   small configuration has 17,764 against a few thousand: U and d cannot remove its 20 S-boxes or the 5,730 cells of
   its fixed units, and the datapath-width parameter that would reach the target (a 32-bit column-serial round, about
   4,700 cells) is not built.
10. **Only one deck rule fires on ASAP7.** With rails removed, `v0_cluster` flags no pair of the library, because
    ASAP7 keeps signal contacts at least 27 nm from a cell edge. Every weakpoint comes from `m1_tip`, whose flagged gaps
    of 72 to 89 nm lie well above the 31 nm tip-to-tip minimum. No lithography simulation backs either threshold.
11. **Router stop not seen.** The take-back after a router violation is tested on small cases with a blocked pin
    (`tests/unit/eco.test`, `tests/unit/eco_gaps.test`), but no layout was found on which OpenROAD's detailed router
    stops rather than finishing with violations, so the batch split after a router stop has run only with a stand-in router (`eco_gaps.split_after_router_stop`, R6).
12. **Pin access analysis needs room.** The analysis places each master, orientation and track offset in an emptied
    copy of the block with four free sites on each side, in passes, so a block whose rows cannot hold one probe
    instance is refused with a clear error and cannot be repaired. `eco_gaps.full_block_refused` now fails, because
    its block is repaired since the analysis runs in passes; it stays listed in `tests/expected_failures.txt`. The
    pin access key does not see the power grid's via stacks at the rails under the straps (design review E6), and no
    case places a cell under one.
13. **Metal fill is redone over the whole die.** Each ECO removes all metal fill and runs the stock density fill
    again (9 to 14 s at full size), so fill changes everywhere, not only near the moved cells.
14. **Fill is replaced inside solved windows only**, which is narrower than the whole touched segment that the plan
    named. No case where that leaves a cell and fill match was seen.
15. **Approximations in the solver.** Wirelength counts each moved cell's pins against the rest of each net as if that
    cell moved alone, in x only. A proof at its 200,000-state limit takes about 10 s.
16. **Link controller limits.** A restart at the receiving end loses frames that may already be acknowledged; the
    restart's quiet period of 256 cycles must outlast the round trip; STOP is taken from one word with no CRC; the
    clock mux can glitch if `loopback` changes while `rx_rst_n` is released; the bench only tests a link looped to
    itself. While the core does not take received words, the transmitter sends its whole window again at every retry
    timeout, because the held frame is not acknowledged and nothing tells the peer to pause. The Murphi model's
    liveness was proved at its base size only. The transmit mode flags are
    registered before they cross since run D, where crossings passes; run C was built before that fix and fails it.
17. **The link controller's bench catches too few mutants.** On run D signoff's `mutants` check fails: the bench
    caught 17 of 30 mutants (56.7%, at least 85% needed). Survivors include a transmit retry timer bit, the receive
    lane-agreement check, a write-pointer synchronizer bit, the clock mux select and the NAK frame type
    (`runs/linkctl-start`, Run D). On the drop the bench catches 17 of 30 as well, after a check that no NAK follows
    a restart before the first DATA frame caught the one survivor in the drop's own logic (`runs/linkctl-drop`). On
    the mended RTL the bench catches 19 of 30 (63.3%), `header_nak` catching two of them, and the control-logic draw
    passes with 19 of 20. The survivors include the receiver's lane-agreement condition of a control beat, which the
    damaged-header mend reads: with it stuck, `header_nak`'s damaged header is taken as a header and the frame is cut
    short, so the NAK still comes, 15 transmit cycles after the header instead of 10. Only a damaged header followed
    by a frame whose CRC matches the damaged lane would show it, and no run sends one (run record *Link controller
    mended start*, *Function checks on the mended netlist*). On the edge-port RTL of `bfca8ce`, with its ten
    bench runs, the check gives the same 19 of 30, the control draw 19 of 20, and the lane-agreement condition
    survives again (run record *Link controller edge-port start*). Of the other block checks, design, bench, coverage, crossings, structure, rtl (24 of 17,397 compare points on random
    cycles, not proved) and gatesim pass on run D or its RTL, and equiv on the full-size runs.
18. **signoff limits in the bar comparison.** `tools/compare_bars.tcl` compares stock-rule DRC markers by place
    when it is given the whole-die report of `make drc-linkctl` (`-stock-drc`, which `make bars-linkctl` passes when
    the report exists), and otherwise by count in signoff's sampled windows; it has not been run on a full-size
    judgement since. Opens and shorts are named five at a time, so a longer list fails as undecided.
19. **Bars missed on the reduced block.** In the guide trial the repair missed 9 of 37 bar lines: setup and hold by
    0.02 to 0.25 ps against the unedited reroute (items 1 and 2), stock-rule markers on four rules (item 5), and
    wirelength, 0.06 um above the baseline. The baseline's whitespace clears only some weakpoints (65 of 178 left), so
    it moves fewer cells, and the repair's own wirelength term (item 15) does not see the router's detours.
20. **Release 2.0 made with misses.** The engine's timing bar (0.2 ps), the link controller's timing and stock-rule
    bars and its packed macro-side rows are missed (items 1, 5 and 6). The drop's release chain started from a start
    built in the same clean clone at an earlier commit with the same flow inputs (run record *Link controller drop*).
    The tag `v1.0` was created again on `47072c1` in this checkout, where it had been lost; that commit's tool and
    tests are those of the release run's `9b6aee0`.
21. **Metal1 density after a repair on IHP SG13G2.** The flow fills the engine's rows with decaps side by side, and
    the deck flags every decap beside a decap, so the repair parts most of them with `fill_1` or `fill_2`. Choosing
    the clean fill of fewest cells took Metal1 on the small AEAD configuration from 36.57% to 34.65%, under the 35% of
    the flow deck's `M1.j/k`. The fill choice now keeps the most area on `fill_density_layer` (`Metal1` in the AEAD
    configuration), and the rerun left 35.405% with no new flow deck marker, 10,370 decap sites lost against 16,120.
    That repair was not judged by signoff, and the full configuration's margin is not known (`runs/aead-calibration`,
    *Fill choice by Metal1 area*).
22. **Replay of a repair with residuals that count against the bar, shown for `SEARCH_LIMIT` and `TIMING` only.** The change list
    now carries every residual line as an `accept` line with its reason and detail, and `abutfix replay` writes the
    residual list that the deck still flags, times the start and its result at every scene, and exits 1 with its
    outputs written, as the repair does; a new match or a router violation still fails it with nothing written
    (`repair.replay_counted_residuals`, `repair.replay_residual_not_accepted`). On the reduced link controller a
    one-round repair with flips and swaps alone left 4 `SEARCH_LIMIT` residuals, and its replay wrote the same
    residual list and the same slack at all six scenes, with signoff's frozen and routing checks passing against the
    repair (`make ci-residuals`, run record *Reduced link controller repair*, *Replay with residuals*). The engine's first repair with
    rounds as transactions left one `TIMING` residual, and its replay kept it with the same detail (run record *AEAD
    engine repair*, *Repair with rounds as transactions, first run as it came*). Still open: no routed block has given `ROUTE`, `TABLE_MISS` or
    `ROUND_LIMIT` residuals to replay (the unit test gives them by hand), `BUDGET` residuals are replayed in a
    unit test (`repair.replay_budget_residual`) and on the drop's run, whose judgement was not recorded, a marker on no
    cell boundary is matched by place with no test, and signoff's own-deck check fails on every repair and replay
    that has residuals, so only `tools/compare_bars.tcl` excuses them.
23. **ASAP7's `V5.M6.AUX.2` rule flags every V5 via.** The ASAP7 flow deck checks the vertical edges of V5 where M6
    runs horizontally (its `V3.M4.AUX.2` takes the right edges), so the rule fails every V5 on every layout, start
    included, and compared by place any new V5 is a new marker. The tools report the rule as the deck gives it; no
    own check stands in for it (item 5).
24. **The drop's start and the edge-port start fail signoff's `electrical` check.** On the drop, at FF in both
    modes, 17 pins of one net are over the 0.32 ns slew limit by up to 7.6 ps: a 24x buffer with 80 loads that
    enables row 11 of the receive crossing's storage. The flow's own report counts no slew violation. Run D's record
    gives no electrical figure to compare with (`runs/linkctl-drop`). On the edge-port start, 22 to 29 pins of one
    net are over by up to 9.1 ps at SS and 20.3 ps at FF, in both modes: a 10x buffer with 97 loads that carries bit
    1 of the receive crossing's read pointer to its read mux; the flow's report counts 25 slew violations, and the
    first mend's start passed (run record *Link controller edge-port start*). abutfix edits no netlist and does not
    aim at slew; the repair of this start passes the check (13 of 13) after its reroutes changed that net's wiring,
    which no run has looked into.

25. **The take-back by coupling counts every rerouted neighbour.** A window is taken back when the coupling of its
    rerouted nets to a lost path's nets, summed with the sign that makes the loss worse, changed by 0.1 fF or more.
    On the drop this cut the windows taken back after round 1 from 181 to 83, 73 of them by coupling alone; the
    router also reshapes nets of no window, whose changes no take-back can undo. The tool's own extraction of each
    round is compared, not signoff's.
26. **The engine's period search stopped at 8.0 ns.** A trial at 7.75 ns was not run (run record *AEAD engine
    start*), so the period is the fastest of the trials that met, not shown to be the fastest that the flow closes.
27. **The small AEAD configuration is not a closed start.** It was built once at 8.0 ns from an RTL that still had the
    two chained adders on the header's length and misses setup by 305 ps there; it serves only the calibration.
28. **The last round kept what it lost.** A window that lost timing in the last round used to stay as routed, even when
    the round before left that window's layout closer to the start (the drop's release chain: +24.3 ps at SS after
    round 2, +11.9 ps after round 3). Each round is now a transaction on its input database: the windows that a
    route loses timing or rules on are named, the batch is routed again from the input without them at most twice,
    and the round commits only a route that names no window and keeps every scene within `reroute_spread_ns` of the
    start and of its input. Otherwise it is dropped and its input stands. The repair takes a time budget
    (`-minutes`, default 120). On the drop's first run the database handed back is at or above the start on every
    line in the tool's timing, and by signoff every setup line is met and hold at loopback/FF is 44 fs below the start,
    under the 0.1 ps that the tool treats as rounding (run record *Link controller drop*, *Repair with rounds as
    transactions, first run as it came*).
29. **The guard band covers most cells of the drop.** Counted from each scene's worst slack, the band of 50 ps holds
    30,787 of the drop's cells, most for hold at FF, where the worst slack is +13.8 ps. The penalty then ranks cells
    by their shortfall, and eviction takes only cells whose own slack, counted from zero, is outside the band.
30. **The start's judgement of the drop's release chain shared its folder for three minutes** with the judgement of a
    first try that had stopped, and its stale step line was deleted from `times.tsv`. The start's figures equal
    those of the drop's own record (run record *Link controller drop*, *Release chain of the drop*).
31. **Full deck on the redrawn layers: the link controller's repairs add first-metal and via spacing markers.**
    `make fulldrc-linkctl` and `make fulldrc-aead` run each kit's full deck on clips of a whole-die XOR below the
    second metal and its long-reach and density rules on the whole die, and the bars read the result as
    `rules/full_deck`. On the engine's release 2.1 repair the maximal deck gives 0 new and 0 gone on clips, on the
    whole-die rules and whole on the whole die. On the link controller the drop's repair gives 115 new markers
    (`M1.S.2` 82, `V1.S.4` 33) and 92 gone, and run D's 95 new and 97 gone. All but one lie on nets that the repair
    rerouted, at pins, and the owner's baseline, routed by the stock router, makes more (135 and 114). It is the
    stock-rule bar's problem (item 5) on the first metal and via, and the unedited reroute was not run through the
    full deck, so how many of them any reroute of these nets makes is not measured. The ASAP7 clips take 2 to 3
    hours a layout in 7 bands, so the link controller's chains bound the deck at 60 minutes and its report comes
    from a later run (run record *Release 2.1 chains*, *Full decks after the chains*).
32. **The drop's rounds do not converge within the budget.** On the drop's first run with rounds as transactions,
    round 1's three routes named 83, 15 and 8 windows, and the second and third routes lost at most 0.2 and 0.4 ps
    against the start, below the calibrated spread of 0.9 ps; 48 of the losses listed in the `TIMING` details are
    0.2 ps, most found by coupling alone. Each route rips up other nets, so a batch of 1,300 windows nearly always
    loses a tenth of a picosecond somewhere, and the naming at 0.1 ps finds windows on it. Round 1 was dropped,
    round 2 committed on its second route, and round 3 did not fit in the 120-minute budget with detailed routes of
    14 to 21 minutes on a loaded machine: 64 `TIMING` and 122 `BUDGET` weakpoints are left, and the 60-minute aim is
    missed (1 h 46 min). Since then coupling names windows only beside losses above the spread, and a round dropped
    after a route that names no window tries other states in the next round. On the same start the first route
    then named 53 windows (10 by a lost path, 43 by coupling) where it had named 83, but the release 2.1 chain ran
    with a 60-minute budget on a machine more loaded than before (load 23 to 40), its detailed route took 34 minutes, no re-route fitted,
    and the start was handed back (run record *Release 2.1 chains*, section "Link controller drop"). Whether the
    drop converges with the new rules within the default budget is not shown. The release 2.1 chain with the default
    budget at `1065a5a` then committed round 1 on its third route (53, 1 and 0 windows named), with 2,100 markers to
    104 on 101 `TIMING` weakpoints, and did not start round 2: 79.9 of 120 minutes were used and two routes of 27.6
    minutes did not fit. A replay of 60 flips alone on the same start took 1,398 s of detailed route, as long as a
    route of 1,369 windows, so on this block a route's time does not shrink with its batch, and the budget holds one
    round of three routes (run record *Release 2.1 chains*, section "Link controller drop"). The repair took 1 h
    16 min, so the 60-minute aim is missed. The same replay with the router's log kept put 84% of its 1,721 s of
    detailed route in the router's whole-die pin access (371 s) and its first two iterations (525 and 544 s), which
    sweep every worker of the die for any change; this `detailed_route` has no region option. After three attempts
    (the first rule of rounds, coupling named only above the spread, the default budget) the best figure is the
    release chain's: 101 `TIMING` weakpoints left and 1 h 16 min. Not yet tried: a detailed route confined to the
    batch's region and pins, which is what would make a small round cheap.
33. **The engine's weakpoints are cleared at the cost of two setup lines.** The engine's first run with rounds as
    transactions left one weakpoint as `TIMING`: round 2 routed its window alone, lost 5.9 ps on a path that no moved
    cell is on and was dropped, and the repair ended, since the same batch would route the same way. A round dropped
    after a route that names no window now excludes that route's states, so the next round tries others, and
    coupling names windows only beside losses above the reroute spread. The release 2.1 chain then cleared all 9,532
    markers in one round with no residual, but its route lost 0.4 ps of setup at typical and 0.2 ps at fast beyond
    the unedited reroute, which the first run had avoided by naming a window on its first route (item 37, run record
    *Release 2.1 chains*, section "AEAD engine").
34. **The prediction's worst error is above the IHP guard band.** The second calibration set `guard_band_ns` to
    0.13 ns from the small configuration's worst error (106.3 ps, and 122.2 ps in a repair with the new value), but
    the engine's first run with it had a worst error of 368 ps at slow over 2,432 sinks (median 10.5 ps). The round's
    judgement after the route caught what the prediction missed.
35. **Weaknesses of the round transaction found by reasoning and by its tests.** The paths below a limit are listed
    up to 500 per path group, so with a large `change_error_ns` a round's list could miss a lost endpoint (a start's
    list cut short only names more windows). An evicted cell's target sites are not among a window's excluded states,
    so the same eviction can come back in a later round. The test cases `rounds_rules` and `rounds_judge` put
    obstructions over the start's wires after routing, so their starts are not legal for signoff, and the chain case
    rests on slack margins of 1.4 ps between three paths.
36. **Release 2.1 made with misses.** Its figures come from the chains of the drop with the release tool at
    `1065a5a`, the engine at `624bf54` and run D at `d08b6f9`, whose tool differs from the release's only in the
    text of one message; run D was not run again at the release commit. No chain's full deck ended within the
    chain's bound (60 or 75 minutes), so the full-deck reports come from reruns after the chains on the same
    layouts, with the full-deck scripts of `624bf54` (engine) and `3b5bba3` (link controller) (run record *Release
    2.1 chains*).
37. **Losses within the reroute spread pass the tool and can fail the bar.** The tool judges a loss that names no
    window against the kit's calibrated reroute spread (0.9 ps on ASAP7, 3 ps on IHP SG13G2), and since release 2.1
    it searches coupling only beside losses above the spread, but the timing bar allows no loss beyond the same run's
    unedited reroute, which can lose less. The drop's first run with rounds as transactions lost 44 fs of hold at
    loopback/FF (+13.764 against +13.808 ps by signoff, where the reroute gained 0.5 ps), below the tool's rounding of
    0.1 ps, the engine's release 2.1 chain lost 0.4 ps of setup at typical and 0.2 ps at fast beyond its reroute,
    and run D's lost 0.6 ps of hold and 0.1 ps of setup at FF, and the drop's second chain 0.4 ps of hold at loopback/FF
    against its start. The edge-port start's chain lost 8 fs of hold at func/TT against its start (+24.095 against
    +24.103 ps, where the reroute gained 0.4 ps). The engine's typical miss was traced arc by arc: two arcs of a port-to-port path, whose nets
    were not rerouted, gained coupling from rerouted neighbours (0.39 fF, against 0.26 fF in the reroute). The tool cannot see that reroute while it repairs. An unedited reroute of each route's nets inside the
    round would cost one more detailed route for each route and is not built.
38. **ASAP7's latch-up rule is not judged on a full-size die.** `ACTIVE.LUP.1` (a device at most 30 um from a tap
    of its well) sizes every device's active by 30 um and merges it across the die. In flat mode the whole-die
    slice with it took 21 s on a 40 um square of the drop's start and 1,399 s on a 70 um square, 1,374 s of it in
    this rule, and did not end in 90 minutes on the 123 um die; deep mode did not end in 40 minutes in an earlier
    run. The full deck therefore leaves it out of its whole-die slice, names it on a `NOTRUN` line, and the bar line
    names it (run record *Release 2.1 chains*, *Full decks after the chains*). Taps are fixed cells that no repair
    moves, but a shift (up to 3 sites) or an eviction (up to 20 um) moves devices, and whether that takes one beyond
    30 um from every tap is not checked.
39. **CI misses its twenty-minute aim.** CI run 29 took 2,280 s on an idle machine. Its critical path is the reduced
    block's flow (1,210 s, beside the tests) followed by the planted faults (1,068 s, beside the repair and signoff).
    The faults wait for the flow because one of their checks (`flow-sdc-check`) reads its results. Starting the
    other faults beside the flow would not be enough, because the flow, the repair (645 s) and signoff (284 s),
    which need each other's results, take 2,139 s in a row; the reduced block's flow or its repair must become
    faster. Of the flow's 1,210 s, detailed route took 306 s. No attempt has been made since release 2.0, whose
    CI run 19 took 839 s on the earlier machine.

40. **A tx or rx reset pin reaches the core side at the next core edge.** The transmit and receive domains enter
    reset at the pin. The core side, its ports included, acts on the pins only through a register that samples them
    at each core edge: a pin asserted close to an edge would otherwise leave a queue pointer half updated, and
    core-side logic, which may see the ports up to 0.40 of the core period before its edge, would see them change
    between edges. The ports close after the first edge that finds a pin asserted and a transfer at that edge counts;
    at the next edge the queues take back only that edge's moves between queues and crossings, and the core side's
    link reset asserts, so what the crossings took at that edge is cleared and counts as not moved (*Link
    controller*, Resets). No run judges a pin asserted within a flip-flop's setup window of an edge, where the
    sampling register resolves either way. The bench's partial-move runs read two signals inside the design, so they
    need the bench built with `LINKCTL_PROBES` and are not in signoff's bench list, which runs the other reset runs.
    The reset-pin runs find their lane trials only with the smoke test's clocks (core 0.7 ns, transmit 1.0 ns), so
    signoff's bench runs them at those clocks; at core 1.0 ns and transmit 0.9 ns the reduced configuration's
    loopback run runs out of messages before its last trial (RTL and bench of `bfca8ce`).
41. **An ACK that meets the retry timer's expiry sends acknowledged frames again.** If the ACK arrives in the cycle
    in which the timer runs out, the retry starts again from the oldest frame unacknowledged before it, and the
    receiver drops the frames before the ACK's number as duplicates. Found by a probe of the transmit side while the
    document was written, and documented (*Link controller*, Replay and acknowledge rules). The RTL is unchanged.
42. **The crossing limits name merged pointer bits by the names that synthesis kept.** Synthesis keeps one
    flip-flop for the top bit of each Gray pointer and its binary count and names it after either, differently in
    each crossing and configuration, and the crossings check fails a listed name that matches nothing. The shared
    limits therefore name the Gray pointers, and each configuration names its merged bits bit by bit, which must
    follow a synthesis that keeps other names (run record *Link controller drop*, *Crossing limits on the mended
    RTL*). Listing the binary counts whole in the limits, as first written, failed the check on both
    configurations. The edge-port RTL's synthesis kept those bits under other names in the full
    configuration (`read_pointer[4]` of the transmit and receive crossings, `published_pointer[2]` of the event
    crossing), so the check failed with 3 unlisted crossings until `signoff/linkctl.toml` named them (run record *Link
    controller edge-port start*).

43. **CI's repair of the reduced block leaves 18 weakpoints as `TIMING`.** On the RTL of `44b85fd` CI's one-round
    repair takes 221 markers to 18, all in 7 windows that round 1's first route named for setup WNS lost at typical
    (0.3 ps in each residual's detail); its second route, without them, kept every scene at or above the start. The
    paths that lost were not traced (CI run 34, clean clone of `1819b2e`). The reduced block of the RTL before it
    left 9, between the transmit queue's word enables and data muxes on the `tx_valid` input paths, which five rounds
    cleared in 70 min on 8 threads of a loaded machine (run record *Reduced link controller repair*, *The mended RTL's
    reduced block: TIMING residuals*). CI repairs in one round to hold its time, so `ci-repair` passes only when the
    repair leaves exactly the weakpoints listed in `tests/ci_repair_misses.tsv` (checked by
    `tools/check_residuals.tcl`), and their markers stand in `signoff/pending` for `ci-signoff`. The list follows the
    reduced block's netlist, so it is written again from CI's residual list whenever the RTL changes.

44. **The mended start's full deck has not run to its end, and its repair leaves 2 weakpoints.** The release chain
    ran on the mended start at `7823873` (run record *Link controller mended start*, *Release chain on the mended
    start*). Its full deck was stopped at the chain's 60-minute bound while the start's clips ran, as the drop's
    was. Resumed after the chain, without the baseline, 10 of the 14 bands of start and repair finished in 273 to
    3,357 s, and bands 2 and 3 of both had run 101 minutes without ending when they were stopped, so no full-deck
    marker of the mended start was compared and its line is open. Its repair committed round 1 on its second route and left the two
    weakpoints of one window as `TIMING` (its moves lost 0.1 ps of setup at typical); round 2 did not fit in the
    budget (known issue 32). The start was built at `5dba37d` by `make linkctl-start` and the chain reused it with
    `RELEASE_START=kept`, because later commits changed only `design.json`'s bench list, which the synthesis stage
    hashes whole; `make release-linkctl-full` from a clean checkout rebuilds the start from the flow. The drop's
    start stays reproducible from `v2.1` (`make linkctl-start` there), and the scripts of its runs under `runs/`
    (`linkctl-hold-trace` and the release chains' records) name the commits at which they ran. The edge-port start
    (`44b85fd`) supersedes the mended start as the link controller's current layout; its chain cleared every
    weakpoint in two rounds, and its full deck was not run at all (run record *Link controller edge-port start*).

## Running the tests

You run the unit and deck tests from the repository's root with `make test`. Each test prints its progress and a
PASS or FAIL line, and the run ends with a count. A test listed in `tests/expected_failures.txt` is a known miss: it
is printed apart and alone does not fail the run, while a listed test that passes does. `make test-broken` runs every unit test against its own broken
input, where each must fail.

The runner starts `TEST_JOBS` test files at once (6 by default), the longest first. It takes their lengths from
`build/tests/seconds.tsv`, which each full run writes, or else from their time limits. `make -j2 test` runs the deck
tests beside the unit tests.

CI runs `.ci/run` (or `make ci`) on a clean clone, as root with an empty home and no input. It checks and installs the
tools that it uses, creates `build/` as a plain folder, and then runs these steps, printing the start and time of
each:

| Step | Command | What it does | Runs beside |
|---|---|---|---|
| test | `make -j2 test` | unit and deck tests | linkctl-ci-start |
| crossing-fault | `make linkctl-crossing-fault` | plants the crossing fault in the reduced block and checks that it is caught | linkctl-ci-start, after test |
| linkctl-ci-start | `make linkctl-ci-start` | takes the reduced link controller through the stock flow | test |
| repair | `make ci-repair` | runs `abutfix repair` on the reduced start into `build/ci/repair`, one round, and checks that the weakpoints left against the bar are exactly the known misses of `tests/ci_repair_misses.tsv` (known issue 43) | faults |
| signoff | `make ci-signoff` | judges the repair with `signoff run signoff/linkctl_ci_eco.toml --only drc,routing,frozen`, own deck included | faults |
| faults | `make faults` | plants each fault of the fault table and checks that it is caught | repair, then signoff |

Steps that run beside each other mark each line of their output with the name of their lane (`[test]`, `[flow]`,
`[repair]`, `[faults]`). The faults wait for the flow, because `flow-sdc-check` reads its clock tree. A step that
cannot run fails, and the later steps still run. The last line reads `N passed, N failed`, and the exit status is
nonzero if any step failed or left no result. `CI_THREADS` caps the repair's threads (`make ci-repair
CI_THREADS=6`), for a machine that is shared.

### Planted faults

`tests/faults/faults.tsv` lists the faults. Each row names a file, the text of one line in it, an operator and the
check that must catch it. The operators are `invert_comparison`, `swap_logic`, `increment_constant`,
`decrement_constant`, `drop_line`, `swap_arguments` and `negate_condition`. Rows are drawn, never chosen, by
`tclsh tests/faults/faults.tcl draw SEED COUNT {PATTERN CHECK ...} FILE[:FIRST-LAST]...`, which picks lines at random
(within the line range where one is given, counted in the file as it is at the draw) and an operator that applies to
each, gives each file the check of the first pattern that matches it, and only appends to the table. A fault follows its line by text, so when you rewrite a line that a row
names, you write the new text into the row. A row leaves the table only if its fault no longer builds or its logic
is deleted. A fault that is shown to be equivalent keeps its row with the status `equivalent: REASON`, and another is
drawn. The table holds 25 rows: 20 active, each caught, and 5 shown equivalent (F1, F4, F11, F21 and F23).
The operators read Tcl and SDC, KLayout's Ruby decks and make files only, so a Python file such as
`deck/pair_array.py` takes no fault.

`make faults` takes one snapshot of the source tree, copies it for each row into `build/faults/ID`, plants the fault
and runs the check there, two rows at a time (`FAULTS_JOBS`). `FAULTS_IDS` (for example `FAULTS_IDS="F12 F13"`) runs
only the rows named. A unit check of a planted copy stops at its first failed test, which is already a catch. Each
check must first pass on a clean copy, or its faults are not judged and the run fails. The checks are make targets
run in the copy, or `unit:STEM,...` for the named unit test files. `flow-sdc-check` (`tools/check_flow_sdc.tcl`)
reads the reduced block's post-CTS database of the main build with the flow's merged-mode constraints, so it needs
`make linkctl-ci-start` first. `faults-sdc-check` judges the same block's signoff modes with `signoff --early` on its
placed database. `aead-flow-check` (`tools/check_aead_flow.tcl`) compares the AEAD engine's ORFS settings of both
configurations, its hooks and its SDC with the design document's flow settings, design files and signoff limits, and
then judges the SDC with `signoff --early` on the netlist of `aead_small`. It synthesizes that netlist in the main
build when it is missing or stale (about 45 s), because a fault in the SDC or a hook does not reach synthesis. A check
that times out (`FAULTS_MINUTES`, 30 by default) counts as a catch and is printed as a time-out. The run fails if any
fault is missed or not judged.

The crossing fault is planted in RTL, which the operators do not read, so it has a target of its own.
`make linkctl-crossing-fault` copies the reduced block's RTL into `build/crossing_fault`, makes every FIFO synchronize
its binary `commit_pointer` in place of its Gray pointer, synthesizes the copy (`CROSSING_FAULT_CORES`, 3) and runs
signoff's crossings check on it with `signoff/linkctl_ci_eco.toml`. It passes only if every crossing from
`commit_pointer` is unlisted, so it fails if a `[[crossing]]` entry covers that count again. The other items of the
check are not judged there. It took 1 min 41 s to 1 min 48 s on 3 cores beside other work in
three runs (run record *Link controller drop*, *Crossing limits on the mended RTL*).

### Bars and baseline

These runs are outside CI. `make baseline-linkctl` runs the owner's whitespace script (`baseline/whitespace.tcl`) on
the full-size start, and `make baseline-linkctl-ci` on the reduced one. Each runs the deck on the start, inserts one
site of whitespace at each flagged abutment of two cells, legalizes, refills, reroutes with the ECO recipe of the
tool, streams the GDS as the stock flow does, runs the deck again and records each step's time in
`build/baseline/BLOCK/times.tsv`.

`tclsh tools/compare_bars.tcl -start DIR -reroute DIR -repair DIR -baseline DIR -residuals FILE` reads the signoff
output folders (`--out`) of the four runs and prints one PASS or FAIL line for each bar of the specification, ending
with a count. A missing file, check or figure, or a line that it cannot read, fails that bar with the reason. Note
these limits of what signoff writes:

* Markers of the kit's stock rules are compared by count, since they lie inside cells and move with them. Every other
  marker is compared by rule and place.
* Opens and shorts are compared by net from the report's item text, which names at most five. A longer list on the
  repair, or a new net where the start's list was cut, fails the bar as undecided.
* On a die of over 36 windows signoff runs the kit's deck on a sample of windows, and the sample can differ between
  runs. A marker in a window that only the repair's run checked then counts as new, and a window that only the
  start's run checked is not judged on the repair. The bar's line says when the deck was sampled.

## Repository

| Folder | Contents |
|---|---|
| `abutfix/`, `bin/` | the tool, Tcl in OpenROAD, and its launcher |
| `deck/` | the ASAP7 pattern deck, its runner and the characterization array's layout script |
| `tables/` | the generated pair table and the configuration that generates it |
| `blocks/linkctl/` | the link controller: Murphi model, RTL, bench, flow settings, constraints, repair configurations |
| `baseline/` | the owner's whitespace script |
| `signoff/` | signoff configurations and the pending list |
| `tests/` | unit and end-to-end tests, deck tests, `cases/` (inputs the project writes), planted faults |
| `tools/` | the bar comparison, the flow-mode constraint check and the stage hashes |
| `runs/` | run records |
| `doc/` | specification, block documents and the review table |

The tools are those installed on the machine: OpenROAD, Yosys, KLayout, Verilator and the ORFS ASAP7 platform in
`$FLOW_HOME`. rumur (Debian) is needed by `make model` only.
