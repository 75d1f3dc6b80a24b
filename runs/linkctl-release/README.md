# Link controller release chain

`make release-linkctl-full` runs the whole full-size chain from an empty `build/`: the start through the stock flow,
then the baseline, the start's judgement and the repair side by side, then the unedited reroute and the replay, the
judgements in fresh signoff processes, the bars, the stock DRC by place and the placement pictures. Each step's time
and status go to `build/release/times.tsv`. The chain has not yet run to its end: both attempts below stopped in the
clock tree stage of the new packed floorplan (6 um SRAM channels, placement density 1.0), so no release figures exist
and the tool's release is not tagged.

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

## What is open

* No start on the packed floorplan exists, so the chain's baseline, repair, reroute, replay, judgements and bars
  have not run, and the packed macro-side rows have not been shown at full size.
* The floorplan record names density 0.95 as the fallback, with about 35 flagged abutments beside an SRAM in trials
  after the clock tree. A start at 0.95 was begun after the second attempt in a separate clone, and was lost with its
  machine, which was replaced before it was read.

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

