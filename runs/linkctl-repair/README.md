# Full-size link controller repair

abutfix ran on the frozen start of the link controller (run record *Link controller start*, run C, database SHA-256
`d56edc0c…780e`) in five runs. Deck SHA-256 `c6076215…d385c`, pair table SHA-256 `f5a17a57…ec11ff`, configuration
`blocks/linkctl/abutfix.cfg` (14 threads, guard band 50 ps). The machine was shared with the baseline, signoff, CI
and flow runs throughout, at a load of 13 to 35 on 15 cores.

* Run 1 is `make repair-linkctl` and `make reroute-linkctl` from commit `22e5ab0`.
* Run 2 is the same from commit `f2ef3e4`, after the cause of run 1's setup loss was found. It takes each cell's
  slack as the worst over every pin of the nets on its pins, and weighs 1 ps of shortfall below the guard band like
  2 sites of shift (timing weight 1000 per ns, 100 before).
* Run 3 is `make repair-linkctl LINKCTL_ROUNDS=2` from commit `67f2c0c`: the batch timing prediction and the timing
  take-back, six scenes (typical included), and the capped, timed ECO, which still analysed pin access over the whole
  die. It was not judged by signoff; its figures are abutfix's own.
* Run 4 is `make repair-linkctl LINKCTL_ROUNDS=1 LINKCTL_REPAIR=build/repair/run4` and the rest of `make
  release-linkctl` from commit `3c61e8e`, whose ECO clears the moved cells' pin access points instead (run record
  *ECO footprint on the reduced link controller*). A first attempt with two rounds was stopped in its second round
  (below).

Runs 1 and 2 were judged by `signoff run signoff/linkctl_eco.toml --only timing,routing,drc,lvs,placement,frozen,equiv`
with `-D run=repair` and `-D run=reroute`, the start without `frozen`, and compared with `tools/compare_bars.tcl`
against the start and the first baseline (run record *Full-size link controller baseline*). Run 1's folders were
renamed before run 2 started, so its bars were printed by calling `compare_bars.tcl` on them by name
(`bars_run1.txt`).

## Run 5: two rounds after the guide check fix

Run 5 is `bin/abutfix repair` with two rounds on run C (the start of runs 1 to 4), from the working tree that became
commit `90cd520` before that commit's placement check was added: its ECO gives a moved pin that stays in its old
global routing cell new guides (specification, ECO). It ran on 6 threads of a machine that other runs shared.

| Figure (abutfix's own timing) | Start | Run 4, one round | Run 5, after round 2 |
|---|---|---|---|
| setup WNS, SS / TT / FF (ps) | +23.0 / +155.8 / +213.1 | +20.6 / +156.0 / +213.3 | +25.4 / +155.9 / +213.2 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +16.7 / +12.8 | +14.1 / +16.4 / +12.6 | +14.2 / +16.6 / +12.8 |
| wirelength, abutfix's count (um) | 171,782.1 | 171,596.3 | 171,592.0 |
| ECO time (s) | | 1,688 | 3,553 and 2,366 |

Round 1 solved as run 4 did and left 9 windows over their limit; round 2 took them back and solved them again. One
moved pin (`_40983_`, the cell that stopped run 4's first two-round attempt) was given new guides by the fix, and the
batch passed the guide check. The run ended with 0 deck markers and an empty residual list, in 1 h 55 min. Each ECO
still ran the detailed router over the whole die (known issue *The detailed router sweeps the whole die*), and the
shared machine made round 1's ECO twice as long as run 4's.

What failed or was not checked: run 5's unedited reroute and its signoff judgement were started but stopped when the
machine was shut down, and the machine that held its output was then replaced, so its report file, its reroute and its judgement
are lost. The figures above were read from its report before that; no bar line exists for run 5, and the timing bar
is not claimed from it. The loopback mode's figures were not carried over from the report.

## Runs 3 and 4: prediction, take-back and the narrower ECO

Both runs solved the same 1,318 windows (593 flips, 1,218 shifts, 2 swaps, 182 pushes, 5,994 fill changes, no
eviction) and predicted no window over its allowance in round 1. The start's packed segments, as the run report counts
them, are 11, with 3 weakpoints, and all lie within 3 um of an SRAM.

| Figure (abutfix's own timing) | Start | Run 3, round 1 | Run 3, round 2 | Run 4, round 1 |
|---|---|---|---|---|
| setup WNS, SS / TT / FF (ps) | +23.0 / +155.8 / +213.1 | +9.6 / +150.4 / +207.1 | +20.1 / +150.5 / +207.3 | +20.6 / +156.0 / +213.3 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +16.7 / +12.8 | +15.0 / +17.3 / +13.3 | +15.1 / +17.4 / +13.6 | +14.1 / +16.4 / +12.6 |
| hold WNS, TT / FF, loopback (ps) | +29.7 / +19.3 | +29.7 / +18.5 | +29.7 / +18.3 | +29.7 / +19.4 |
| router violations after iterations 0, 1, 2, ... | | 7,371, 651, 307, 2, 0 | 7,444, 547, 275, 2, 0 | 7,480, 308, 190, 5, 0 |
| nets destroyed / nets with new wires (DEF) | | 4,812 / | 172 / 19,662 after both rounds | 4,812 / 4,882 |
| wirelength, abutfix's count (um) | 171,782.1 | 171,764.1 | 171,788.6 | see below |
| ECO time (s) | | 1,979 | 2,039 | 1,688 |
| windows taken back for timing | | 19, at all six scenes | 5, left in place | 9, at SS, TT and FF |

In run 3 the take-back worked as the specification describes. Round 1 lost 13.4 ps of setup at SS, and took back 19
windows whose moved pins lay on nets of the lost paths. Round 2 moved those cells back and applied the next-best
states of 24 windows (3 changed and 1 dropped by the prediction), which recovered SS to +20.1 ps, and listed 2
weakpoints as `TIMING` (two deck markers left). TT and FF setup stayed 5 to 6 ps down, because the loss came from
wiring that the router had changed around the moved nets, which no window owns.

Run 4 changes the ECO, not the solve. With the moved cells' access points cleared instead of a whole-die pin access
analysis, the first round gave new wires to 4,882 nets against run 3's 19,662 for the same 4,812 destroyed, cut the
ECO by 291 s (pin access 0.1 s instead of 280 s), and left setup at SS 2.4 ps down instead of 13.4, with TT and FF
setup slightly up and hold within 0.5 ps. A per-net comparison of the DEF puts the moved nets 190 um shorter than on the start and the other
nets 4 um longer.

The first attempt of run 4, with two rounds, took back 9 windows after round 1. In round 2, incremental global routing
left the output pin of `_40983_` (mirrored in round 1, taken back and shifted in round 2) outside its net's guides,
so the guide check stopped the batch, which was split, and each half that passed the check began a whole-die detailed
route. The pin moved from x 75.780-75.825 um into the next global routing cell (76.077-76.122 um, the
guides ending at 75.810 um), and the net kept its round-1 guides. A replay of that round's ECO job in which a miss led
to a whole-die access analysis, each owner moved a site and back, and a second incremental global route left the same
pin outside, so that variant was dropped. The attempt was stopped and repeated with one round. The cause of the missed
guide is not found.

Calibration of the prediction, over the sinks of the rerouted nets of run 3 (abutfix's `calibration`):

| Round, scene | Sinks | Median error (ps) | 95th percentile (ps) | Worst (ps) |
|---|---|---|---|---|
| 1, func/slow | 25,488 | 3.7 | 13.5 | 66.5 |
| 1, func/typical | 25,488 | 3.3 | 14.3 | 69.8 |
| 1, func/fast | 25,488 | 3.1 | 15.3 | 75.9 |
| 2, func/slow | 992 | 2.5 | 15.1 | 34.9 |
| 2, func/fast | 992 | 2.2 | 17.5 | 37.0 |

The loopback rows repeat the func rows within 0.1 ps. `report_run3.txt` is run 3's report.

### Run 4, judged

Run 4's one round cleared all 1,915 markers with no residual line, no router violation, and 9 windows over their
limit left in place (at SS, TT and FF in func and SS in loopback). `make judge-linkctl-repair` judged it in a fresh
signoff process: every check passes (drc with the own deck, routing, lvs, placement, frozen, equiv, timing).

| Figure (signoff) | Start | Run 4 | Run 2 | Legal baseline |
|---|---|---|---|---|
| deck markers (`m1_tip`) | 1,915 | 0 | 0 | 374 |
| setup WNS, SS / TT / FF (ps) | +23.0 / +155.8 / +212.5 | +20.6 / +155.9 / +212.8 | +15.1 / +155.4 / +211.6 | +19.4 / +155.5 / +211.8 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +17.5 / +13.4 | +14.1 / +17.2 / +13.2 | +15.5 / +17.9 / +14.0 | +14.2 / +17.4 / +13.4 |
| hold WNS, TT / FF, loopback (ps) | +29.7 / +19.3 | +29.7 / +19.4 | +29.7 / +18.2 | +29.7 / +19.5 |
| setup and hold TNS, every scene | 0 | 0 | 0 | 0 |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| wirelength (um) | 171,803.1 | 171,617.2 (-0.108%) | 171,875.4 (+0.04%) | 171,743.9 (-0.034%) |
| vias | 326,266 | 323,651 | 327,150 | 324,483 |
| cells moved, nets with new wires (`frozen`) | | 1,813, 4,883 | 1,818, 18,211 | 2,422, 6,325 |
| stock-rule DRC markers, sampled windows | 12,002 | 12,055 | 12,021 | 12,028 |
| wire-layer stock markers by place, new / gone (`make drc-linkctl`) | | 750 / 597 | 1,430 / 1,316 | 593 / 513 |

| Step of run 4 | Seconds |
|---|---|
| stream, deck and six timing scenes of the start, in parallel | 125 |
| pin access analysis of the windows' cells | 44 |
| solve (1,318 windows) | 203 |
| prediction (six scenes, one pass) | 297 |
| ECO: edit 3.5, clearing access points 0.1, global route 3.4, guide check 2.3, detailed route 1,710, metal fill 8.6, write 2.2 | 1,741 |
| closing stream, deck and six timing scenes | 91 |
| total (wall clock, 14 threads, load about 25) | 2,489 (41 min 29 s) |

The calibration of its prediction over 25,488 sinks gave a median error of 2.7 to 3.4 ps, a 95th percentile of 16.0
to 16.7 ps and a worst of 62 to 72 ps. `report.txt` is run 4's report, and `placement.png` its placement.

### Run 4's unedited reroute and bars

`make reroute-linkctl` rerouted exactly the 4,812 nets of run 4's `rerouted_nets.txt` with no move, through the
same ECO. Unlike the reroutes of runs 1 and 2, which analysed pin access over the whole die first and reproduced the
start's wiring on all but 417 nets, this one lets the detailed router analyse access itself and gave new wires to
3,394 nets (signoff `frozen`); it shortened the wires to 171,587.4 um and moved setup at SS by -3.1 ps. That is the
noise of the bars now, and it comes from exactly the repair's nets, as the specification asks.

| Figure (signoff) | Start | Unedited reroute | Run 4 |
|---|---|---|---|
| setup WNS, SS / TT / FF (ps) | +23.0 / +155.8 / +212.5 | +19.9 / +154.9 / +211.8 | +20.6 / +155.9 / +212.8 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +17.5 / +13.4 | +14.4 / +17.3 / +13.5 | +14.1 / +17.2 / +13.2 |
| hold WNS, FF, loopback (ps) | +19.3 | +19.0 | +19.4 |
| wirelength (um) | 171,803.1 | 171,587.4 | 171,617.2 |
| stock-rule DRC markers, sampled windows | 12,002 | 11,995 | 12,055 |

`make bars-linkctl` passes 31 of 37 lines (`bars_run4.txt`). Setup passes at every scene; the repair is 0.7 to 1.0 ps
better than its reroute. Five hold lines fail by 0.01 to 0.4 ps against the reroute, and the rules line fails on the
stock-rule marker count in the sampled windows:

    PASS  setup_wns func/SS        repair 0.0205, limit 0.0199 (start 0.0230, reroute 0.0199, noise 0.0031), repair - reroute +0.0007 ns
    FAIL  hold_wns func/FF         repair 0.0132, limit 0.0134 (start 0.0134, reroute 0.0135, noise 0.0000), repair - reroute -0.0004 ns
    FAIL  hold_wns func/SS         repair 0.0141, limit 0.0144 (start 0.0146, reroute 0.0144, noise 0.0002), repair - reroute -0.0003 ns
    FAIL  hold_wns func/TT         repair 0.0172, limit 0.0173 (start 0.0175, reroute 0.0173, noise 0.0001), repair - reroute -0.0001 ns
    FAIL  hold_wns loopback/SS     repair 0.0141, limit 0.0144 (start 0.0146, reroute 0.0144, noise 0.0002), repair - reroute -0.0003 ns
    FAIL  hold_wns loopback/TT     repair 0.0297, limit 0.0297 (start 0.0297, reroute 0.0297, noise 0.0000), repair - reroute -0.0000 ns
    FAIL  rules/drc                4 markers that the start lacks, the deck ran on 36 of the die's 169 windows; ...
    PASS  wirelength               repair 171617.2 um, at most 175239.1 (start 171803.1) and below baseline 171743.9; reroute 171587.4

The wirelength bar passes against the legal baseline. The repair's wires are 29.8 um longer than its own reroute's,
so most of the gain over the start comes from rerouting the nets, not from the moves.

`make replay-linkctl` replayed run 4's change list (1,813 moves, 2,575 fill removals, 3,419 fill insertions): every
component where the repair put it, router check and deck clean, 10 of 36,707 nets wired differently from the repair
(DEF comparison), 171,596.7 um by abutfix's count against the repair's 171,596.3. Its signoff run against the repair
(`make judge-linkctl-replay`) passes frozen, routing and drc: 0 cells moved and 11 nets with other wires against the
repair, 171,617.6 um of wire against 171,617.2, and the same 12,055 stock-rule markers in the sampled windows.

### What failed or was not checked (runs 3 and 4)

* Timing: hold at SS, TT and FF lost up to 0.4 ps more than the reroute. The prediction sees no such loss, and the
  take-back of run 4's one round could not apply.
* A second round with the new ECO stops at the guide check (above), so runs 3 and 4 differ in ECO as well as rounds.
* Rules: stock-rule markers by place, 750 new and 597 gone against the start on the wire layers (run 2: 1,430 and
  1,316; legal baseline: 593 and 513; `make drc-linkctl`, reports in `build/drc/linkctl_wires/`). The unedited
  reroute of run 4 was not compared by place.
* Run 3 was not judged by signoff, and its reroute was not run.
* The machine was loaded throughout (load 13 to 42 on 15 cores), so every time above is longer than on an idle
  machine.

## Runs 1 and 2

### Result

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

#### Bars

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

Run 2 passed 28 of 37 (`bars_run2.txt`, from `make bars-linkctl`):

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

### Why setup was lost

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

### Times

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

### What failed or was not checked (runs 1 and 2)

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
