# Link controller release chain

`make release-linkctl-full` runs the whole full-size chain from an empty `build/`: the start through the stock flow,
then the baseline, the start's judgement and the repair side by side, then the unedited reroute and the replay, the
judgements in fresh signoff processes, the bars, the placement pictures and the stock DRC by place. Each step's time
and status go to `build/release/times.tsv`. The first four attempts below stopped in the start's flow on
the packed floorplan (6 um SRAM channels, placement density 1.0 or 0.95). The fifth, on the first start's floorplan
(10 um channels, density 0.68), ran to its end and is the release run.

The first two attempts ran in a fresh clone under `/var/cache/saverne-dfm/release`, with `build/` empty, on 12 threads of a
machine that other runs shared (load 15 to 35 on 15 cores).

## First attempt: repair of every endpoint below the margin

Commit `517f8d3`. Synthesis, floorplan and placement took 18 minutes. Repair after the clock tree, with the 30 ps setup
margin and every endpoint below it (`TNS_END_PERCENT` at its default of 100), had to work through 1,236 endpoints:

```
[INFO RSZ-0094] Found 1236 endpoints with setup violations.
[INFO RSZ-0099] Repairing 1236 out of 1236 (100.00%) violating endpoints...
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -126.027 |    -6801.3 |   -12601.4 |   1236 |
     370* |       0 |     290 |       58 |      2 |    14 |    +0.1% |   -2.255 |       -7.9 |       -8.8 |   1236 |
```

After 70 minutes and 370 passes, at about three passes a minute, it was stopped. Run C's repair after the tree had
taken 47 minutes on its 10 um channels. The fix was to repair the worst 5% of the endpoints below the margin
(`TNS_END_PERCENT = 5`, commit `34c780f`), which keeps the margin for the worst paths.

## Second attempt: detailed placement after hold repair

Commit `34c780f`, moved to `90cd520` while the start ran (none of the start's inputs differ between the two). Setup
repair after the tree now covered 22 of 440 endpoints and ended at +15.3 ps against the margin after 422 passes. Hold
repair then inserted 2,761 buffers for 766 endpoints (run C: 954 for 408), and the detailed placement that follows
failed:

```
[INFO RSZ-0046] Found 766 endpoints with hold violations.
[INFO RSZ-0032] Inserted 2761 hold buffers.
Took 3102 seconds: repair_timing -setup_margin 30 -hold_margin 20 -repair_tns 5 -verbose
[INFO DPL-0034] Detailed placement failed on the following 49 instances:
[ERROR DPL-0036] Detailed placement failed.
```

The 49 cells are hold buffers, flip-flops of the receive frame and two clock buffers. The floorplan trials had
inserted 2,300 to 2,900 hold buffers at density 1.0 without this failure, but they ran hold repair alone, without the
setup repair's 82 buffers and 1,087 resized cells. The rows of the 6 um channels have no room left for them.

| Stage | Time |
|---|---|
| synthesis | 2 min 33 s |
| floorplan | 2 min 51 s |
| placement | 12 min 41 s |
| clock tree and repair, to the failure | 51 min 42 s |

## Third attempt: density 0.95, two repair rounds

Commit `f9451cf` places the full configuration at density 0.95 and runs two repair rounds (`RELEASE_ROUNDS = 2`),
since the guide check fix lets a second round take back windows (run record *Full-size link controller repair*,
run 5). It was started from a fresh clone with `build/` empty on a machine that was otherwise idle, on 12 threads,
while CI ran beside it.

Synthesis, floorplan, placement and the clock tree stage passed in 19 minutes, and global routing then stopped with
congestion:

```
Total          1821405        417030           22.90%             8 /  8 / 268
[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 1%
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

The congestion report lists 244 global routing cells over capacity, by 2 or 3 tracks on capacities of 19 to 25, all
between x 100 and 140 um and y 20 and 60 um. Their nets are the SRAM data (`receive_data`, `lane_tx_data`,
`lane_rx_data`) and the logic packed beside them, so the dense channels leave too few tracks for the nets that leave
the SRAM pins. The flow's default layer adjustment of 25% was kept; no further attempt was run. A wider channel or a
placement blockage beside the pins would trade packed rows for tracks, and a lower layer adjustment would hand the
overflow to the detailed router, so the choice is open.


## Fourth attempt: 15% of the tracks reserved in global routing

Commit `257b987` gives global routing alone a track reservation of 15% in place of the platform's 25% (a
`PRE_GLOBAL_ROUTE_TCL` hook), so that the placement is spread as before and the detailed router takes the extra
tracks. It ran from a fresh clone with `build/` empty on 12 threads, beside CI and a three-thread trial of the
same start at 10%.

Global routing now passed with no overflow, but the start did not finish. The hold repair after the tree put 2,791
buffers on 939 endpoints, and the detailed placement that follows it in the clock tree hook displaced the packed
channel cells by up to 42 um:

```
total displacement      39143.7 u
max displacement           42.2 u
original HPWL          139003.9 u
legalized HPWL         185851.0 u
delta HPWL                   34 %
```

At global route the estimate then put the slowest path 444 ps below the 30 ps setup margin, on the receive frame
registers, and the repair there took 39 minutes (188 buffers, 1,346 resized cells) to come within 8 ps of the margin.
Its legalization moved cells by up to 30.6 um again and lengthened the wires by another 9%, and
`global_route -end_incremental` then routed the changed nets single-threaded in FastRoute's maze router for 80 minutes
without an end, when the run was stopped.

| Stage | Time |
|---|---|
| synthesis, floorplan, placement | 8 min 21 s |
| clock tree and its repair | 10 min 53 s |
| global route and its repair, to the stop | 2 h 13 min |

The three-thread trial at 10% was stopped at the start of global routing once the 15% run had routed without
overflow.

## Decision after four attempts

The packed floorplan failed the stock flow three different ways, each attempt aimed at the cause of the one before:
detailed placement at density 1.0, global-route overflow at 0.95, and the legalization after repair at 0.95 with the
lower track reservation. The rows beside the SRAMs can only be packed by drawing the logic against them, and the
stock repair steps then have no room for their buffers there. The block returns to the first start's floorplan
(10 um channels, density 0.68) in commit `9b6aee0`, and the packed macro-side rows stay open. Their best figure comes from the trials through the
clock tree, about 60 flagged abutments beside an SRAM at density 1.0 against about 100 asked for (run record *Packed
macro-side rows: floorplan trials of the full link controller*), and no routed start holds them.

## Fifth attempt: the release run

Commit `9b6aee0`, from a fresh clone with `build/` empty, on 12 threads, with the deck of SHA-256 `c6076215…d385c`
and the pair table of SHA-256 `f5a17a57…6ec11ff`. The chain ran to its end in 2 h 5 min.
signoff's crossings, structure, rtl, gatesim and mutants checks ran on the start beside it, on 2 threads.

| Step | Seconds | Status |
|---|---|---|
| start (stock flow, run D) | 3,453 | 0 |
| baseline, start's judgement and repair, side by side | 1,996 | 0 |
| unedited reroute and replay, side by side | 1,022 | 0 |
| judgements of reroute, repair, baseline and replay | 580 | 0 |
| bars | 0 | 2 (4 bars fail) |
| placement pictures | 4 | 0 |
| stock DRC by place on the whole die | 421 | 2 (new markers) |

`times.tsv` is the chain's own table, and `bars.txt` the comparison's full output.

### Repair

The start (run D, run record *Link controller start*) has 2,054 deck markers on 2,033 weakpoints, all in the table,
12 packed segments holding 1 weakpoint, 9 of them beside an SRAM. One round cleared them all. The prediction dropped
no window, no window lost timing beyond its allowance, and the router left no violation, so the second round that
`RELEASE_ROUNDS = 2` allowed did not run.

```
Round 1
  windows          1414
  matches_in       2033
  matches_out      0
  moves            flip 600 shift 890 swap 0 evict 0 push 111 fill 6680
  taken_back       0
  router_violations 0
  rerouted_nets    4240
  calibration      func/slow sinks=24406 median_error_ns=0.0030 p95_error_ns=0.0149 worst_error_ns=0.0464
  seconds          solve 62.9 predict 89.4 eco 617.6 check 51.3 total 828.0
Final
  deck_matches     0
  residuals        none
```

The repair took 14 min 53 s (peak 14.6 GB), of which the ECO's detailed route took 10 min 5 s. The unedited reroute
and the replay took about 17 minutes each.

### Bars

33 of 37 bar lines pass. Every setup line passes, at SS with 4.7 ps gained over the start. Three hold lines fail,
and the stock-rule count in the sampled windows rises:

```
PASS  weakpoints               0 markers of asap7_abutment on the repair (start 2054)
PASS  setup_wns func/SS        repair 0.0080, limit 0.0033 (start 0.0033, reroute 0.0060, noise 0.0000), repair - reroute +0.0020 ns
FAIL  hold_wns func/FF         repair 0.0108, limit 0.0118 (start 0.0118, reroute 0.0118, noise 0.0000), repair - reroute -0.0010 ns
FAIL  hold_wns func/TT         repair 0.0206, limit 0.0207 (start 0.0207, reroute 0.0215, noise 0.0000), repair - reroute -0.0009 ns
FAIL  hold_wns loopback/FF     repair 0.0108, limit 0.0118 (start 0.0118, reroute 0.0118, noise 0.0000), repair - reroute -0.0010 ns
FAIL  rules/drc                58 markers that the start lacks, the deck ran on 36 of the die's 169 windows; --seed draws others: 8 more M1.S.2 (stock rule, 184 against 176); 26 more M4.S.5 (stock rule, 164 against 138); 24 more V5.M6.AUX.2 (stock rule, 930 against 906)
PASS  wirelength               repair 175275.7 um, at most 179012.9 (start 175502.9) and below baseline 175391.4; reroute 175253.2
33 passed, 4 failed
```

The repair's own timing saw the same hold losses at TT and FF (func/fast 10.8 against 11.8 ps) but found no window
whose moved pins lie on the nets of the lost paths, so nothing was taken back. Which moves cost the 1 ps was not
traced.

signoff passed every check that it ran on the repair (timing, routing, drc, lvs, placement, frozen, equiv, 14
groups), and on the replay against the repair (frozen, routing, drc), where no cell moved and 16 nets were wired
differently. The baseline passed frozen (1,896 cells moved, every clock-tree, tap, end and dont-touch cell locked),
with 714 of its 2,054 markers left.

The flow's KLayout deck on the wire and via layers of the whole die, compared by rule and place:

| Layout | New against the start | Gone | New `M4.S.3`, `M4.S.4` |
|---|---|---|---|
| unedited reroute | 318 | 374 | 15, 2 |
| repair | 680 | 553 | 8, 0 |
| baseline | 577 | 495 | not read |
| repair against the reroute | 601 | 418 | not read |

Most new markers are `M4.S.5` (340) and `V5.M6.AUX.2` (328) on the rerouted nets.

### Against runs 2 and 4

Runs 2 and 4 repaired run C in one round (run record *Full-size link controller repair*). Run C and run D differ, so
losses are taken against each run's own start.

| Figure | Run 2 (run C) | Run 4 (run C) | Release (run D) |
|---|---|---|---|
| weakpoints | 1,915 markers to 0 | 1,915 markers to 0 | 2,054 markers to 0 |
| setup WNS at SS, start / reroute / repair | +23.0 / +24.0 / +15.1 ps | +23.0 / +19.9 / +20.6 ps | +3.3 / +6.0 / +8.0 ps |
| setup and hold lines failed | 6 setup, 1 hold | 0 setup, 5 hold by 0.01 to 0.4 ps | 0 setup, 3 hold by 0.1 to 1.0 ps |
| bar lines passed | 28 of 37 | 31 of 37 | 33 of 37 |
| wirelength against the start | +0.04% | -0.108% | -0.129% |
| stock markers by place, new / gone | 1,430 / 1,316 | 750 / 597 | 680 / 553 |
| nets with new wires (signoff frozen) | 18,211 | 4,883 | 4,324 |
| repair time | 57 min | 41 min (14 threads, loaded machine) | 15 min (12 threads) |

### What failed or went unchecked

* The timing bar fails on three hold lines, and the rules bar on the stock-rule markers (README known issues 1, 2
  and 5).
* The packed macro-side rows are not shown: the start holds 1 weakpoint in a packed segment, and no cell was
  evicted (README known issue 6).
* The whole-die comparison reads the wire and via layers only, as before.
* The chain took the whole machine for its start and repair, but signoff's checks of the start shared it during the
  repair and the judgements, so the times are those of a lightly loaded machine.

![placement of the repair](placement_repair.png)

`placement_repair.png` and `placement_baseline.png` were drawn by the chain from the repair's and the baseline's
databases with `runs/linkctl-start/placement_image.tcl`.
