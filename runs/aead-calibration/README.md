# AEAD engine calibration on the small configuration

The small configuration of the AEAD engine (`aead_small`) was taken through the repair chain on 2026-12-23, before
the full configuration's start was frozen, to set the IHP SG13G2 kit's `guard_band_ns`, `reroute_spread_ns` and
`prediction_margin_ns`. The tool is that of main at `bc81684` (the IHP kit support and `tables/sg13g2.pairs`), run
from branch commit `ec265f2` with the make targets of `mk/aead_repair.mk`. Deck SHA-256
`b9c1bd25a40eaef94673205d459e51891f0cfca8ea3a9d2829bde43e9cda1696`, table SHA-256
`818e6570db1a48b07c3724901af3ff5d833c54deea810b334d74096617efba38`. Repair, reroute and baseline ran on 4 threads of a
machine loaded to 15 to 34 by other runs, and signoff with `-j 3` or `-j 4`.

## Start

The start is the small configuration's first routed start at 8.0 ns (`make aead-small-start`, built in the main
build and copied unchanged), `6_final.odb` SHA-256 `0425f62ba0bd8240ad64c654fb8f1a95b50f995e1e2358bbd1ec5b562f3cdb6f`:
20,196 placed cells at 59.1%, 665,684 um of wire, no router, LVS, antenna or kit DRC fault. It misses setup at the
slow corner by 0.305 ns (8 of 1,727 endpoints, -1.576 ns in all, on `iv_text_bytes[0]` to `jobs_left_q[25]`), so it
is not a closed start. Hold and both other corners pass.

`make check-aead-small` (deck and table on the start, 12 s):

    abutfix: deck: 10999 markers
    abutfix: 10485 weakpoints, 0 deck only, 0 table only, 0 unmapped

The deck checked 44,094 boundaries and flagged 10,901 `cont_cluster` and 98 `m1_tip` markers, so the count is large
enough to test the tool. The table agrees with the deck on every boundary. Most weakpoints are fill: the flow's
filler step places `decap_8` and `decap_4` side by side, and a decap beside a decap is flagged in every flip (the
deck document's *Limits*).

| Left and right cell | Weakpoints |
|---|---|
| `decap_8`, `decap_8` | 7,720 |
| `decap_8`, `decap_4` | 1,091 |
| decap and logic cell, either order | 1,346 |
| two logic cells | 328 (`cont_cluster` 230, `m1_tip` 92, both 6) |

## Runs

| Step | Command | Result |
|---|---|---|
| repair | `make repair-aead-small AEAD_ROUNDS=2` | round 1: 1,062 windows, flip 130, shift 234, push 32, fill 30,446; 1,061 routed in one ECO (detailed route 539 s, violations 865, 340, 381, 2, 0), 2 markers left. Round 2 rejected the last window again. 821 s in all. Exit 1: 2 residuals `TIMING` |
| unedited reroute | `make reroute-aead-small` | the repair's 1,024 nets, 0 violations, ECO 599 s, 10,999 markers as on the start |
| replay | `make replay-aead-small` | exit 1, nothing written (see below) |
| baseline | `make baseline-aead-small` | 328 sites inserted, 635 cells moved, 1,613 nets rerouted, 0 router markers, 746 s; 10,579 markers left |
| judges | `make judge-aead-small-{start,reroute,repair,baseline}` | signoff in fresh processes, each in its own `--out` |
| DRC | `make drc-aead-small` | `sg13g2_minimal.lydrc` on the whole die, 112 to 214 s a layout |
| bars | `make bars-aead-small` | 24 of 26 pass (`bars.txt`) |

The two residuals lie in one window at (668.6 to 671.0, 574.56), between `_25341_`, `place7205` and `rebuffer7819`.
Its six clean configurations were rejected by the batch prediction in three passes of both rounds, on a slow corner
whose start fails, where a pin may lose nothing below zero less the noise. The prediction's pin figures were not kept
(`ABUTFIX_KEEP_WORK` was not set), so the rejected loss is not known.

## Before and after

Signoff's figures of each run (ns and um). The repair is the calibration run, with the link controller's margins.

| Figure | Start | Unedited reroute | Repair | Baseline |
|---|---|---|---|---|
| abutment markers | 10,999 | 10,999 | 2 | 10,579 |
| setup WNS, slow | -0.3048 | -0.3053 | -0.2946 | -0.3129 |
| setup TNS, slow | -1.576 | -1.579 | -1.534 | -1.650 |
| setup WNS, typical | 0.8866 | 0.8972 | 0.9044 | 0.9089 |
| setup WNS, fast | 1.1230 | 1.1285 | 1.1322 | 1.1348 |
| hold WNS, slow / typical / fast | 0.2368 / 0.1325 / 0.0715 | same | same | same |
| wirelength | 665,683.9 | 665,693.7 | 665,606.1 (-0.012%) | 665,721.6 |
| cells moved / nets rewired (frozen) | | 0 / 533 | 364 / 1,148 | 635 / 1,835 |
| new kit DRC markers, whole die | | 0 | 1 (`M1.j/k`) | 0 |
| antenna, routing, LVS, equiv, placement, frozen | pass | pass | pass | pass |

The repair fails two bars: `weakpoints` (the two `TIMING` residuals) and `rules/drc`. The new marker is the Metal1
global density rule (35 to 60%). Metal1 covers 36.57% of the die on the start, the reroute and the baseline, and
34.65% on the repair. The repair removed 12,361 fill cells (8,730 `decap_8` and 1,711 `decap_4`) and placed 18,085
(6,882 `decap_8`, 915 `decap_4`, 8,601 `fill_2` and 1,687 `fill_1`), so that a site or two of filler now parts most
neighbouring decaps. That is 2,644 decaps fewer, and the fillers carry no Metal1 beyond the rails. The tool does not see density, so the full configuration will
meet the same fault. It is a fault of the tool's fill choice on this kit, not of a setting. The section *Fill choice by Metal1 area* below
gives the fix and its rerun.

## Calibration

abutfix's own calibration of the prediction in round 1, over the 2,709 sinks of the rerouted nets (`report.json`):

| Scene | Median error | 95th percentile | Worst |
|---|---|---|---|
| func/slow | 9.5 ps | 44.5 ps | 96.3 ps |
| func/typical | 7.1 ps | 28.0 ps | 61.1 ps |
| func/fast | 5.9 ps | 16.9 ps | 54.1 ps |

The spread of the unedited reroute comes from signoff's judgements of the start and the reroute. `endpoint_slack.tcl`
reads each judged layout with signoff's own SPEF and the block's SDC, and `slack_spread.py` compares the endpoints
(`endpoint_spread.tsv`). Both reproduce signoff's WNS and TNS of every scene to the picosecond.

| Slow corner, against the start | Reroute setup | Reroute hold | Repair setup | Repair hold |
|---|---|---|---|---|
| endpoints changed (of 3,719) | 3,652 | 2,749 | 3,697 | 2,822 |
| 95th percentile of the change | 21.9 ps | 15.6 ps | 41.3 ps | 14.2 ps |
| largest loss | 31.6 ps | 21.7 ps | 36.0 ps | 51.7 ps |
| largest gain | 39.5 ps | 18.1 ps | 106.8 ps | 25.8 ps |

Nearly every endpoint moves in an unedited reroute, because the port budgets follow the mean clock arrival and the
ECO redoes the metal fill over the whole die. The losses and gains cancel in the worst and total figures.

The values put into `blocks/aead/abutfix.cfg`:

| Setting | Was | Now | Derivation |
|---|---|---|---|
| `reroute_spread_ns` | 0 | 0.003 | the largest loss of worst or total slack at any scene from the start to the unedited reroute, by signoff: setup TNS at slow, -1.576 to -1.579 ns (WNS 0.5 ps) |
| `prediction_margin_ns` | 0.002 | 0.01 | the prediction's median error at the slow corner, 9.5 ps, rounded up |
| `guard_band_ns` | 0.05 | 0.1 | above the prediction's worst error at any scene, 96.3 ps at slow, and so above the repair's largest endpoint loss, 51.7 ps |

The spread is read from the worst and total slack, not from single endpoints, because those are the figures that the
bars' noise and the take-back compare. A spread at the endpoints' 31.6 ps would let the take-back pass a loss of that
size while the bar allows 0.5 ps.

## What failed or was not checked

* Replay does not reproduce this repair. `abutfix replay` ends with the deck and fails on any weakpoint that the
  change list does not accept, and a `TIMING` residual is not accepted, so it exits 1 and writes nothing:
  `abutfix: new deck match cont_cluster between place7205 and rebuffer7819 at (671.04, 574.56)`, `abutfix: failed:
  replay left 2 deck matches that the change list does not accept`. No replay was judged.
* The new values were tried once, with `bin/abutfix repair` on the same start, 2 rounds, 4 threads (7 min 51 s,
  1.8 GB). It wrote the same change list and the same `final.odb` byte for byte: the same 364 moves and fill, and the
  same window rejected, with its two `TIMING` residuals. So on this start the wider margins change nothing, and the
  rejected window still loses more than its allowance with 13 ps of noise (spread and margin) at some pin. That repair was not reroute-judged, and no
  chain ran with the new values on a start that they could change.
* `make release-aead-small-full` and `make release-aead-full` were not run. Every step that they call ran
  separately on the copied start except `aead-small-start` itself, whose stages were not rebuilt.
* The judgements of the start and the baseline ran before main raised the limits' period from 6 to 8.25 ns, so
  their `sdc` check fails on the period. No bar reads that check.
* The start fails setup at the slow corner, so the allowance there is zero and the spread of a closed start may
  differ. The full configuration's own start may change this picture.
* signoff's `drc` notes that density was not checked. The whole-die run of the flow deck found the density fault.
* Changes to `tools/stock_drc.py`, `tools/drc_layout.tcl`, `tools/compare_drc.tcl` and `tools/compare_bars.tcl`
  were run on these layouts and the existing unit tests (`compare_drc`, `compare_bars`: 40 of 40 pass). The IHP deck
  form of `stock_drc.py` was seen to refuse a deck without its `deep` line. No unit test covers them.

## Fill choice by Metal1 area

The calibration repair's density loss came from the fill choice. A gap whose fill was flagged was filled again with
the clean chain of fewest cells, and on this kit every decap beside a decap is flagged, so nearly every decap run was
refilled. Fewest cells favours `decap_8` parted by `fill_2` (7 decap sites of 9) over `decap_8` or `decap_4` parted by
`fill_1`, and it weighed nothing else. Of 10,485 weakpoints, 8,811 were such pairs, and the refill gave up 16,120
decap sites (67,954 removed in 8,730 `decap_8` and 1,711 `decap_4`, 51,834 placed).

The tool now reads each fill master's area on the layer named by the new key `fill_density_layer` from its LEF
shapes, and `blocks/aead/abutfix.cfg` sets `Metal1`. An exact search over the chains of a gap's width takes the one
with the fewest flags, then the most Metal1, then the fewest cells, then the most cells of the start's fill kept in
place (`abutfix::table::fill_best`, and `abutfix::table::fill_kept` where `abutfix::repair::group_of` writes a
window's fill). Clean gaps between cells that did not move are still kept as they were. The LEF areas agree with the
merged Metal1 of `sg13g2_stdcell.gds` inside each outline (`decap_8` 5.780, `decap_4` 3.434, `fill_2` 0.422 and
`fill_1` 0.211 um2). The run report's `final.fill` now gives the fill removed and placed, by master and in Metal1
area. A configuration without the key (ASAP7's) gets every fill master the same weight, so its choice is the old one
of fewest cells, with the start's cells preferred among equals.

The repair was run again on the same start (SHA-256 `0425f62b…`) with the tool of commit `4bbeb3f` and the
configuration that commit `e6d5f00` holds: `make repair-aead-small AEAD_ROUNDS=2 AEAD_THREADS=3`, 9 min 37 s, 1.6 GB.
Round 1 solved the same 1,062 windows and routed 1,061 in one ECO (detailed route 369 s, violations 865, 342, 382, 2,
0). Round 2 rejected the same window for timing, so the run exits 1 with the same two `TIMING` residuals.

    abutfix: fill area on Metal1 (0.01 um2): sg13g2_decap_8:7:578 sg13g2_decap_4:4:343 sg13g2_fill_2:2:42 sg13g2_fill_1:1:21
    abutfix: fill: 10852 cells removed (61538 sites), 19635 placed (61538 sites), Metal1 area 49305.22 um2 removed and 43227.44 um2 placed
    abutfix: repair done: 2 deck markers left, residuals TIMING 2

The kit's flow deck ran with `tools/stock_drc.sh -deck sg13g2_minimal.lydrc` on 3 threads on the whole die of the
start (102 s) and of the new repair (120 s), and `tools/compare_drc.tcl` compared them by place:

    total                       7        7      0      0
    PASS  stock DRC of repair: 0 new, 0 gone

Metal1 density was measured with `metal1_density.py` as the deck's `M1.j/k` measures it. It gives 36.565% on the
start, which matches the calibration's 36.57%.

| Figure | Start | Calibration repair | Repair with area weighting |
|---|---|---|---|
| abutment markers | 10,999 | 2 (`TIMING`) | 2 (`TIMING`, the same window) |
| cells moved (flip, shift, push) | | 364 (130, 234, 32) | 364 (130, 234, 32) |
| fill cells removed / placed | | 12,361 / 18,085 | 10,852 / 19,635 |
| `decap_8` removed / placed | | 8,730 / 6,882 | 7,564 / 4,702 |
| `decap_4` removed / placed | | 1,711 / 915 | 1,460 / 3,876 |
| `fill_2` / `fill_1` placed | | 8,601 / 1,687 | 2,063 / 8,994 |
| decap sites removed / placed | | 67,954 / 51,834 | 58,788 / 48,418 |
| decap sites lost | | 16,120 | 10,370 |
| decaps lost | | 2,644 | 446 |
| fill Metal1 removed / placed | | not reported | 49,305.2 / 43,227.4 um2 |
| Metal1 density of the die | 36.57% | 34.65% | 35.405% |
| new kit DRC markers, whole die | | 1 (`M1.j/k`) | 0 |
| rerouted nets | | 1,024 | 1,024 |
| wirelength, abutfix's own figure | 665,589.3 um | | 665,514.8 um |

The loss that is left is near what any clean fill must give up here. A run of decaps can keep at most 7 of every 8
sites (a `decap_8` and a `fill_1`), or 0.749 um2 of Metal1 a site against 0.826 for decaps side by side, and the
ends of a run beside logic cells cost more where those pairs are flagged too. The margin over the deck's 35% is
0.405% of the die.

Not checked or not run for this section:

* The new repair was not judged by signoff, and no unedited reroute, replay, baseline or bars ran with it. Its timing
  and wirelength figures above are abutfix's own. The moves equal the calibration's, so only the fill differs.
* `make drc-aead-small` was not run as a whole, because it needs the reroute and the baseline. Only the start and
  the repair were run through the flow deck and compared.
* The full configuration has not been repaired, so whether its margin over 35% holds is not known.
* ASAP7 was not rerun at full size. Its configurations do not set `fill_density_layer`, and `make test` covers its
  cases.
* The search keeps a clean gap between unmoved cells as it was, even where another chain would hold more Metal1.

## Second calibration, timing on signoff's scale

The tool's scene timing now scales the extracted capacitance to each corner's RC (`cap_scale slow 1.12`, `cap_scale
fast 0.88`), which moved its setup slack at the slow corner by about 84 ps (run record *Timing correlation with
signoff*). The batch prediction adds to the measured slack the difference of two placement estimates, which are not
scaled, so its error against the scaled measurement could change, and the three margins were calibrated again on the
same start before any engine repair with the new tool. No figure of the full configuration set them.

The start is the one of the first calibration, copied unchanged from an earlier build folder into `build/aead_small`:
`6_final.odb` SHA-256 `0425f62b…cdb6f`, and `make check-aead-small` again gives 10,999 markers on 10,485 weakpoints
(13 s). The tool is that of main at `a532407`, with `blocks/aead/abutfix.cfg` as that commit holds it. The calibration
repair ran on a copy of it with the first calibration's temporary margins (`guard_band_ns` 0.05, `reroute_spread_ns`
0, `prediction_margin_ns` 0.002), given as `AEAD_REPAIR_CONFIG`. Its other keys are the current ones, among them
`cap_scale` and `change_error_ns` 0.00001, which the first calibration did not have. Every run used 4 threads of a
machine loaded to about 12 by a full-size run, and signoff `-j 4`.

| Step | Command | Result | Time |
|---|---|---|---|
| calibration repair | `make repair-aead-small AEAD_ROUNDS=2 AEAD_THREADS=4 AEAD_REPAIR_CONFIG=...` | round 1: 1,062 windows, 1,061 routed in one ECO (detailed route 310 s, violations 869, 331, 368, 2, 0), committed with no window named. Round 2 rejected the last window in three prediction passes. Exit 1 with 2 `TIMING` residuals, in the window of the first calibration | 8 min 22 s, 1.8 GB |
| unedited reroute | `make reroute-aead-small` | the repair's 1,028 nets, 0 violations left, ECO 308 s, 10,999 markers | about 5 min |
| judges | `make judge-aead-small-{start,reroute,repair} AEAD_CHECKS=timing` | `slack` fails on all three, because the start misses setup at slow | 52 to 56 s each |
| tool's timing | `tools/scene_timing.tcl` on start, reroute and repair, then `tools/reroute_spread.tcl` | `spread_second.txt` | 10 s a database |
| endpoints | `sta_endpoints.py` on signoff's `sta.tsv` of each scene, then `slack_spread.py` | `endpoint_spread_second.tsv` | seconds |

`tools/correlate.tcl` compared the tool with signoff on the start and the calibration repair, endpoint by endpoint.
Every endpoint agrees at every scene (largest difference 0.0 ps), and the change error within the band is 0.002 ps,
so on this block the tool now measures what signoff measures.

### Figures

The prediction's error in round 1 (`report.json`, `calibration`), in ps:

| Scene | First: median, 95th percentile, worst | Second: median, 95th percentile, worst |
|---|---|---|
| func/slow | 9.5, 44.5, 96.3 | 9.4, 35.5, 106.3 |
| func/typical | 7.1, 28.0, 61.1 | 6.3, 20.1, 60.9 |
| func/fast | 5.9, 16.9, 54.1 | 4.3, 12.4, 50.1 |
| sinks | 2,709 | 2,710 |

The worst error at slow rose by 10 ps (10%), close to what the unscaled estimate against the scaled measurement
allows (12%). The median and the 95th percentile fell at every corner, typical too, whose capacitance is not scaled.
That fall was not traced. The repairs differ in the tool between the two runs (rounds as transactions, the port
budgets' reference register), and in their moves (flip 132, shift 236 and push 34 in round 1's solve, against 130, 234 and 32).

The unedited reroute against the start, as the tool and signoff measure each (`spread_second.txt`). Hold is unchanged
at every corner, and setup gains 0.1 to 0.2 ps at typical and fast.

| Slow corner | Start | Reroute | Loss, tool | Loss, signoff |
|---|---|---|---|---|
| setup WNS (ns) | -0.3048 | -0.3053 | 0.5 ps | 0.455 ps |
| setup TNS (ns) | -1.576 | -1.579 | 3.0 ps | 3.0 ps |

```
reroute_spread: tool's largest loss 0.0030 ns (setup_tns_ns at func/slow), so reroute_spread_ns 0.0030
reroute_spread: signoff's largest loss 0.003000 ns (setup_tns_ns at func/slow)
```

Endpoint by endpoint at the slow corner, by signoff (ps). The first calibration's lists were timed again with
`endpoint_slack.tcl` from signoff's SPEF, and the second's are signoff's own `sta.tsv` lines. Both give signoff's
worst slack.

| Against the start | Reroute setup | Reroute hold | Repair setup | Repair hold |
|---|---|---|---|---|
| endpoints changed (first / second) | 3,652 / 3,625 | 2,749 / 2,736 | 3,697 / 3,663 | 2,822 / 2,850 |
| 95th percentile of the change | 21.9 / 17.6 | 15.6 / 15.8 | 41.3 / 32.0 | 14.2 / 12.9 |
| largest loss | 31.6 / 31.6 | 21.7 / 21.7 | 36.0 / 37.9 | 51.7 / 51.7 |
| largest gain | 39.5 / 39.5 | 18.1 / 14.3 | 106.8 / 106.8 | 25.8 / 25.8 |

The calibration repair ends at setup WNS -0.2945 ns and TNS -1.525 ns at slow by signoff (start -0.3048 and -1.576),
with hold unchanged and setup at typical and fast above the start.

### Runs with the new values

The rule applied to the calibration run alone puts `guard_band_ns` at 0.11 ns. The repair was then run with 0.11 and
with 0.13 (`bin/abutfix repair` on the same start, 2 rounds, 4 threads, into separate folders). A wider band puts
a penalty on more cells, so the solve chose other moves, 33 more nets were rerouted, and the prediction's worst
error moved with the batch:

| Run | `guard_band_ns` | Moves applied (flip, shift, push) | Rerouted nets | Error at slow: median, 95th percentile, worst | Worst at typical, fast | Setup WNS, TNS at slow (tool) | Time |
|---|---|---|---|---|---|---|---|
| calibration | 0.05 | 132, 234, 34 | 1,028 | 9.4, 35.5, 106.3 ps | 60.9, 50.1 ps | -0.2945, -1.5248 ns | 8 min 22 s |
| new values | 0.11 | 133, 241, 38 | 1,061 | 9.6, 38.0, 122.2 ps | 61.2, 39.8 ps | -0.2964, -1.5397 ns | 8 min 21 s |
| new values | 0.13 | 133, 240, 37 | 1,061 | 10.1, 37.5, 120.7 ps | 62.0, 39.8 ps | -0.2963, -1.5389 ns | 7 min 38 s |

Each run committed round 1 with no window named and left the same two `TIMING` residuals, and each is above the
start in the tool's timing, which agrees with signoff's. With 0.11 the worst error (122.2 ps) lay above the band, so
that value would contradict its own rule. With 0.13 the worst error of the run stayed below the band.

### Values

| Setting | First calibration | Second calibration | Derivation |
|---|---|---|---|
| `guard_band_ns` | 0.1 | 0.13 | the smallest 10 ps step above the prediction's worst error in all three runs (106.3, 122.2 and 120.7 ps at slow). It also covers the repair's largest endpoint loss, 51.7 ps of hold at slow |
| `prediction_margin_ns` | 0.01 | 0.01, unchanged | the calibration run's median error at slow, 9.4 ps, rounded up. The runs with wider margins gave 9.6 and 10.1 ps |
| `reroute_spread_ns` | 0.003 | 0.003, unchanged | the largest loss of worst or total slack at any scene from the start to the unedited reroute: setup TNS at slow, 3.0 ps by signoff and by the tool |

`make correlate-aead` was run again on the engine's start and release repair (the release chain's kept databases,
read in place, with signoff's output in this build folder) to check `change_error_ns` against the wider band, which it only reads: 0.002 ps within 130 ps, within the
limit of 0.01 ps. The engine's figures set no margin.

### What was not run or is open

* The runs with 0.11 and 0.13 were not rerouted or judged by signoff. Their slack figures are the tool's own, which
  agree with signoff's on the calibration repair endpoint by endpoint.
* No replay, baseline, bars or kit DRC ran in this calibration, because none of them bears on the three figures.
  The judges ran the timing check only.
* The guard band rests on three batches, whose worst errors spread over 16 ps. A fourth batch can exceed 130 ps. The
  engine's release repair, with the old timing, had a worst error of 294.6 ps at slow, so the band does not bound the
  error of a full-size batch either (known issue 3 of the README).
* The prediction's median is close to the margin (10.1 ps with the new values). The margin was not raised, because
  it is a loss allowance and a higher value would let more loss through.
* The calibration start still fails setup at slow, as in the first calibration.
* The fall of the median and 95th percentile between the two calibrations was not traced.

## Files

| File | What it holds |
|---|---|
| `bars.txt` | `make bars-aead-small` on the four judgements, with the whole-die DRC comparison |
| `endpoint_slack.tcl` | endpoint setup and hold slack of a judged layout, with signoff's SPEF |
| `slack_spread.py` | the change of endpoint slack between two such lists |
| `endpoint_spread.tsv` | generated by `slack_spread.py`: reroute, repair and baseline against the start at each corner |
| `metal1_density.py` | Metal1 density of a whole layout, measured as the flow deck's `M1.j/k` does |
| `sta_endpoints.py` | endpoint setup and hold slack of one scene from signoff's `sta.tsv`, in the form that `slack_spread.py` reads |
| `endpoint_spread_second.tsv` | generated by `slack_spread.py` from `sta_endpoints.py` lists: the second calibration's reroute and repair against the start |
| `spread_second.txt` | `tools/reroute_spread.tcl` on the second calibration's start and reroute, by the tool and by signoff |
