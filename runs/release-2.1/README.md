# Release 2.1 chains

Each block's whole chain ran from a clean clone of main with its own make target: `make release-aead-full` for the
AEAD engine, `make release-linkctl-full` for the link controller's drop and `make release-rund-full` for run D. Each
clone was made with `git clone` from the repository, `build/` a plain empty folder, and each target ran in a bare
environment (`env -i` with `PATH`, an empty `HOME`, `PYTHON_EXE`, `FLOW_HOME` and `PDK_ROOT`). The three chains
shared the machine (15 cores, 48 GB) with each other and with two CI runs.

The machine had been replaced before these runs, and no earlier database was left. Each chain's start step
therefore built its start from nothing. To start the long flows early, each clone first ran only the start step
(`make aead-start AEAD_CORES=4`, `make linkctl-start LINKCTL_CORES=6`, and for run D `make rund-tree` then
`make -C build/rund linkctl-start LINKCTL_CORES=4`) at the commit of the day, and was then brought forward with
`git merge --ff-only` to the chain's commit, where no flow input had changed. The full target then found every flow
stage up to date by content (`tools/stage_hash.sh`, 2 s) and ran the rest. The rebuilt starts equal the frozen ones
of the earlier records: the engine's `6_final.odb` has the same SHA-256 (`1e5bc2d3…`) and the same stage hashes.

## AEAD engine

`make release-aead-full` ran at `507a496`. Its tool differs from the release commit in two places that this repair
did not reach or barely touches: the rule for a round dropped after a re-route that named no window (the repair's
only round committed on its first route), and the change error counted in the coupling filter (0.01 ps on this kit,
against losses of 1 to 1.5 ps).

| Step (`build/release/aead/times.tsv`) | Seconds |
|---|---|
| start (up to date) | 2 |
| baseline, start's judgement and repair, side by side | 1,147 |
| unedited reroute and replay | 927 |
| judges of reroute, repair, baseline and replay, two at a time | 2,620 |
| flow deck on the whole die, compared by place | 963 |
| full deck, stopped at its 75-minute bound | 4,500 |
| bars, pictures | 10 |

The repair solved 1,200 windows (124 flips, 181 shifts, 29 pushes, 27,622 fill cells placed or removed), predicted
no window over its allowance, and routed them in one ECO (detailed route 723 s of 748 s, router violations 933,
308, 289, 1, 0 by iteration, 867 nets rerouted). The route lost 1.5 ps of setup WNS at typical and 1.0 ps at fast in
the tool's timing, within the kit's reroute spread of 3 ps, and named no window, so round 1 was committed with 0 deck
markers and no residual. The repair took 16 min 21 s of its 120-minute budget and 1.9 GB on 4 threads. The unedited
reroute routed the repair's nets again with no move, and the replay reproduced the repair from the change list (0
markers, no residual, the same wirelength of 831,026.7 um by the tool).

`aead_bars.txt`: 24 of 27 lines pass.

| Bar | Release 2.0 chain (`e9c0a04`) | First run with transactions (`52e3d5c`) | This chain |
|---|---|---|---|
| weakpoints | met, 9,532 to 0 | **not met**, 1 `TIMING` residual | met, 9,532 to 0 |
| setup WNS at slow | **not met**, +150.8 ps (start +151.0) | met, +154.2 ps | met, +154.2 ps (reroute +153.4) |
| setup WNS at typical | met | met | **not met** by 0.4 ps: +834.1 against the reroute's +834.4 (start +835.6) |
| setup WNS at fast | met | met | **not met** by 0.2 ps: +1,090.9 against the reroute's +1,091.2 (start +1,091.9) |
| hold lines, every total | met | met | met |
| rules: flow deck on the whole die, router, antenna, opens, shorts, lvs | met, 0 new | met, 0 new | met, 0 new and 0 gone |
| rules: full deck | not run | not written (baseline unfinished) | not written in the chain (stopped at 75 minutes); see below |
| frozen, equiv, placement | met | met | met |
| wirelength | met, 831,151.5 um | met, 831,116.8 um | met, 831,121.3 um (start 831,203.5, baseline 831,404.2) |
| replay | met | met | met: signoff frozen, routing and drc pass against the repair |

The two setup misses are losses within the spread that no longer name a window. Coupling is now searched only
beside paths that lost more than the spread (*abutfix specification*, Losing windows), so that the drop's re-routes
stop naming windows for losses that the router's reshaping alone can give. On this block the first run with
transactions named one window on its first route and met every timing line, and this chain, with the same start,
committed the first route with its sub-picosecond losses at the two corners with the most slack. The unedited
reroute of the same nets lost 1.2 and 0.7 ps there, and the bar counts only that. Known issue 37 holds the
trade-off.

![placement of the engine's repair](aead_placement_repair.png)

The full deck's step ran `make fulldrc-aead` (IHP's `sg13g2_maximal`, 4 threads) and was stopped by its 75-minute
bound. In that time it found 41,970 changed polygons below the second metal in 77 clips covering 95.8% of the die,
judged 0 markers on the start's clips (507 s), ran the whole-die rules on the start (1,636 s) and had started the
whole maximal deck on the start's whole die. The repair and the baseline were not reached, so the bars read no report
and the `rules/full_deck` line failed as missing. Two further runs after the chain, on 8 threads and the second without the baseline and
the whole-die part, were stopped unfinished to give run D's chain memory and cores. The engine's full deck on this release's repair therefore stays
undecided, where the release 2.0 repair's was 0 new and 0 gone (run record *Full kit decks on the redrawn layers of
the release 2.0 chains*).

## Link controller drop

The drop's start came out byte for byte the same as its frozen one (`6_final.odb` SHA-256 `95e98b75…`, every stage
hash equal). `make release-linkctl-full` ran at `d08b6f9` with `RELEASE_MINUTES=60`, the 60-minute aim of a
full-size repair in place of the default budget of 120 minutes, so that the chain could end within the working
session; the chain was stopped after its repair.

The repair solved 1,369 windows (636 flips, 1,183 shifts, 163 pushes, 4,226 fill cells), the same as the earlier
runs on this start, and routed them in one ECO. That detailed route took 2,011 s, against 983 s in the first run with
transactions, because the machine carried run D's chain, its baseline and CI at the same time (load 23 to 40 on 15
cores). The route lost 12.7 ps against the start and named 53 windows, 10 by a lost path and 43 by coupling above
the spread, where the same route of the first run named 83 (10 and 73). After the route 56 of the 60 minutes were
used, a re-route did not fit, and the round was dropped: the start was handed back with its 2,100 markers, 100
weakpoints `TIMING` (the named windows') and 1,971 `BUDGET`. The repair took 1 h 2 min and 14.3 GB.

| Repair step | Seconds |
|---|---|
| start's timing and deck | 365 |
| pin access, solve, prediction | 783 |
| ECO (detailed route 2,011) | 2,051 |
| judgement of the route | 170 |
| residual reasons | 330 |

The start's baseline was paused for 41 minutes while run D's baseline held 11 GB, to keep the machine's memory
below its 48 GB. The reroute, replay, judges, bars and the full deck were not run: the chain was stopped once the
repair had handed back the start, so the drop has no release 2.1 result. With the default budget a re-route would
have fitted, and the first run with transactions committed its second round on this start in 1 h 46 min on a
machine about as loaded (run record *Link controller drop*, *Repair with rounds as transactions, first run as it
came*); the 60-minute aim is missed on this block either way.

![placement of the drop's handed-back database, equal to its start](drop_placement_repair.png)

## Run D

`make release-rund-full` ran at `d08b6f9`. It laid `build/rund` as that commit's files with `blocks/linkctl` of
`9b6aee0` and ran `release-linkctl-full` there. The start came out byte for byte the same as release 1.0's run D
(`6_final.odb` SHA-256 `a53df2eb…`), with 2,054 markers on 2,033 weakpoints.

The repair solved 1,414 windows (592 flips, 893 shifts, 110 pushes, 4,000 fill cells). The first route lost 1.5 ps
against the start and named 7 windows, 2 by a lost path and 5 by coupling above the spread. The re-route of the
other 1,407 windows named none, lost at most 0.6 ps (hold at FF), within the spread of 0.9 ps, and was committed.
Round 2 was not started, since 83.3 of the 120 minutes were used and a route and a re-route took about 87 minutes
on the loaded machine (detailed routes of 1,532 and 2,342 s). The repair left 12 markers, all `TIMING` weakpoints of
the 7 named windows, rerouted 4,213 nets with no router violation, and took 1 h 24 min and 14.7 GB on 14 threads.
In the tool's timing, setup WNS at SS rose from +3.3 to +13.4 ps and hold WNS at FF fell from +11.8 to +11.2 ps.

| Step (`build/rund/build/release/times.tsv`) | Seconds |
|---|---|
| start (up to date) | 1 |
| baseline, start's judgement and repair, side by side | 6,096 |
| unedited reroute and replay | 2,532 |
| judges of reroute, repair, baseline and replay, two at a time | 2,301 |
| flow deck on the whole die, compared by place | 1,029 |
| full deck beside the judges, stopped at its 60-minute bound | 3,600 |
| bars, pictures | 9 |

The stock DRC by place was also started by hand in the tree beside the judges (`make -j2 drc-linkctl`), so the
chain's own step found part of the instance lists made. The full deck found 53,601 changed polygons below the second
metal in 123 clips covering 76.1% of the die (1,081 s) and was stopped at its bound while it ran the start's clips, so
the bars read no report and that line fails as missing. `rund_bars.txt` is the chain's bars step: 31 of 38 lines
pass, the same lines as a run by hand on the same judgements before the step.

| Bar | Release 1.0 chain (`9b6aee0`) | This chain |
|---|---|---|
| weakpoints | met, 2,054 to 0 | **not met**, 12 `TIMING` residuals |
| setup WNS at SS | met, +8.0 ps (start +3.3) | met, +13.4 ps (reroute +14.0) |
| setup WNS at FF, both modes | met | **not met** by 0.1 ps: +223.9 against the reroute's +224.0 (start +224.1) |
| hold WNS at FF, both modes | **not met** by 1.0 ps | **not met** by 0.6 ps: +11.2 against +11.8 (start and reroute) |
| hold WNS at TT | **not met** by 0.1 ps (func) | met |
| other timing lines | met | met |
| stock rules by place on the whole die | **not met**, 680 new and 553 gone (reroute 318 and 374) | **not met**, 659 new and 530 gone (reroute 318 and 374, baseline 577 and 495) |
| full deck | not run | not decided, report missing at the time of the bars |
| routing, opens, shorts, lvs, frozen, equiv, placement | met | met |
| wirelength | met | met, 175,291.6 um (start 175,502.9, baseline 175,391.4, reroute 175,275.0) |

The hold loss at FF is one the tool saw: 0.6 ps at func/fast and loopback/fast after the re-route, within the
kit's reroute spread of 0.9 ps, which a route that names no window may lose (known issue 37). The setup loss at FF,
0.2 ps against the start in both tools, was within the spread as well. The replay reproduced the repair (signoff frozen and routing
pass against it) and its drc fails on the 12 residuals' own-deck markers, as the repair's does.

![placement of run D's repair](rund_placement_repair.png)

## What failed or was not run

* The drop has no release 2.1 result: its chain was stopped after a repair that handed back the start.
* No full deck report exists for this release's repairs: the engine's step reached its bound, and the link
  controller's runs had not ended when the bars were read.
* Each chain's times include the others' load; the repairs' detailed routes took two to three times as long as on
  the earlier, lighter loaded runs, which bounded the rounds that the budgets allowed.
