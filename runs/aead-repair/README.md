# AEAD engine repair

The first repair chain on the engine's frozen start (run record *AEAD engine start*), recorded as it came, before
anything was changed for this block. The tool is that of commit `300cb7f`: the code of the second kit, the coupling
take-back and the fill choice by Metal1 area, all made on the small configuration and unit cases, with the kit's
configuration `blocks/aead/abutfix.cfg` (margins from the calibration on the small configuration). The tool knows no
block by name: the configuration holds the kit's files and margins and one mode line with the block's SDC.

## What was run

From `/work/main` on a machine shared with the link controller's repair chain and CI (load 17 to 45 on 15 cores):

| Step | Command | Time |
|---|---|---|
| repair | `make repair-aead AEAD_THREADS=8 AEAD_ROUNDS=3` | 24 min 31 s, 2.5 GB |
| unedited reroute and replay | `make -j2 reroute-aead replay-aead AEAD_THREADS=6` | 7 min 10 s |
| judges of reroute, repair and replay | `make -j3 judge-aead-reroute judge-aead-repair judge-aead-replay AEAD_SIGNOFF_CORES=3` | 15 min |
| bars | `make bars-aead` | seconds |

The start's and the baseline's judgements are those of the start's record.

## Repair

```
abutfix: start: 9532 deck markers
abutfix: round 1: 1200 windows, 1200 with moves (flip 119 shift 178 swap 0 evict 0 push 22 fill 27621)
abutfix: round 1: 13 windows taken back for timing at func/slow, 8 of them by coupling alone
abutfix: round 1: 0 deck markers left, 0 router violations
abutfix: round 2: 13 windows, 13 with moves (flip 8 shift 18 swap 0 evict 0 push 6 fill 317)
```

| Figure | Round 1 | Round 2 | Round 3 |
|---|---|---|---|
| windows | 1,200 | 13 | 10 |
| moves (flip, shift, push) | 119, 178, 22 | 8, 18, 6 | 2, 20, 7 |
| rerouted nets | 852 | 100 | 78 |
| windows taken back for timing (by coupling alone) | 13 (8) | 10 (5) | 9 (5), left in place |
| router violations left, antenna violations new | 0, 0 | 0, 0 | 0, 0 |
| time (ECO) | 419 s (321 s) | 414 s (341 s) | 605 s (555 s) |

The deck's 9,532 markers on 9,060 weakpoints went to 0 with no residual. The start holds 5 packed segments with no
weakpoint in them, none beside a macro (the engine has none). 9,988 fill cells were removed and 17,645 placed; decap
sites went from 51,154 removed to 42,079 placed, and Metal1 area on the fill from 43,060 um² to 37,793 um² (5,267 um²
less, about 1.0% of the die). signoff's frozen check counts 307 cells moved and 978 nets rerouted, with no cell
added, removed or resized.

The prediction's error at the slow corner had a median of 8.0 ps, a 95th percentile of 38.9 ps and a worst of 294.6
ps over 2,428 sinks in round 1, far above the calibration's worst of 96.3 ps on the small configuration, and above
the guard band of 100 ps.

## Bars

`make bars-aead` (`bars.txt`): 22 of 26 lines pass.

| Bar | State | Figure |
|---|---|---|
| weakpoints | met | 0 markers of `sg13g2_abutment` on the repair (start 9,532) |
| timing | **not met** | setup WNS at slow +137.5 ps against the start's +151.0 and the reroute's +155.3 (13.5 ps lost, 17.8 ps against the reroute); hold WNS at all three corners below the start by less than 0.05 ps, with no noise; setup at typical and fast and every TNS pass |
| rules | met on what was judged | no drc, routing, lvs, open or short item that fails which passes on the start; antenna 0 on start and repair; stock rules judged by count in signoff's sample, the whole-die comparison below |
| netlist, placement | met | frozen (6 items), equiv (5) and placement (3) pass |
| wirelength | met | 831,179.5 um against the start's 831,203.5 (-0.003%) and below the baseline's 831,404.2; unedited reroute 831,221.0 |
| replay | met | signoff frozen, routing and drc pass against the repair, with 0 cells moved and 200 nets wired differently |

The setup loss at the slow corner is what round 3 left in place: 9 windows over their allowance and no round left to
take them back. With a worst prediction error of 295 ps, the guard band calibrated on the small configuration does not
cover the engine's rerouted nets. The hold lines fail by rounding-level amounts (0.0716 against 0.0716 ns), which the
bar's rule of no loss beyond a noise of 0 still counts.

## What failed or was not run

- The timing bar, as above. The cause, a prediction error five times the calibrated worst, was not traced path by
  path.
- The unedited reroute's own judgement fails its drc check on the own deck's markers, which it keeps by design (no
  pending row names that run).
- signoff's logic and function checks were not run on the repair; the ECO cannot change them, and frozen and equiv
  pass.

## Stock rules on the whole die

`make drc-aead AEAD_DRC_THREADS=4` ran the flow's deck of the kit (`sg13g2_minimal.lydrc`, the one that the flow's own
DRC step runs, density rules on) on the whole die of start, reroute, repair and baseline, and compared them by rule
and place:

```
drc-aead: repair against the start
rule                    start   repair    new   gone
total                       7        7      0      0
PASS  stock DRC of repair: 0 new, 0 gone
```

Reroute, baseline and the repair against the reroute give the same: 0 new and 0 gone. The 7 markers of every layout
are density rules of Metal2 to Metal5 (`M2.j/k` to `M5.j/k`, `M2Fil.h/k` to `M4Fil.h/k`). No `M1.j/k` marker
appears, so the repair kept Metal1 density above the deck's 35%, where the calibration's first repair of the small
configuration had fallen under it. The kit's full deck (the maximal rule set of `run_drc.py`) was not run.


## Placement

The repair's placement, drawn by `make pictures-aead` (`runs/linkctl-start/placement_image.tcl`) and reduced to 64
colours:

![repair placement](placement_repair.png)

## Second repair: the guard band counted from the worst slack

### Cause of the first repair's setup loss

The first repair's worst setup path at the slow corner runs from the input `iv_text_bytes[0]` through a ripple chain
of 40 cells to `jobs_left_q[27]`. Against the start it lost 1.6 ps of launch latency, 8.6 ps in the data path and 3.3
ps of capture latency. One cell of the chain (`_21766_`) was shifted by one site, the capture register's clock leaf
net `clknet_leaf_100_clk` was rerouted because a register on it moved, and five nets of the chain were wired anew
beside the rerouted nets (their shape counts changed in the repair but not in the unedited reroute). In the tool's
own timing the path had 233 ps of slack at the start, above the guard band of 100 ps, so no cell on it carried a
penalty: the band was counted from zero, while the bar allows no loss of worst slack however large it is.

The fix (commit `c778397`) counts the band from each scene's worst slack at the start (from zero where the start
fails), so that the cells within 100 ps of the worst path carry the penalty (specification, *Timing*, *Penalty*).
The same commit makes the take-back by coupling follow the direction of the loss.

### Run and figures

The repair ran with that tool on the frozen start as `bin/abutfix repair -config blocks/aead/abutfix.cfg -rounds 3
-threads 8`, then `make -j2 reroute-aead replay-aead AEAD_THREADS=4`, the judges of repair, reroute and replay, and
`make bars-aead` (`bars_second.txt`). The start's and the baseline's judgements are those of the start's record.

| Figure | First repair | Second repair |
|---|---|---|
| rounds, windows | 3: 1,200, 13, 10 | 1: 1,200 |
| moves (flip, shift, push) | 119, 178, 22 (round 1) | 124, 184, 32 |
| rerouted nets | 852, 100, 78 | 874 |
| windows taken back, left in place | 13, 10, 9 left | 0 |
| repair time, peak memory | 24 min 31 s, 2.5 GB | 3 min 46 s, 2.4 GB |
| deck markers left | 0 | 0 |
| setup WNS at slow, start / reroute / repair (signoff) | 151.0 / 155.3 / 137.5 ps | 151.0 / 153.9 / 153.6 ps |
| setup WNS at typical, the same | 835.6 / 835.6 / 835.9 ps | 835.6 / 834.4 / 834.1 ps |
| setup WNS at fast, the same | 1,091.9 / 1,091.9 / 1,092.0 ps | 1,091.9 / 1,091.2 / 1,090.9 ps |
| hold WNS, every corner | below the start by under 0.05 ps | equal to the start |
| wirelength | 831,179.5 um | 831,142.8 um (start 831,203.5) |
| replay | met | met (signoff frozen, routing and drc pass) |
| bar lines passed | 22 of 26 | 24 of 26 |

The slow corner's setup is now above the start. Two lines still fail, setup WNS at typical and fast, by 0.3 and 0.4
ps against the limit that the unedited reroute sets. Their worst path is the port-to-port path from `text_out_ready`
to `text_in_ready`, which carries no moved pin and whose nets keep their wires: its data path got 1.6 ps slower in the
repair and 1.3 ps in the unedited reroute, through coupling to rerouted nets beside `net7221`. The tool's own timing
saw losses of 1.5 ps at typical and 1.1 ps at fast, inside the calibrated reroute spread of 3 ps, so the take-back
did not run. The bar counts a loss against the same run's unedited reroute, which here lost only 0.7 and 1.2 ps.

The fix (commit `fad504e`) lets the take-back run on any loss above rounding (0.1 ps), and leaves the spread in the
guard band and the prediction's allowance only. It was not run on the kept start; the release chain is its first run
at full size.

### What failed or was not run

- The whole-die stock DRC was not run on this repair, so its rules line is by count in signoff's sample.
- The relative band was not run on the small configuration.

## Release chain

`make release-aead-full AEAD_CORES=6 AEAD_THREADS=6` ran in a clean clone of commit `e9c0a04` with an empty
`build/` and home folder, in a bare environment, beside the link controller's release chain and CI (load up to 30
on 15 cores). The start was rebuilt from nothing and its SHA-256 is again `1e5bc2d3...`, as in the start's record.

| Step (`build/release/aead/times.tsv`) | Seconds |
|---|---|
| start through the stock flow | 1,659 |
| baseline, start's judgement and repair, side by side | 956 |
| unedited reroute and replay | 419 |
| judges of reroute, repair, baseline and replay, two at a time | 1,082 |
| bars, pictures | 3 |
| flow deck on the whole die, compared by place | 445 |

| Figure | Round 1 | Round 2 |
|---|---|---|
| windows | 1,200 | 7 |
| moves (flip, shift, push) | 124, 184, 32 | 3, 10, 4 |
| rerouted nets | 874 | 41 |
| taken back for timing (by coupling alone) | 7 (5) | 0 |
| setup WNS at slow, tool's own timing (start +232.9 ps) | +231.0 ps | +234.2 ps |
| prediction error at slow: median, 95th percentile, worst | 9.4, 38.2, 335.2 ps | 6.1, 20.5, 27.9 ps |

The repair took 15 min 56 s and 2.1 GB and ended with 0 deck markers and no residual. `bars_release.txt` (after the
whole-die DRC): 25 of 26 lines pass.

| Bar | State | Figure |
|---|---|---|
| weakpoints | met | 9,532 markers to 0 |
| timing | **not met** by 0.2 ps | setup WNS at slow +150.8 ps against the start's +151.0 and the reroute's +153.6; typical +836.0 and fast +1,092.1 ps pass; every hold line equals the start |
| rules | met | no drc, routing, lvs, open, short or antenna item new; flow deck on the whole die 0 new and 0 gone against the start, the same 7 density markers on every layout |
| netlist, placement | met | frozen, equiv and placement pass |
| wirelength | met | 831,151.5 um against the start's 831,203.5 and the baseline's 831,404.2 |
| replay | met | signoff frozen, routing and drc pass against the repair |

The worst path at slow is still `iv_text_bytes[0]` to `jobs_left_q[27]`. Its cell `_21766_` was flipped in place
(N to FN), the cheapest clean state of its window despite its penalty, and the tool's own timing of the final layout
shows a gain of 1.3 ps at slow where signoff shows a loss of 0.2 ps, so the take-back saw nothing to take back. The
loss is below what the tool's extraction resolves against signoff's.

![repair placement of the release chain](placement_release_repair.png)

Not run: the kit's full deck, signoff's logic checks (which the ECO cannot change).

## Repair with rounds as transactions, first run as it came

`make frozen-aead FROZEN=<release 2.0 chain's build/> AEAD_THREADS=6` ran in a clone of commit `52e3d5c` on the
frozen start of the release chain above (SHA-256 `1e5bc2d3...`), with its baseline and the start's and baseline's
signoff judgements taken from that chain. The tool times each scene on signoff's scale (run record *Timing
correlation with signoff*), its rounds are transactions (*abutfix specification*, Rounds), and the kit's margins are
those of the second calibration (`guard_band_ns` 0.13, run record *AEAD engine calibration on the small
configuration*). The machine ran the drop's repair, CI and a full-deck run beside it (load 15 to 30 on 15 cores).
Nothing was changed for this block before the run.

| Round | Route | Windows | Named (timing, coupling, rules) | Worst loss against the start | ECO + check | Outcome |
|---|---|---|---|---|---|---|
| 1 | 1 | 1,200 | 1 (0, 1, 0) | 1.5 ps, setup at typical | 349 + 29 s | |
| 1 | 2 | 1,199 | 0 | 0 | 519 + 37 s | committed: 9,060 weakpoints to 1 |
| 2 | 1 | 1 | 0 | 2.7 ps, setup at slow | 357 + 22 s | dropped: a loss of 5.9 ps against round 1's database with no window named |

Round 2 moved the two cells of the one weakpoint left and lost 5.9 ps of setup at slow against round 1's database,
on a path that no moved cell is on: the detailed router reshaped it while it swept the die. The round was dropped,
and since its batch would have been the same again, the repair ended. Round 1's database is handed back, with one
`TIMING` residual whose detail gives both states tried:

    684.480  635.040  m1_tip  _27998_  place7072  TIMING  r1 flip place7072, shift output846: setup func/typical -1.5 ps;
        r2 shift place7072, shift output846: round dropped, loss of 5.9 ps with no window named exceeds the spread

`bars_transaction.txt`: 25 of 27 lines pass.

| Bar | Release 2.0 chain | This run |
|---|---|---|
| weakpoints | met, 9,532 to 0 | **not met**, 9,532 to 1 (the `TIMING` residual above) |
| setup WNS at slow | **not met**, +150.8 ps against +151.0 | met, +154.2 ps against +151.0 (reroute +153.4) |
| setup WNS at typical and fast | met | met, +835.9 and +1,092.1 ps against +835.6 and +1,091.9 |
| hold WNS, every corner | met | met, equal to the start at every corner |
| rules (signoff, antenna, flow deck on the whole die) | met | met: 0 new and 0 gone by place, antenna 0 on both |
| rules, full deck (`rules/full_deck`) | not run | **not decided**: the line fails because `make fulldrc-aead` had not finished when the bars ran |
| netlist, placement | met | met |
| wirelength | met, 831,151.5 um | met, 831,116.8 um (start 831,203.5, baseline 831,404.2, reroute 831,209.2) |
| replay | met | signoff frozen and routing pass against the repair; its drc fails only on the own-deck marker of the one residual, which the replay lists with the same reason and detail |

The tool's own figures and signoff's agree on every line of the final database (setup at slow +154.2 ps by both).

| Step (`build/frozen/aead/times.tsv`) | Seconds |
|---|---|
| repair (start 30, solve 37, prediction 58, three routes 1,225, checks 87) | 1,461 |
| unedited reroute and replay | 696 |
| judges of reroute, repair and replay, two at a time | 1,168 |
| flow deck on the whole die, compared by place | 456 |

The repair took 24 min 21 s of its 120-minute budget and 2.1 GB. The prediction's worst error at slow was 368 ps
over 2,432 sinks (median 10.5 ps), above the guard band of 130 ps that the small configuration's error set.

![placement of the repair](placement_transaction_repair.png)

After the chain, `make fulldrc-aead` ran on this repair in the same clone (4 threads). The clips of the whole-die XOR
below the second metal took 244 s on the start and 373 s on the repair, the long-reach and density rules on the
whole die 1,454 and 832 s, and the whole maximal deck on the whole die 1,697 and 1,425 s. The 148 clip rules and the
55 whole-die rules found 0 markers on start, repair and baseline, and the whole deck found the same 7 density
markers of Metal2 to Metal5 on start and repair, by rule and place. The baseline's whole-deck run was still going
when this was recorded, so the comparison report that the bars read was not written and `rules/full_deck` stays
undecided in `bars_transaction.txt`.

What failed or was not run: the weakpoint bar misses one residual, because a route of one window reshaped a path that
no moved cell is on and no later round was allowed to route the same batch again; the full deck's bar line was not
written (above); the baseline was not run again.
