# Link controller release chain

`make release-linkctl-full` runs the whole full-size chain from an empty `build/`: the start through the stock flow,
then the baseline, the start's judgement and the repair side by side, then the unedited reroute and the replay, the
judgements in fresh signoff processes, the bars, the stock DRC by place and the placement pictures. Each step's time
and status go to `build/release/times.tsv`. The first four attempts below stopped in the start's flow on
the packed floorplan (6 um SRAM channels, placement density 1.0 or 0.95), and the fifth runs on the first start's
floorplan (10 um channels, density 0.68).

Both attempts ran in a fresh clone under `/var/cache/saverne-dfm/release`, with `build/` empty, on 12 threads of a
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
