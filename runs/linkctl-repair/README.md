# Full-size link controller repair

abutfix ran twice on the frozen start of the link controller (run record *Link controller start*, run C, database
SHA-256 `d56edc0c…780e`), each time followed by the unedited reroute of its own net set and by signoff in fresh
processes. Deck SHA-256 `c6076215…d385c`, pair table SHA-256 `f5a17a57…ec11ff`, configuration
`blocks/linkctl/abutfix.cfg` (14 threads, guard band 50 ps). The machine was shared with the baseline, signoff and
CI, with a load of 30 to 35 on 15 cores for most of both runs.

* Run 1 is `make repair-linkctl` and `make reroute-linkctl` from commit `22e5ab0`.
* Run 2 is the same from commit `f2ef3e4`, after the cause of run 1's setup loss was found. It takes each cell's
  slack as the worst over every pin of the nets on its pins, and weighs 1 ps of shortfall below the guard band like
  2 sites of shift (timing weight 1000 per ns, 100 before).

Both were judged by `signoff run signoff/linkctl_eco.toml --only timing,routing,drc,lvs,placement,frozen,equiv` with
`-D run=repair` and `-D run=reroute`, the start without `frozen`, and compared with `tools/compare_bars.tcl` against
the start and the baseline (run record *Full-size link controller baseline*). `make judge-linkctl` and `make
bars-linkctl` run the same commands on the folders that the last runs left. Run 1's folders were renamed before run
2 started, so its bars were printed by calling `compare_bars.tcl` on them by name (`bars_run1.txt`).

## Result

Both runs cleared every weakpoint in one round, with no router violation, no residual line and a clean signoff on
drc, routing, lvs, placement, frozen and equiv. Both miss the timing bar, by 7.9 to 8.8 ps of setup at the slow
corner and by at most 1.1 ps elsewhere. They also miss the rules bar on the count of stock-rule DRC markers, and the
wirelength bar, whose limit includes staying below the baseline.

| Figure | Start | Run 1 | Run 2 | Baseline |
|---|---|---|---|---|
| deck markers (`m1_tip`) | 1,915 | 0 | 0 | 369 |
| residual lines | | 0 | 0 | |
| setup WNS, SS, func and loopback (ps) | +23.0 | +14.2 | +15.1 | +18.2 |
| setup WNS, TT / FF (ps) | +155.8 / +212.5 | +156.3 / +212.4 | +155.4 / +211.6 | +155.3 / +212.0 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +17.5 / +13.4 | +15.9 / +17.8 / +13.8 | +15.5 / +17.9 / +14.0 | +14.4 / +17.4 / +13.4 |
| hold WNS, SS / TT / FF, loopback (ps) | +14.6 / +29.7 / +19.3 | +15.9 / +29.6 / +19.0 | +15.5 / +29.7 / +18.2 | +14.4 / +29.6 / +19.5 |
| setup and hold TNS, every scene | 0 | 0 | 0 | 0 |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| stock-rule DRC markers in the sampled windows | 12,002 | 12,016 | 12,021 | 12,023 |
| wirelength (um) | 171,803.1 | 171,815.2 (+0.01%) | 171,875.4 (+0.04%) | 171,691.8 (-0.06%) |
| cells moved, nets with new wires (signoff `frozen`) | | 1,792, 18,162 | 1,818, 18,211 | 2,444, 6,346 |
| frozen, equiv, lvs, placement | | pass | pass | frozen fails |

The unedited reroutes rerouted the same 4,737 (run 1) and 4,829 (run 2) nets with no move. Their wiring is identical
(compared in the DEF), and signoff's `frozen` check counts 417 nets with new wires against the start in each:

| Figure | Start | Reroute of run 1 | Reroute of run 2 |
|---|---|---|---|
| setup WNS, SS (ps) | +23.0 | +24.0 | +24.0 |
| hold WNS, FF, func / loopback (ps) | +13.4 / +19.3 | +13.5 / +19.3 | +13.5 / +19.3 |
| wirelength (um) | 171,803.1 | 171,812.5 | 171,812.5 |
| nets with new wires (signoff `frozen`) | | 417 | 417 |

### Bars

Run 1 passed 29 of 37 bar lines (`bars_run1.txt`):

    PASS  weakpoints               0 markers of asap7_abutment on the repair (start 1915)
    FAIL  setup_wns func/SS        repair 0.0142, limit 0.0230 (start 0.0230, reroute 0.0240, noise 0.0000), repair - reroute -0.0099 ns
    FAIL  setup_wns func/FF        repair 0.2124, limit 0.2125 (start 0.2125, reroute 0.2125, noise 0.0000), repair - reroute -0.0001 ns
    FAIL  hold_wns loopback/FF     repair 0.0190, limit 0.0193 (start 0.0193, reroute 0.0193, noise 0.0000), repair - reroute -0.0003 ns
    FAIL  hold_wns loopback/TT     repair 0.0296, limit 0.0297 (start 0.0297, reroute 0.0297, noise 0.0000), repair - reroute -0.0000 ns
    FAIL  rules/drc                4 markers that the start lacks, ...: 2 more M4.S.3 (stock rule, 11 against 9); 16 more M4.S.5 ...
    PASS  rules/routing            no router marker that the start lacks
    PASS  frozen                   6 items pass
    PASS  equiv                    6 items pass
    FAIL  wirelength               repair 171815.2 um, at most 175239.1 (start 171803.1) and below baseline 171691.8; reroute 171812.5

Run 2 passed 28 of 37 (`bars.txt`, from `make bars-linkctl`):

    PASS  weakpoints               0 markers of asap7_abutment on the repair (start 1915)
    FAIL  setup_wns func/SS        repair 0.0151, limit 0.0230 (start 0.0230, reroute 0.0240, noise 0.0000), repair - reroute -0.0089 ns
    FAIL  setup_wns func/FF        repair 0.2116, limit 0.2125 (start 0.2125, reroute 0.2125, noise 0.0000), repair - reroute -0.0009 ns
    FAIL  setup_wns func/TT        repair 0.1554, limit 0.1558 (start 0.1558, reroute 0.1558, noise 0.0000), repair - reroute -0.0003 ns
    FAIL  hold_wns loopback/FF     repair 0.0182, limit 0.0193 (start 0.0193, reroute 0.0193, noise 0.0000), repair - reroute -0.0011 ns
    FAIL  rules/drc                7 markers that the start lacks, ...: 1 more M1.S.2 (stock rule, 129 against 128); ... 7 more M4.S.3 ...
    PASS  rules/routing            no router marker that the start lacks
    PASS  frozen                   6 items pass
    PASS  equiv                    6 items pass
    FAIL  wirelength               repair 171875.4 um, at most 175239.1 (start 171803.1) and below baseline 171691.8; reroute 171812.5

The loopback lines repeat the func lines at SS, TT and FF.

## Why setup was lost

In run 1 the worst path after the repair ends at `u_transmit.crc[11]`, whose slack fell from 29.2 to 14.2 ps. On it,
the stage of `place7351` (BUFx2, 20 sinks) slowed from 95.2 to 107.4 ps as its net's capacitance rose from 15.69 to
16.29 fF. None of the path's cells moved. Two sinks of that net did: `_36933_` was mirrored, and its own pins had
71 ps of setup slack, and `_37220_` was shifted one site. The ECO destroys and reroutes every net on a moved pin as a
whole, so the net of a cell with slack to spare can carry a path with little. Run 2 therefore takes the worst pin of
every net on a cell's pins as the cell's slack.

In run 2 the worst path ends at `u_transmit.crc[55]` (15.1 ps). Through `_38394_` it had 44.1 ps on the start and now
has 15.1: the stage from `place7520` (BUFx24) to `_38394_` went from 99.0 to 132.8 ps, with the net's load
unchanged (63.0 and 63.2 fF). That net has 74 sinks, of which 4 were moved (three mirrored, one shifted by a site),
and its worst pin had 42.6 ps at the slow corner, so each move carried a penalty of only 7.4 ps of shortfall. The
rerouted tree reached `_38394_` by a longer path. A guard band that is the same for every net does not bound what
rerouting a net of 74 sinks costs.

Neither run's loss shows in the unedited reroute. Without moves, signoff's `frozen` check counts 417 nets with new
wires, against 18,162 in the repair, where the detailed router also reshapes the neighbours of moved pins. The noise
of the bars therefore stays near zero, and the repair's sub-picosecond differences at FF and TT count against it
too.

## Times

| Step | Run 1 (s) | Run 2 (s) |
|---|---|---|
| stream, deck and four timing scenes of the start, in parallel | 92 | 210 |
| pin access | 29 | 29 |
| solve (1,318 windows) | 118 | 177 |
| ECO: pin access, global and detailed route, metal fill | 2,637 | 2,916 |
| closing stream, deck and timing | 117 | 105 |
| total (wall clock) | 2,982 (49 min 50 s) | 3,427 (57 min 17 s) |
| unedited reroute, ECO | 3,251 | 2,794 |

The windows took 586 flips, 1,204 shifts and 2 swaps in run 1, and 592 flips, 1,224 shifts and 2 swaps in run 2,
with about 6,000 fill changes and no eviction. Both runs stayed inside the 60-minute aim on a loaded machine.

## What failed or was not checked

* Timing: setup WNS at SS lost 8.8 ps (run 1) and 7.9 ps (run 2) against a noise of zero. Hold at FF in loopback
  lost 0.3 and 1.1 ps. Batch timing prediction, which would take back the windows whose nets carry the lost paths
  and apply their next-best states, is not built.
* Rules: the stock-rule DRC markers, which signoff does not judge and `compare_bars.tcl` compares by count, rose by
  14 and 19 in the 36 sampled windows. The baseline added 21.
* Wirelength: both runs stay far inside 2% of the start, but not below the baseline, whose reroute shortened the
  wires by 0.06%.
* Signoff did not judge the replay. `make replay-linkctl` replayed run 2's change list (1,818 moves, 2,568 fill
  removals, 3,420 fill insertions) on the start in 3,000 s: router check and deck clean, every one of the 77,942
  components where the repair put it (compared in the DEF), wirelength 171,854.8 um by abutfix's count against the
  repair's 171,854.4, and 71 of 36,707 nets wired differently.
* `report.txt` and `report_run1.txt` are abutfix's reports. `placement.png` (run 2) and `placement_run1.png` show the
  repaired placements, drawn by `runs/linkctl-start/placement_image.tcl`.
