# Link controller drop

The drop is the link controller's next RTL revision after release 1.0, taken through the stock flow on run D's
floorplan (10 um SRAM channels, placement density 0.68) as a block owner would receive it. It is the start that the
next repair chain runs on. Run D stays reproducible from commit `9b6aee0` (release 1.0): its RTL, constraints and
settings are unchanged up to `47072c1`, and the drop changes them only in later commits.

## The change

The drop lifts one limit of the first release: a frame that found the receive crossing full was dropped part-way and
recovered by a NAK that the next frame drew, and after that only by the retry timer. The receiver now checks at the
header that the crossing has room for the whole frame. If not, it holds the frame back, sends no answer for it and no
NAK for the frames behind it, and asks for it again with a NAK of the expected number once the crossing has room. The
held frame stays unacknowledged in the transmitter's replay buffer. The rules are in *Link controller*, sections
*Replay and acknowledge rules* and *Receive flow control*. Only `linkctl_receive.sv` changed in the RTL.

The Murphi model was changed first. End 1 now has a receive crossing of one frame that its core empties at any time,
and an assertion that no frame is committed to a full crossing.

| Model | Threads | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| release 1.0, no receive crossing | 4 | 4,308,618 | not recorded | 87 s | no error |
| drop, crossing of one frame (`make model MODEL_THREADS=2`) | 2 | 11,312,770 | 79,139,420 | 186 s | no error, liveness included |
| drop, crossing of two frames (a copy, not in `make model`) | 2 | 15,230,632 | 109,265,259 | 337 s | no error, liveness included |

The hold rules gave no counterexample, so no bench run comes from one. `make model-faults` catches all four weakened
copies, among them the new `no_hold` (a frame committed to a full crossing, "Assertion failed ... frame committed to a
full receive crossing").

The bench gained the run `flow_control` (three holds of `rx_ready`, a damaged resume NAK, a STOP while a frame is
held) and a check on every run that no NAK follows a restart before the first DATA frame. The first release's
receive checker fails `flow_control` in both configurations (no NAK within 200 core cycles of the release). Every run
passes on the drop:

    linkctl-smoke: full flow_control
      [11855000] flow_control: 600 messages delivered, 1088 DATA frames sent, 178 ACK, 2 NAK, 1 frames damaged
    linkctl-smoke: ci flow_control
      [23694000] flow_control: 600 messages delivered, 4453 DATA frames sent, 3 ACK, 470 NAK, 1 frames damaged

`make linkctl-smoke-faults` still catches its three planted faults. signoff's `design`, `bench` (5 runs) and
`coverage` pass (lines 99.2%, 390 of 393, branches 96.8%, 183 of 189).

## What was run

The RTL, constraints and settings were frozen at commit `4b9c162`, from which `make linkctl-start LINKCTL_CORES=6` ran
in this worktree's `build/linkctl` with OpenROAD 26Q2, Yosys 0.69 and the ORFS scripts in `/opt/orfs/flow`, on a
machine shared with other flows (load 10 to 12 on 15 cores). Later commits changed the bench, the model and the
documents, none of which the flow reads. Against run D, three inputs differ: `linkctl_receive.sv`, `design.json` (the
bench's `flow_control` run) and `config.mk`, which no longer sets `TNS_END_PERCENT`, so repair covers every endpoint
below the 30 ps setup margin, the flow's default.

| Input | SHA-256 |
|---|---|
| `blocks/linkctl/design.json` | `a6b7c452782935517145654b2aff016414b5aa49a81990560afea750988dd861` |
| `rtl/linkctl_receive.sv` | `1217d0165d09293615fb74a7295357c662097836da45b358d415f571bfaec7b9` |
| `flow/config.mk` | `0b5ed7848c5aa9e9202e614ecfa7b222694da3dbc2cc10c3ec849cd12c7d65dd` |
| every other RTL file, `func.sdc`, `loopback.sdc`, `fill.json`, the hooks | as at `9b6aee0` (run D) |
| `deck/asap7_abutment.drc` | `c607621549da034b7fdabd60e9cf38cb6c57c3bd85df94c2882526ecb7dd385c` |
| `tables/asap7.pairs` | `f5a17a5737481457af20fbf429045a63961bb4b8977e71bbcc878cbb56ec11ff` |
| start `6_final.odb` | `95e98b7590b703e70f44013f1a60360fed2351fb2149ebe6622e43bf904bfdb5` |
| start `6_final.spef` | `ed0af8a22c205295ddc9da3ae9926a16543c1535e4ce3f81dea0643430a7cef5` |
| netlist `1_2_yosys.v` | `3d782401b9bc57268ffa94787f1c689637497263981585dd6e3bcb9626da0f36` |

The flow's stage hashes (`build/linkctl/stage_hashes`, from `tools/stage_hash.sh`):

| Stage | Hash |
|---|---|
| synth | `7b2d8c1ccbca0521826b263453a0ac37966dc18de41eb8c6caeb1a044d9113c9` |
| floorplan | `0245b064de9851111d1b06df86298aafe3dad6f33d72425c672c5d5e79efc730` |
| place | `ae2d39f6521542bdcd80ded17199207ac20354090dcbcbf8dab5ae0e074e5ce7` |
| cts | `846d4de179c807fd754cec02fd24d06b69df8e88fbb1beb928751a09e69252fd` |
| route | `1a5cd7886cb4e0f88d99f116edb49b225cab1ec003e3c9c54232581bc1de0ba6` |
| finish | `3a50b1a7617652c5d5f0db7d927ee8db6c720396a99fb0c5e93deacce901aaab` |

The start was judged as `judge-linkctl-start` does, with `-j 3` (`signoff run signoff/linkctl_eco.toml -D run=start
-D odb=... -D gds=... --only timing,routing,drc,lvs,placement,equiv -j 3 --out build/judge/linkctl/start`), and its
logic by `signoff run signoff/linkctl.toml --only crossings,structure,rtl,gatesim,size -j 3`. The deck ran through
`bin/abutfix check -config blocks/linkctl/abutfix.cfg -threads 2`.

## Start figures

Figures are at SS, TT and FF with 5% derates and every clock at 900 ps. No endpoint fails setup or hold, so every
total negative slack is 0.

| Figure | Run D | Drop |
|---|---|---|
| setup WNS, SS / TT / FF, both modes | +3.3 / +168.5 / +224.1 ps | +28.5 / +172.6 / +229.5 ps |
| hold WNS, SS / TT / FF, func | +6.6 / +20.7 / +11.8 ps | +21.5 / +23.4 / +15.3 ps |
| hold WNS, SS / TT / FF, loopback | +6.6 / +27.1 / +11.8 ps | +21.5 / +29.1 / +13.8 ps |
| router violations, opens, shorts | 0, 0, 0 | 0, 0 of 37,014 signal nets, 0 |
| deck markers `m1_tip` (signoff and `abutfix check`) | 2,054 | 2,100 |
| weakpoints, all in the table | 2,033 | 2,071 (0 deck only, 0 table only, 0 unmapped) |
| packed segments, weakpoints in them | 12, 1 (9 beside an SRAM) | 2, 0 (both beside an SRAM) |
| stock DRC markers in the sampled windows (not judged) | 12,480 | 12,011 |
| wirelength | 175,503 um, 340,039 vias | 168,353 um, 328,509 vias |
| synthesized cells (signoff `size`, SRAMs included) | not recorded | 33,071 |
| placed cells, cell area, utilization | 37,632, 64.7% | 36,649, 4,739 um², 64.4% |
| clock skew, latency at SS | 27 ps, 350 ps | 23 ps, 325 ps |
| electrical (slew, capacitance) | not recorded | **fail**: slew at FF, see below |
| lvs, placement, equiv | pass | pass (taps at most 12.4 um away) |
| crossings, structure, rtl, gatesim, size | pass (size not run) | pass |

The packed segments were counted by the tool's own `abutfix::layout::packed`, which only `repair` calls, from a
scratch script that runs `check` with it, since repair must not run on the drop. The script is not part of the
repository.

The default effort finished. Repair after the tree started from 679 endpoints below the margin and the one at global
routing from 559, and both stopped by themselves short of the margin:

```
    final |       0 |    1185 |       17 |      4 |    16 |    +0.0% |   20.236 |  ... |     25 | u_transmit.crc\[67\]$_DFFE_PN1P_/D    (after the tree)
    final |       0 |     487 |       60 |     18 |    67 |    +0.1% |   20.636 |  ... |      6 | u_transmit.crc\[67\]$_DFFE_PN1P_/D    (global route)
PASS  slack        48 of 48 items passed, 231 s
```

Hold repair after the tree inserted 1,885 buffers on 454 endpoints, and 9 more at global routing.

signoff's `electrical` check fails at FF in both modes, on 17 pins of one net:

```
FAIL  electrical   11 of 13 items passed, 231 s
        fail slew/func/FF: 17 pins over; worst _52055_/B 0.3276 ns (at most 0.32), _52056_/A2 0.3275 ns (at most 0.32)
```

The net is `net6882`, driven by the placement buffer `place6886` (`BUFx24_ASAP7_75t_L`) with 80 loads, which enables
row 11 of the receive crossing's storage. At SS the same pin has 0.3024 ns. The flow's own final report counts no slew
violation (`max slew violation count 0`), because it does not apply signoff's derates and extraction. Run D's record
gives no electrical figure.

`rtl` notes that 10 of its 17,397 compare points (CRC bits) rest on 20,000 random cycles, not on a proof.

## Mutants

signoff's `mutants` check ran on the drop's RTL and bench (it reads no layout), once before and once after the
bench's restart check:

| Bench | Caught (all modules) | Control logic |
|---|---|---|
| run D (release 1.0 RTL and bench) | 17 of 30 | pass |
| drop, before the restart check | 16 of 30 | pass (2 survivors) |
| drop, with the restart check | 17 of 30 | pass (2 survivors) |

The check still fails (at least 26 of 30). Of the survivors in the drop's first run, only mutant 11 lay in the logic
that the change added: it set the hold on INIT and INIT_ACK instead of clearing it, so that every restart sent a NAK
of 0 before the first DATA frame. The restart check catches it on every run. The other survivors are in code the
change did not touch, as on run D: the receiver's lane-agreement check and the NAK type of a received frame, the
transmitter's event decode and sequence logic, the clock mux select, synchronizer bits of the crossings, and resets of
synchronizers left out.

## Stage times

| Stage | Run D (12 threads) | Drop (6 threads) |
|---|---|---|
| synthesis | 1 min 15 s | 1 min 9 s |
| floorplan | 1 min 35 s | 1 min 29 s |
| placement | 6 min 54 s | 4 min 41 s |
| clock tree and its repair | 6 min 4 s | 40 min 36 s |
| global route and its repair | 27 min 9 s | 37 min 15 s |
| detailed route | 11 min 7 s | 25 min 56 s |
| filler cells, metal fill, final report, GDS | 3 min 29 s | 4 min 21 s |
| total | 57 min 33 s | 1 h 55 min 59 s |

Repair of every endpoint took the clock tree stage from 6 to 41 minutes. Run C, also with the default effort, spent
47 and 97 minutes in the two repairs on 12 threads.

## Placement

![placement of the drop](placement.png)

`placement.png` was made by `runs/linkctl-start/placement_image.tcl` from the drop's `6_final.odb`. The SRAMs stand as
in run D, in two rows of six with a channel of rows on the left of each.

## Legal baseline

The owner's whitespace script, unchanged since release 1.0, ran on the drop's start as `make baseline-linkctl
BASELINE_CORES=2`, and was judged as `judge-linkctl-baseline` does, with `-j 3` (`signoff run
signoff/linkctl_eco.toml -D run=baseline ... --only timing,routing,drc,lvs,placement,frozen,equiv`). The script's
whole-die router rule check needs about 25 GB, more than this run was allowed, so its openroad process was stopped by
its id once the database had been written, and the script went on without a rule check count, as it is written to.
signoff's routing check judged the result instead.

| Figure (signoff) | Start | Legal baseline |
|---|---|---|
| deck markers (`m1_tip`) | 2,100 | 519 |
| setup WNS, SS / TT / FF, both modes (ps) | +28.5 / +172.6 / +229.5 | +27.3 / +171.9 / +229.2 |
| hold WNS, SS / TT / FF, func (ps) | +21.5 / +23.4 / +15.3 | +22.1 / +23.6 / +15.3 |
| hold WNS, SS / TT / FF, loopback (ps) | +21.5 / +29.1 / +13.8 | +22.1 / +29.0 / +13.9 |
| setup and hold TNS, every scene | 0 | 0 |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 |
| stock-rule DRC markers in the sampled windows | 12,011 | 12,010 |
| wirelength (um) | 168,353.2 | 168,225.5 (-0.076%) |
| vias | 328,509 | 326,621 |
| cells moved, nets rerouted (`frozen` figures) | | 2,476, 6,388 |
| electrical | **fail** (slew at FF) | pass |
| lvs, placement, equiv | pass | pass |
| frozen | (reference) | pass |

    whitespace: 1569 sites inserted, 2476 cells moved, 13 abutments without room, 0 already apart
    whitespace: 1275 clock-tree, tap, end and dont-touch cells locked for the legalization
    whitespace: detailed route ends with 0 violations
    baseline: markers 2100 on the start, 519 after the baseline
    PASS  frozen       6 of 6 items passed, 93 s
    OPEN  drc          fail own/asap7_abutment/m1_tip: 519 of 'M1 line ends of two abutting cells ...'

Of the 2,071 weakpoints, 1,582 are abutments of two cells and 489 have fill between them that the refill handles. The
baseline database's SHA-256 is `405ea60771f647df225172c6b6e0a6771c32ee4caa7c964021e15607709d10f7`.

| Step | Seconds |
|---|---|
| deck on the start | 14 |
| whitespace, legalization, refill, ECO route, metal fill, write | 3,510 |
| stream | 12 |
| deck on the result | 9 |
| total | 3,545 |

## Kept databases

The build folder is kept for the repair chain, under `/var/cache/saverne-dfm/wt_drop/` (`build/` of the worktree):

| Database | Path |
|---|---|
| start | `linkctl/results/asap7/linkctl/base/6_final.odb` (with `6_final.gds`, `6_final.spef`, `1_2_yosys.v`) |
| baseline | `baseline/linkctl/results/asap7/linkctl/base/6_final.odb` |
| start's judgement | `judge/linkctl/start/report.json` |

## Open and unchecked

- `electrical` fails on the start at FF on 17 pins of one net by up to 7.6 ps of slew (above). It passes on the
  baseline, where the same worst pin has 0.2740 ns after the script's moves and reroute.
- `mutants` fails, 17 of 30, as on run D.
- The reduced configuration was checked through the CI steps on the drop (below) but its figures are not recorded
  beside run D's.
- Repair at the default effort stopped 9 to 10 ps short of its 30 ps margin in both repairs, with 25 and 6 endpoints
  below the margin. The routed start has 28.5 ps of setup slack at SS.
- No other signoff group (function at the layout level, grid, antenna, power, drop, macros) was run on the start.
- abutfix repair was not run on the drop.

The reduced configuration went through `make linkctl-ci-start LINKCTL_CI_CORES=3` (11 min 15 s, 161 deck markers, 159
weakpoints, 1 packed segment holding 1 weakpoint), `make ci-repair CI_THREADS=2` (one round, 0 markers left,
residuals none) and `make ci-signoff` (frozen, routing and drc pass). `make test TEST_JOBS=2` gave 177 passed, 0
failed.

## First repair, with the tool as released

The first repair of the drop ran the tool, its configuration (`blocks/linkctl/abutfix.cfg`) and the chain's scripts
exactly as tagged `v1.0`: the worktree of the drop's branch at `d8045e1`, whose `abutfix/`, `tools/`, `tables/`,
`deck/` and make files are those of `v1.0`, on the drop's start above (SHA-256 `95e98b75...`). It ran `make
repair-linkctl LINKCTL_ROUNDS=2` (two rounds, as the release chain runs them), then `make -j2 reroute-linkctl
replay-linkctl`, the judges of reroute, repair and replay (the start's and the baseline's judgements above were
reused), `make bars-linkctl` and `make drc-linkctl`, on a machine shared with the engine's flows (load 14 to 45 on 15
cores). The figures are recorded as they came, before anything was changed for this start.

| Figure | Release run (run D) | Drop, tool as released |
|---|---|---|
| deck markers, start to repair | 2,054 to 0 | 2,100 to 0, no residual |
| rounds, windows | 1, 1,414 | 2: 1,369, then 15 |
| cells moved (flip, shift, push, evict) | 600, 890, 111, 0 | 670, 1,188, 170, 0 |
| rerouted nets, repair time | 4,240, 14 min 53 s | 4,859 and 81, 34 min 44 s on 14 threads, 27 min of it in detailed routing |
| bar lines passed | 33 of 37 | 29 of 37 (`bars_released_tool.txt`) |
| setup WNS at SS, start / reroute / repair | +3.3 / +6.0 / +8.0 ps | +28.5 / +28.2 / +14.1 ps |
| hold WNS loopback/FF, start / reroute / repair | +11.8 / +11.8 / +10.8 ps | +13.8 / +14.5 / +12.9 ps |
| stock markers, sampled windows | +58 | +35 (36 of 169 windows) |
| stock markers, whole die, new / gone: repair | 680 / 553 | 757 / 637 |
| the same: unedited reroute, baseline | 318 / 374, 577 / 495 | 347 / 425, 627 / 639 |
| wirelength, repair / baseline / start | 175,275.7 / 175,391.4 / 175,502.9 um | 168,165.8 / 168,225.5 / 168,353.2 um |
| frozen, equiv, placement, routing, opens, shorts | pass | pass |

The weakpoint, netlist, placement, routing and wirelength bars pass. The timing bar fails on eight lines: setup WNS
at SS loses 14.1 ps against the unedited reroute in both modes, at TT and FF 0.3 to 0.4 ps, and hold WNS at
loopback/FF 1.6 ps. Round 1 left setup at SS at +22.8 ps. Round 2 solved its 15 windows again without the states that
had failed, predicted +22.6 ps and got +14.1 ps, and with no round left it kept all 13 windows that lost timing
(`left_in_place=13` in the report). The loss is therefore the second round's re-solve, whose prediction was 8.5 ps
optimistic, and the first release's chain gives that round no take-back. The stock-rule bar fails as in the release
run, with M4.S.5 (342 new) and V5.M6.AUX.2 (388 new) again the main rules. The unedited reroute alone makes 347.

The repair's placement (drawn with `runs/linkctl-start/placement_image.tcl`, reduced to 64 colours):

![first repair](placement_repair_released_tool.png)

Not run on this repair: the whole-die antenna comparison (ASAP7 has no antenna rules), signoff's logic checks
(crossings, structure, rtl, gatesim), which the ECO cannot change.

## Second repair, with this release's tool

The second repair ran the tool of commit `ebac5d1`, whose `abutfix/`, `bin/`, `tables/` and `deck/` are unchanged up to this record (the coupling take-back of *Hold loss trace of the release run*,
the antenna check, which has nothing to judge on ASAP7, and the fill choice, unchanged here because the link
controller's configuration sets no density layer), with the configuration of release 1.0 unchanged, on the same start:
`make release-linkctl LINKCTL_ROUNDS=3` in `/work/main`, with the start's and the baseline's judgements copied from
above. Three rounds were given so that a round could take back what the second round lost, which the first repair
could not. The clip check stays off (`stock_deck` is not set), as both attempts at it left more stock markers than the
plain ECO on the reduced block.

| Figure | Round 1 | Round 2 | Round 3 |
|---|---|---|---|
| windows | 1,369 | 181 | 100 |
| moves (flip, shift, push) | 668, 1,167, 170 | 48, 329, 78 | 10, 218, 62 |
| windows taken back for timing (by coupling alone) | 181 (166) | 100 (82) | 53 (49), left in place |

The repair took 1 h 3 min on 14 threads of a loaded machine and 16.6 GB, and ended with 14 deck markers left, all
`TIMING` residuals:

```
abutfix: round 3: 53 windows lose timing at func/slow, func/typical, func/fast, loopback/slow, loopback/typical, loopback/fast, and no round is left to take them back
abutfix: round 3: 14 deck markers left, 0 router violations
abutfix: repair done: 14 deck markers left, residuals TIMING 14
```

By the tool's own timing, setup WNS at SS ended at +21.0 ps (start +28.5 ps, first repair +14.1 ps by signoff) and
hold WNS at loopback/FF at +12.9 ps (start +13.8 ps). The coupling take-back, which maps a lost path to every window
whose rerouted nets changed their coupling to it by 0.1 fF or more, took back far more windows than lost slack:
166 of the 181 windows of round 1 were taken back by coupling alone, and each re-solve brought new losses. The rule
takes no account of the direction of the change, and the link controller's configuration gives no reroute spread, so
any loss selects windows. It shows that the rule is too coarse to converge in three rounds on this block; on the engine
(run record *AEAD engine repair*) it took back 13, 10 and 9 windows and cleared every weakpoint. Because 14 weakpoints count against the bar, `replay` refuses
the change list (known issue 22).

`make -j5 judge-linkctl` ran the five judgements side by side, and the machine ran out of memory: the kernel killed the
repair's signoff run (`Out of memory: Killed process ... (python3)`), so the first bars had no repair report. The
repair's judgement was then run alone (`make judge-linkctl-repair`) and the bars again (`bars_this_release.txt`): 28
of 37 lines pass.

| Bar line | First repair (tool as released) | Second repair (this release's tool) |
|---|---|---|
| weakpoints | pass (0) | **fail**: 14 `m1_tip` markers, all `TIMING` residuals |
| setup WNS at SS, against the unedited reroute | -14.1 ps | -7.1 ps |
| setup WNS at TT / FF | -0.4 / -0.3 ps | -0.1 ps / pass |
| hold WNS at loopback/FF, SS | -1.6 ps, pass | -0.9 ps, -0.1 ps |
| stock markers, sampled windows | +35 | +15 (2 `M1.S.2`, 13 `V5.M6.AUX.2`) |
| frozen, equiv, placement, routing, opens, shorts, wirelength | pass | pass (168,199.3 um, below the baseline's 168,225.5) |
| lines passed | 29 of 37 | 28 of 37 |

The replay refused the change list because of the 14 residuals, so its judgement found no layout and failed. The
repair also fails signoff's `electrical` check, as the start does on the same net (known issue 24). The whole-die
stock comparison was not run for this repair.

## Third repair, stopped

A third repair of the drop started from `/work/main` with the guard band counted from each scene's worst slack
(commit `c778397`), `-rounds 3 -threads 8`. It counted 30,787 of the start's cells inside that band (most of them
for hold at FF, where the worst slack is +13.8 ps and the band 50 ps), solved 1,369 windows with no eviction and
routed round 1. It then stopped with an internal error while reading its own list of lost paths, because the
list's format was changed in the checkout while the run was going: the scene sessions, which start as child
processes, wrote six fields and the running parent read five. No figure of that run is used. Later development runs
were made from clones at a fixed commit, and the release chain below from a clean clone.

## Release chain of the drop

`make release-linkctl-full RELEASE_CORES=12` ran in a clean clone (`git clone /work/main`, bare environment with an
empty home, `build/` a plain empty folder) on a machine shared with the engine's release chain and CI (load up to
30 on 15 cores). The clone was made at `e9846da`, whose `make linkctl-start LINKCTL_CORES=7` built the start from
nothing (synthesis started at 09:11, the last stage at 10:38), while the tool was changed elsewhere. The clone was then brought forward to `fdad3e9`, where
every flow input is unchanged, and the full target found each flow stage up to date by content. Its first try at
`a4626c6` stopped at once, because `baseline/run.sh` and `abutfix` need `FLOW_HOME`, which the bare environment
lacked (fixed in `fdad3e9`). That try's start judgement kept running into the folder of the second try for three
minutes and wrote a failed step line into the second try's `times.tsv`, which was deleted from the file. The start's
judgement gives the same figures as the drop's own record above.

The tool of `fdad3e9` counts the guard band from each scene's worst slack, takes back windows by coupling only in
the direction of the loss, and takes back at any loss above 0.1 ps. The eviction fix of `e9c0a04` came later; this
repair evicted no cell in any round, where that fix alone differs.

| Step (`build/release/times.tsv`) | Seconds |
|---|---|
| start (up to date) | 1 |
| baseline, start's judgement and repair, side by side | 2,789 |
| unedited reroute and replay | 1,038 |
| judges of reroute, repair, baseline and replay, two at a time | 826 |
| bars, pictures | 4 |
| flow deck on the whole die, compared by place | 381 |

The start's SHA-256 is `95e98b75...`, the same as the drop's frozen start.

| Figure | Round 1 | Round 2 | Round 3 |
|---|---|---|---|
| windows | 1,369 | 83 | 32 |
| moves (flip, shift, push) | 636, 1,183, 163 | 24, 146, 27 | 2, 73, 16 |
| rerouted nets | 4,798 | 572 | 246 |
| taken back for timing (by coupling alone) | 83 (73) | 31 (27) | 26 (20), left in place |
| setup WNS at SS, tool's own timing (start +28.5 ps) | +15.8 ps | +24.3 ps | +11.9 ps |
| prediction error at SS: median, 95th percentile, worst | 5.9, 23.4, 56.5 ps | 2.6, 16.5, 59.9 ps | 1.2, 8.0, 17.7 ps |
| time | 17 min 49 s | 13 min 22 s | 13 min 46 s |

The repair took 46 min 29 s and 14.4 GB, and ended with 0 deck markers and no residual. The direction of the
coupling take-back cut the windows taken back after round 1 from 181 (second repair) to 83, and the process
converged in size, but round 3 re-solved 32 windows that the prediction put at +24.3 ps and routed them at +11.9 ps,
and as the last round it left its 26 losing windows in place. Round 2's layout was 4.2 ps from the start.

`bars_release.txt` (after the whole-die DRC): 31 of 37 lines pass.

| Bar | State | Figure |
|---|---|---|
| weakpoints | met | 2,100 markers to 0 |
| setup | **not met** | WNS at SS +11.9 ps in both modes against the reroute's +28.2 (16.3 ps lost against the reroute, 16.6 ps against the start's +28.5); TT and FF pass |
| hold | **not met** | WNS at SS +21.3 ps (start +21.5, reroute +22.0) and at loopback/FF +13.6 ps (start +13.8, reroute +14.6), 0.6 and 1.0 ps below the reroute; func/FF and TT pass |
| rules | **not met** on stock rules | flow deck on the wire and via layers of the whole die: 704 new and 629 gone against the start (308 `M4.S.5`, 375 `V5.M6.AUX.2`, 18 `M5.S.5`, 2 `M4.S.3`, 1 `M4.S.4`); unedited reroute 331 and 418, baseline 627 and 639; routing, opens, shorts, lvs pass |
| netlist, placement | met | frozen, equiv (6 items) and placement (4 items) pass |
| wirelength | met | 168,166.8 um against the start's 168,353.2 and the baseline's 168,225.5 |
| replay | met | signoff frozen, drc and routing pass against the repair |

![repair placement of the release chain](placement_release_repair.png)

The timing miss is the last round's re-solve, as in the first repair of the drop: a round whose windows lose timing
has no later round to take them back, and the layout of the round before, which was closer to the start, is not kept.
Keeping the best round's state of each window, or putting the last round's losing windows back to their state of
the round before, is not built. The electrical check, which fails on the start, passes on the repair. Not run: the
logic checks (crossings, structure, rtl, gatesim), which the ECO cannot change.

## Round 3's prediction miss traced

The release chain's repair was run again with the tool of `fdad3e9` on the same start, on 8 threads in place of 14
and with its work folder kept, so that round 3's prediction and timing files could be read. It gave the same rounds:
83, 31 and 26 windows taken back, and setup WNS at SS of +15.8, +24.3 and +11.9 ps in the tool's own timing, with the
prediction of round 3 at +24.3 ps.

The worst path after round 3 ends at `u_transmit.crc[103]$_DFFE_PN1P_/D` (+11.9 ps at func/slow), and the next four
endpoints (`crc[110]`, `crc[100]`, `crc[122]`, `crc[121]`) run through the same nets. Of the path's 34 nets, one
carries moved pins: `net7806`, a select net of the transmit crossing with 71 pins, driven by `place7810`. Windows 2, 4
and 5 of round 3 hold five of its sinks (`_40983_`, `_40984_`, `_41174_`, `_41178_`, `_41209_`) and moved cells on it,
so the ECO rerouted the whole net. The prediction, which takes the difference of two placement estimates, put the change at
its sinks at -2.9 to +0.4 ps, since three sinks that move by a few sites barely change the estimated tree. The router
rebuilt the tree: the net's capacitance rose from 15.54 to 16.08 fF, and the measured slack at the 93 watched pins of
the path's nets fell by a median of 2.8 ps and by up to 16.8 ps, at `_41248_/C` from +28.4 to +11.9 ps, which is the path's own sink.

| Pin of `net7806` | Slack before | Predicted change | Predicted | Measured |
|---|---|---|---|---|
| `_41248_/C` (the worst path) | +28.4 ps | +0.1 ps | +28.5 ps | +11.9 ps |
| `place7808/A` | +27.9 ps | 0.0 ps | +27.9 ps | +19.7 ps |
| `_41263_/C` | +48.4 ps | +0.1 ps | +48.5 ps | +31.9 ps |
| `_41037_/A2` | +78.6 ps | -2.9 ps | +75.7 ps | +78.1 ps |

The cause is the one that known issue 3 names: the prediction cannot see the branch that the router gives a net with
many sinks, and a move of one sink of a 71-pin net reroutes all of it. The fix is not in the prediction. A round is
now judged after its route, and a route that loses names the windows on the lost path's nets (windows 2, 4 and 5 on
`net7806`) and is routed again without them (*abutfix specification*, Rounds). Not done: a penalty that grows with the
fanout of a moved cell's nets, which would steer the solver away from such sinks before the route.

## Repair with rounds as transactions, first run as it came

`make frozen-linkctl FROZEN=<release 2.0 drop chain's build/>` ran in a clone of commit `a532407` on the drop's frozen
start (the release chain's `build/linkctl`), with that chain's baseline and the start's and baseline's signoff
judgements. The tool times each scene on signoff's scale (run record *Timing correlation with signoff*), its rounds
are transactions (*abutfix specification*, Rounds), `reroute_spread_ns` is 0.9 ps (run record *Reduced link
controller repair*, section "Reroute spread of the reduced block") and the budget is the default of 120 minutes, on
14 threads. The engine's repair, two CI runs and a full-deck run shared the machine (load 15 to 34 on 15 cores).
Nothing was changed for this block before the run.

| Round | Route | Windows | Named (timing, coupling) | Worst loss against the start | ECO + check | Outcome |
|---|---|---|---|---|---|---|
| 1 | 1 | 1,369 | 83 (10, 73) | 12.7 ps | 983 + 65 s | |
| 1 | 2 | 1,286 | 15 (0, 15) | 0.2 ps | 1,281 + 63 s | |
| 1 | 3 | 1,271 | 8 (1, 7) | 0.4 ps | 855 + 116 s | dropped: 8 windows named after the second re-route |
| 2 | 1 | 1,369 | 108 (16, 92) | 3.6 ps | 1,008 + 80 s | |
| 2 | 2 | 1,261 | 0 | 0 | 1,116 + 66 s | committed: 2,071 weakpoints to 186 |
| 3 | | | | | | not started: 105.6 of 120 minutes used, and a route and a re-route take about 44.8 |

Round 2's database is handed back. In the tool's timing, which agrees with signoff's endpoint by endpoint on this
kit, no figure is below the start's: setup WNS at SS +28.7 ps against +28.5, hold at SS +21.9 against +21.5, hold at
FF +15.3 and +13.8 ps (func and loopback), equal to the start's. The repair left 188 deck markers on 186 weakpoints:
64 `TIMING` (windows named in every route that tried them) and 122 `BUDGET`. Wirelength is 168,194.9 um by the
tool (start 168,332.0). It took 1 h 45 min 57 s and 14.5 GB, against the 60-minute aim, which is missed.

The round did not converge in three routes because each route rips up other nets and some path always loses a
little. After the first route the losses of the paths that named windows were small: the second and third routes
lost at most 0.2 and 0.4 ps against the start, below the calibrated spread of 0.9 ps, and named 15 and 8 windows,
most by coupling alone. The `TIMING` details show that: 48 of the 128 losses listed are 0.2 ps, and 18 each are 3.6
and 12.7 ps. A detailed route took 14 to 21 minutes on the loaded machine, so two rounds of two and three routes
used the budget. The second round's second route named nothing and was committed.

| Figure | Release 2.0 chain (`fdad3e9`), by signoff | This run (`a532407`), by the tool |
|---|---|---|
| deck markers left | 0 | 188 (64 `TIMING`, 122 `BUDGET`) |
| setup WNS at SS | +11.9 ps | +28.7 ps (start +28.5) |
| hold WNS at SS and loopback/FF | +21.3 and +13.6 ps | +21.9 and +13.8 ps (start +21.5 and +13.8) |
| routed rounds, routes | 3, 3 | 2 (one dropped), 5 |
| repair time | 46 min 29 s | 1 h 45 min 57 s (budget 120 minutes) |

The reroute and replay stopped at once on the first run: the change list carried `accept BUDGET` lines, which the
change list reader did not take. The reader was fixed in `d6857ea` (test `repair.replay_budget_residual`), and the
chain went on from the reroute at that commit; the repair's code is the same in both commits. The unedited reroute
routed the repair's 4,274 nets again with no move (wirelength 168,145.6 um by the tool). The replay routed the
1,615 moves and the fill changes in one ECO from the start and wrote the same 186 residual lines as the repair, with
the same 188 markers and the same slack at all six scenes in the tool's timing, and exited 1 for the residuals.

`bars_transaction.txt`: 34 of 38 lines pass.

| Bar | Release 2.0 chain | This run |
|---|---|---|
| weakpoints | met, 2,100 to 0 | **not met**, 2,100 to 188 (64 `TIMING`, 122 `BUDGET`) |
| setup WNS at SS | **not met**, +11.9 ps against +28.5 | met, +28.7 ps in both modes (start +28.5, reroute +28.0) |
| setup at TT and FF, every total | met | met |
| hold WNS at SS | **not met**, +21.3 ps (reroute +22.0) | met, +21.9 ps (start +21.5, reroute +22.0) |
| hold WNS at loopback/FF | **not met**, +13.6 ps (reroute +14.6) | **not met** by 0.044 ps: +13.764 ps against the start's +13.808 (reroute +14.311) |
| other hold lines | met | met |
| rules, flow deck on the wire layers of the whole die | **not met**, 704 new and 629 gone | **not met**, 658 new and 547 gone (reroute 302 and 368) |
| rules, full deck (`rules/full_deck`) | not run | **not decided**: `make fulldrc-linkctl` was not run in the chain |
| routing, opens, shorts, lvs | met | met |
| netlist, placement | met | met |
| wirelength | met, 168,166.8 um | met, 168,216.1 um (start 168,353.2, baseline 168,225.5, reroute 168,166.9) |
| replay | met | signoff frozen and routing pass against the repair; its drc fails only on the own-deck markers of the 186 residuals |

The hold loss at loopback/FF is 44 fs, below the 0.1 ps that the tool treats as rounding, so the tool's own figure
(+13.8 ps, as it reports to 0.1 ps) showed no loss and named no window.

| Step (`build/frozen/linkctl/times.tsv`) | Seconds |
|---|---|
| repair | 6,358 |
| reroute and replay, first try (stopped on the `BUDGET` accept line) | 3 |
| reroute and replay at `d6857ea` | 1,323 |
| judges of reroute, repair and replay, two at a time | 826 |
| flow deck on the whole die, compared by place | 453 |

![placement of the repair](placement_transaction_repair.png)

What failed or was not run: the weakpoint bar (186 residuals, known issue 32), the hold line at loopback/FF by 44 fs,
the stock rules as before (known issue 5), and the full deck, which was not run on this repair.

## Crossing limits on the mended RTL

The crossings check judges each crossing against the first `[[crossing]]` entry that names its start. The entry for
the FIFO pointers named the whole crossing instances (`"*u_tx_crossing.*"` and its two twins), so it also covered
`write_pointer` and `commit_pointer`, binary counts that must never reach a synchronizer. It now names `write_gray`,
`published_pointer`, `read_gray` and `read_pointer` of each crossing (commit `137ed54`). Since `5dba37d` the
transmit and receive reset synchronizers are also gated by the core's synchronizers of the two reset pins, so the
reset entry now names `u_reset_control.u_tx_seen.reset_n` and `u_rx_seen.reset_n` as well (`7525ce6`).

The full configuration was judged on the netlist that the drop's full-size build synthesized from `5dba37d`
(`1_2_yosys.v`, SHA-256 `56542ae2cfcb09fb739bdae22c328bb0f604b12e46d10e70f4889df0bdea7606`, and its `1_synth.odb`,
`03ee2ffd42fc33f3e3eda45dfe44db666fba1ade4efa8f04fbafad2764c275aa`). The reduced one was synthesized from the same
RTL by `make linkctl-ci-start LINKCTL_STAGES=synth LINKCTL_CI_CORES=3` in 1 min 30 s (`1_2_yosys.v`
`029627b53291f6309021184bcdb2a27f58d43b4eb4645ff271731c1414e60348`). `signoff/linkctl.toml` and
`signoff/linkctl_ci.toml` read the routed `6_final.odb`, which neither configuration had, and signoff 1.6d
searches the netlist that it writes from the database. Each synthesized database was therefore given to the ECO
configuration:

    F=build/linkctl/results/asap7/linkctl/base
    C=build/linkctl_ci/results/asap7/linkctl_ci/base
    signoff run signoff/linkctl_eco.toml -D run=synth -D odb=$F/1_synth.odb -D gds=$F/none.gds --only crossings \
        -j 3 -v --out build/signoff/crossings_full
    signoff run signoff/linkctl_ci_eco.toml -D run=synth -D odb=$C/1_synth.odb -D gds=$C/none.gds --only crossings \
        -j 3 -v --out build/signoff/crossings_ci

The check does not read the GDS, so the missing file named by `gds` does not stop it.

| Item | Full, `5dba37d` | Full, `7525ce6` | Reduced, `5dba37d` | Reduced, `7525ce6` |
|---|---|---|---|---|
| `unlisted/func`, `unlisted/loopback` | **fail**, 8 and 8 (`u_tx_seen`, `u_rx_seen` to `u_tx_reset`, `u_rx_reset`) | pass | **fail**, 8 and 8 (the same) | pass |
| `qualified`, FIFO words | pass, 61,152 | pass, 61,152 | pass, 2,738 | pass, 2,738 |
| `synchroniser`, FIFO pointers | pass, 26 | **fail**, 3 names match no crossing | pass, 12 | **fail**, 1 name matches no crossing |
| `synchroniser`, `quiet` and `active` | pass, 2 | pass, 2 | pass, 2 | pass, 2 |
| `reset` | pass, 14 | pass, 22 | pass, 14 | pass, 22 |
| verdict | FAIL, 6 of 8 | FAIL, 7 of 8 | FAIL, 6 of 8 | FAIL, 7 of 8 |

The narrowed entry is not met on either netlist:

    fail synchroniser/*u_tx_crossing.write_gray: *u_tx_crossing.read_pointer, *u_rx_crossing.read_pointer,
      *u_event_crossing.published_pointer: matches no crossing that an earlier entry has not taken
    fail synchroniser/*u_tx_crossing.write_gray: *u_rx_crossing.read_pointer: matches no crossing ...   (reduced)

The top bit of each Gray pointer equals the top bit of its binary count, so synthesis keeps one flip-flop for the
pair and names it after one of the two. Every other bit crosses under its Gray name. Which name is kept differs
between crossings and between configurations, and a name that is not kept matches no crossing, which the check
fails. The entry was left unmet rather than widened.

| Crossing | Full: write side, read side | Reduced: write side, read side |
|---|---|---|
| `u_tx_crossing` | `published_pointer[4]`, `read_gray[4]` | `published_pointer[1]`, `read_pointer[1]` |
| `u_rx_crossing` | `published_pointer[4]`, `read_gray[4]` | `published_pointer[1]`, `read_gray[1]` |
| `u_event_crossing` | `write_gray[2]`, `read_pointer[2]` | `published_pointer[1]`, `read_pointer[1]` |

### A FIFO that synchronizes its commit pointer

A copy of the reduced block's RTL whose FIFOs feed `commit_pointer` into the write-side synchronizer in place of
`write_gray` was synthesized and judged with the narrowed limits and with a scratch copy of them that has the
wildcard entry back (`build/waiver_probe/wildcard.limits.toml`, included by a copy of `linkctl_ci_eco.toml`):

| Item | Narrowed entry | Wildcard entry |
|---|---|---|
| `unlisted/func`, `unlisted/loopback` | **fail**, 6 and 4, every one from `commit_pointer` | pass |
| `qualified`, FIFO words | **fail**, 223 receive-queue words not read under a listed synchronizer | pass, 2,740 |
| `synchroniser`, FIFO pointers | **fail**, 8 names match no crossing | pass, 12 (the 6 from `commit_pointer` among them) |
| verdict | FAIL, 4 of 8 | PASS, 8 of 8 |

    fail unlisted/func: 6 crossings with no [[crossing]] entry: u_linkctl.u_event_crossing.commit_pointer[1] (rx_clk)
      to u_linkctl.u_event_crossing.u_write_gray_sync.sync_stage[1] (tx_clk), ...
      scheme = "synchroniser"; from = ["u_linkctl.u_event_crossing.commit_pointer", "u_linkctl.u_rx_crossing.commit_pointer", ...]

`make linkctl-crossing-fault` (`8b5a9e2`) plants the same fault and passes only when every crossing from
`commit_pointer` is unlisted. At `8b5a9e2` it printed "6 crossings from commit_pointer unlisted, 0 listed" and
"caught" in 1 min 43 s on 3 cores (1 min 48 s on a first run of the same files), beside the drop's full-size flow.
Synthesis takes about 65 s of that and the check about 40 s. In a scratch copy of the tree with the wildcard entry it
printed "0 crossings from commit_pointer unlisted, 6 listed" and "not caught", and failed, in 1 min 41 s.

### The entry split between the limits and each configuration

Since no single list in the shared limits can name the merged bits of both configurations, the limits entry now names
`write_gray` and `read_gray` of the three crossings, whose lower bits cross under those names in every netlist, and
`signoff/linkctl.toml` and `signoff/linkctl_ci.toml` each name the merged top bits bit by bit, under the binary names
that their synthesis kept (the table above), in an entry of their own (`5cd4686`). No other bit of a binary count is
covered. The reduced configuration's routed start from the mended RTL (the reduced flow of a CI run at `a833622`,
whose RTL equals `5dba37d`'s) passes:

    signoff run signoff/linkctl_ci.toml --only crossings --out build/signoff/crossings_ci
    PASS  crossings    9 of 9 items passed, 48 s

`make linkctl-crossing-fault` at `02a3d7b`, with the split entry, still printed "6 crossings from commit_pointer
unlisted, 0 listed" and "caught" (1 min 50 s). The names in each configuration follow synthesis: a change that makes
synthesis keep the other name of a merged bit fails the check until the configuration is updated, as the probe's copy
did for one crossing. The planted fault covers `commit_pointer` only.
