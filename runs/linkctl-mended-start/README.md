# Link controller mended start

The mended start is the drop's RTL with two faults mended, taken through the stock flow again as a block owner would
receive it: a tx or rx reset closes the core ports and resets the transmit and receive domains at the pin, with the
core side's take-back of the first edge, and a control beat whose lanes disagree outside a frame draws a NAK
(*Link controller*, Resets and Frame format). Its RTL, constraints and flow settings are those of `5dba37d`. Against
the drop's frozen sources (`4b9c162`), four RTL files changed (`linkctl.sv`, `linkctl_queue.sv`,
`linkctl_reset_control.sv`, `linkctl_receive.sv`); the constraints, `config.mk`, `design.json`, the hooks and the
fill rules are unchanged, and the other changes under `blocks/linkctl` (the repair configurations, the model and the
bench) are not flow inputs.
`design.json` gained bench runs in later commits, which the flow's stage hash reads, so a start built from a later
commit redoes every stage with the same netlist. The files `times.tsv`, `kept_start.txt` and `bars.txt` here were
written by that chain (`build/release/`), and `placement_repair.png` by its picture step.

## Bench

Every smoke run passes on the mended RTL in both configurations, and the five new runs fail on the drop's RTL
(`make linkctl-smoke`, in `make test` since `7d84491`):

| Run | Drop's RTL, full | Drop's RTL, reduced | Mended, both |
|---|---|---|---|
| `reset_ports_loopback`, `reset_ports_functional` | fail, 16 and 18 errors | fail, 16 and 16 | pass |
| `partial_move_loopback`, `partial_move_functional` | fail, 13 and 13 | fail, 8 and 9 | pass |
| `header_nak` (full only) | fail, 6 errors | not run: one lane cannot disagree | pass |
| the five earlier runs | pass | pass | pass |

    ERROR: first core edge after tx_rst_n fell: link_up 1, tx_ready 1, rx_valid 1
    ERROR: message 13 lost: 3 of its 4 words were in the transmit crossing when tx_rst_n fell
    ERROR: DATA header, last lane's word differs: no NAK within 300 transmit cycles of the damaged header (expected number 1)

`make linkctl-smoke-faults` catches 7 planted RTL faults, 4 of them in the mend (ports at the edge, domains at the
edge, no take-back, damaged header unseen). Without the take-back, words are corrupted in the reset runs as well.
signoff `design` and `bench` pass on both configurations (13 of 13 and 12 of 12 items).

## What was run

`make linkctl-start LINKCTL_CORES=10` in a clean clone of `5dba37d` (`/var/cache/saverne-dfm/drop2`), from an empty
`build/`, beside CI runs and trial repairs of the reduced block (load 10 to 18 on 15 cores). `make
release-linkctl-full RELEASE_CORES=12` was started in the same clone when the flow ended, and was stopped during its
first repair round to give a CI run the machine. The chain ran again on this start at `7823873` (section *Release
chain on the mended start*).

| Input or result | SHA-256 |
|---|---|
| `rtl/linkctl.sv` | `dfd00e2d…594fa878` |
| `rtl/linkctl_queue.sv` | `d998314e…a8e5d4d7` |
| `rtl/linkctl_reset_control.sv` | `d06d6e79…6b51ae23` |
| `rtl/linkctl_receive.sv` | `4d90ceb9…d0a65511` |
| `blocks/linkctl/design.json`, `flow/config.mk` | as at `4b9c162` (`a6b7c452…988dd861`, `0b5ed784…2c7d65dd`) |
| netlist `1_2_yosys.v` | `56542ae2cfcb09fb739bdae22c328bb0f604b12e46d10e70f4889df0bdea7606` |
| start `6_final.odb` | `86b508b45ad82e15d12176079cade15de72f7fe9bd05cf5b7fe79c002b2214e0` |
| start `6_final.spef` | `94d51ea2ca11a12e43fc96c89f78d0f1118db988cd32f7fdd86c489e86f824ec` |

| Stage (`tools/stage_hash.sh`) | Hash | Time |
|---|---|---|
| synth | `a51e9071…73210142f` | 2 min 33 s |
| floorplan | `02c3d2d5…05c73a6b8c` | 3 min 23 s |
| place | `449bcc0f…3123fbec2` | 13 min 22 s |
| cts | `a2c54461…78a851` | 1 h 1 min |
| route | `195b8b2a…a28b7ff4` | 2 h 52 min (repair after global route 2 h 4 min, detailed route 37 min 47 s) |
| finish | `7a872e9c…1170e025` | 8 min 47 s |

The repair after global routing started from 333 endpoints below the 30 ps setup margin, worked for 7,457 s and
stopped by itself at +13.1 ps in its own estimate ("Unable to repair all setup violations", none failing), where the
drop's took 37 minutes at most. The flow ran 4 h 21 min in all, on a loaded machine.

## Start figures

The start was judged by the chain's `judge-linkctl-start` (`signoff run signoff/linkctl_eco.toml -D run=start ...
--only timing,routing,drc,lvs,placement,equiv,antenna`, 12 passed, `drc` open on the abutment markers as the pending
list says) and its logic by `signoff run signoff/linkctl.toml --only crossings,structure,rtl,size -j 3` from `6269b28`
(4 passed). Figures are at SS, TT and FF with 5% derates and every clock at 900 ps. No endpoint fails setup or hold.

| Figure | Drop | Mended start |
|---|---|---|
| setup WNS, SS / TT / FF, both modes | +28.5 / +172.6 / +229.5 ps | +15.8 / +153.9 / +211.3 ps |
| hold WNS, SS / TT / FF, func | +21.5 / +23.4 / +15.3 ps | +11.0 / +23.9 / +14.4 ps |
| hold WNS, SS / TT / FF, loopback | +21.5 / +29.1 / +13.8 ps | +11.0 / +29.7 / +16.7 ps |
| router violations | 0 | 0 |
| deck markers `m1_tip` | 2,100 | 2,079 |
| weakpoints, all in the table | 2,071 | 2,052 |
| packed segments, weakpoints in them | 2, 0 | 8, 1 (7 beside an SRAM) |
| stock DRC markers in the sampled windows (not judged) | 12,011 | 12,420 |
| wirelength | 168,353 um, 328,509 vias | 170,110 um, 330,328 vias |
| synthesized cells (signoff `size`) | 33,071 | 32,829 |
| placed cells, cell area, utilization | 36,649, 4,739 um², 64.4% | 36,753, 4,777 um², 64.6% |
| clock skew, latency at SS | 23 ps, 325 ps | 21 ps, 347 ps |
| electrical (slew, capacitance) | **fail**: slew at FF | pass, 13 of 13 |
| lvs, placement, equiv, routing, parasitics, corners, sdc, clocks | pass | pass (taps at most 12.4 um away) |
| crossings, structure, rtl, size | pass | pass (crossings 9 of 9 with the split pointer entry; rtl 48 of 17,568 compare points on random cycles) |

The worst setup path at SS runs from the transmit crossing's read pointer to the transmitter's CRC.
The start was not frozen by a separate commit: its sources are `5dba37d`'s.

![Placement of the mended start](placement_start.png)

## Function checks on the mended netlist

`signoff run signoff/linkctl.toml --only bench,gatesim,coverage,mutants -j 2` at `7823873`, on this start, beside
the chain's judges: bench 13 of 13, gatesim 16 of 16 (the synthesized and the final netlist, from three random
starts and from all ones), coverage 3 of 3. `mutants` fails as it did on the drop (known issue 17): 19 of 30 mutants
over all modules caught (63.3%, at least 85% needed; the drop's bench caught 17), and the control-logic draw passes
(19 of 20 caught, 95%, and 1 more proved equivalent). `header_nak` is the run that caught two of the 30 and two of
the control draw (`mutants.csv` names the first run that caught each). The 11 survivors of the 30 include the
lane-agreement condition of a control beat in the receiver, which the damaged-header mend reads, a bit of the transmit crossing's write-pointer synchronizer, the clock mux
select, the NAK type's decode, and a constant of `u_reset_control.hold`; the control draw's survivor is the transmit
queue's fetch preference stuck at 1.

The lane-agreement survivor was traced by planting it by hand (the condition ANDed with 0) in a copy of the RTL and
running `header_nak` at the smoke test's clocks. The receiver then takes a header whose last lane's word differs as
a header, the frame is cut short by the quiet that follows it, and the NAK goes out 15 transmit cycles after the
damaged DATA header and 11 after the damaged ACK header, where the mended RTL's go out after 10; the four headers
with a control flag cleared give the same NAKs as the mended RTL. The run asks for exactly one NAK within 100 transmit cycles, so it passes. Only a damaged
header followed by a frame whose CRC on the damaged lane is computed over the damaged word would show the mutant,
since the receiver must then still discard the frame; no run sends one. The repair changes no netlist (signoff `equiv` and `frozen` pass on it), so these figures hold for it.

## Release chain on the mended start

`make release-linkctl-full RELEASE_START=kept RELEASE_CORES=12` at `7823873` in the working checkout, on an
otherwise idle machine (load 14 to 33 on 15 cores from the chain's own side-by-side steps). `RELEASE_START=kept`
took the start of `5dba37d` above in place of running the flow again, after recording its stage hashes and database
digest (`kept_start.txt`): every later commit's change to the flow's inputs is in `design.json`'s bench list, which
the synthesis stage hashes whole. The rest of the chain is the release chain's, with its tool, its 120-minute budget
and three rounds.

| Step (`times.tsv`) | Seconds | Status |
|---|---|---|
| start (kept) | 1 | 0 |
| baseline, the start's judgement and the repair, side by side | 4,959 | 0 |
| unedited reroute and replay, side by side | 2,320 | 0 |
| judges, two at a time | 1,930 | 0 |
| stock DRC by place on the whole die | 1,069 | 2: new markers (below) |
| full deck, beside the judges | 3,600 | 124: stopped at its 60-minute bound during the start's clips; resumed after the chain and not finished (*Not run or not finished*) |
| bars | 1 | 2: 33 of 38 |
| pictures | 10 | 0 |

### Repair

| Round | Route | Windows | Named (lost path, coupling) | Worst loss against the start | ECO + check | Outcome |
|---|---|---|---|---|---|---|
| 1 | 1 | 1,356 | 1 (1, 0) | 0.1 ps (setup at typical, both modes) | 1,458 + 161 s | |
| 1 | 2 | 1,355 | 0 | 0.1 ps | 1,598 + 176 s | committed: 2,052 weakpoints to 2 |
| 2 | | | | | | not started: 69.3 of 120 minutes used, and a route and a re-route take about 59.1 |

The repair found 2,079 deck markers on 2,052 weakpoints, all in the table, and 8 packed segments with 1 weakpoint.
It solved 1,356 windows (639 flips, 1,166 shifts, 203 pushes, 4,155 fill cells), and prediction found none over its
allowance. The first route named one window, whose flip of `place7979` and shift of `_43737_` lost 0.1 ps of setup
on a path at typical; the second route, without it, named none and was committed. The two weakpoints of that window
are left as `TIMING` residuals (`residuals.tsv`: `m1_tip` at 4.104 and 7.992 um, row y 79.110 um). Round 2, which
would have solved that window again without its failed state, did not fit in the budget. The repair rerouted 4,679
nets with no router violation left and took 1 h 9 min 40 s and 14.3 GB on 14 threads (solve 320 s, prediction
207 s, two ECOs 3,056 s of which detailed route 2,991 s, route checks 337 s). The 60-minute aim is missed, as on the
drop (known issue 32). In the tool's own timing every worst slack is at or above the start's within 0.1 ps: setup at
SS +19.2 ps (start +15.8), hold at SS +11.5 ps (start +11.0). The change list holds 5,962 lines (repair
`final.odb` SHA-256 `84ed1b4e0c6871e5…`).

The replay of the change list on the start wrote the same two residual lines and markers, and signoff's frozen and
routing checks pass on it against the repair; its drc fails on those two markers, as the repair's does. The unedited
reroute of the 4,679 nets took 2,220 s beside it.

### Bars

`bars.txt` (written by `make bars-linkctl`): 33 of 38 lines pass.

| Bar | Drop, release 2.1 chain (`1065a5a`) | Mended start (`7823873`) |
|---|---|---|
| weakpoints | **not met**, 104 markers on 101 `TIMING` weakpoints | **not met**, 2 markers on 2 `TIMING` weakpoints |
| setup WNS and TNS, every scene | met, +28.7 ps at SS (start +28.5) | met, +19.2 ps at SS (start +15.8, reroute +13.9) |
| hold WNS at loopback/FF | **not met** by 0.4 ps | **not met** by 18 fs: +16.421 ps against the reroute's +16.439 (start +16.443; the removal arc of a reset synchronizer) |
| hold WNS at loopback/TT | met | **not met** by 8 fs: +29.643 ps against the reroute's +29.651 (start +29.666) |
| other hold lines, every total | met | met |
| stock rules by place on the whole die | **not met**, 708 new and 610 gone | **not met**, 704 new and 635 gone (reroute 319 and 416, baseline 577 and 539; against the reroute 676 new and 510 gone) |
| full deck | **not met**, 115 new, run after the chain | **not run to its end**: stopped at the chain's 60-minute bound while the start's clips ran, and resumed after the chain without finishing; the line fails as missing |
| antenna | not applicable | not applicable: the kit has no antenna rules |
| routing, opens, shorts, lvs, frozen, equiv, placement | met | met |
| wirelength | met, 168,153.4 um | met, 169,880.3 um (start 170,109.6, baseline 169,966.4, reroute 169,920.3) |

The two hold misses are losses of femtoseconds within the kit's reroute spread of 0.9 ps, which the bar line does
not forgive when the reroute lost less (known issue 37). signoff `electrical`, `slack`, `clocks`, `sdc`,
`constrained`, `exceptions`, `corners` and `parasitics` pass on the repair as on the start. The stock-rule markers
are of the kind of known issue 5: wire spacing markers on rerouted nets; the repair makes 676 more than the unedited
reroute of the same nets and removes 510.

The baseline (the owner's whitespace script) left 574 of the 2,079 markers; it inserted whitespace at 1,516
abutments of two cells and left 536 with fill on one side to the refill. Its setup WNS at SS is +27.8 ps and its
hold +11.2 ps; signoff frozen passes on it.

![Placement of the mended start's repair](placement_repair.png)

## Not run or not finished

- The full deck: stopped at the chain's 60-minute bound during the start's clips (119 clips, 76.1% of the die, in
  7 bands), as the drop's chain was. Bands 0, 5 and 6 of the start had finished (1,300, 1,304 and 291 s). It was
  resumed after the chain and CI run 33 with `FULL_DRC_AT_ONCE=1 make fulldrc-linkctl FULLDRC_LINKCTL_BANDS=8
  FULLDRC_LINKCTL_BASELINE=` (the baseline left out, to fit in the time left), which kept those three bands and ran
  the start's other four and the repair's seven at once, 11 processes on 15 cores. Five of each finished: the
  start's bands 1 and 4 in 2,626 and 3,357 s, the repair's bands 0, 1, 4, 5 and 6 in 870, 2,614, 3,346, 837 and
  273 s. Bands 2 and 3 of both layouts had run 101 minutes without ending when they were stopped for the end of
  this work, so no marker of the full deck was compared and its bar line stays missing (known issue 44).
- Round 2 of the repair (budget).
- The start, reroute and repair were judged with `signoff/linkctl_eco.toml`'s checks only; `crossings`,
  `structure`, `rtl` and `size` ran on the start (above) and read a netlist that the repair does not change.
