# Full-size link controller baseline

The baseline is what a block owner would do without abutfix: `baseline/whitespace.tcl` inserts one site of
whitespace at each flagged abutment, legalizes again, lets the stock filler step refill the gaps and reroutes with the
same ECO recipe as abutfix (incremental global routing started before any edit). It keeps clock-tree cells, taps, end
cells and dont-touch cells where they are, as the tool must. It ran twice on the frozen start (run record *Link
controller start*, run C, database SHA-256 `d56edc0c…780e`); deck SHA-256 `c6076215…d385c`. The second run is the
baseline that the bars compare with.

## Second run: the legal baseline

The first run's legalization moved 11 clock-tree buffers, so it failed signoff's `frozen` check. The script now reads
the start's libraries and SDC, takes the drivers of the clock network (`sta::find_all_clk_nets`) as clock-tree cells,
and makes every cell that must stay FIRM while `detailed_placement` legalizes, giving each its own status back
afterwards and stopping if one moved. Everything else is as before. It locked 1,266 cells (391 clock-tree cells among
them) and was run as `make baseline-linkctl BASELINE_CORES=6` from commit `8f572f9`, on a machine shared with the
full-size repair, CI and other runs (load 13 to 27 on 15 cores). It was judged by `make judge-linkctl-baseline`
(`signoff run signoff/linkctl_eco.toml -D run=baseline --only timing,routing,drc,lvs,placement,frozen,equiv`) in a
fresh process.

| Figure (signoff) | Start | Legal baseline | First baseline |
|---|---|---|---|
| deck markers (`m1_tip`) | 1,915 | 374 | 369 |
| setup WNS, SS / TT / FF, both modes (ps) | +23.0 / +155.8 / +212.5 | +19.4 / +155.5 / +211.8 | +18.2 / +155.3 / +212.0 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +17.5 / +13.4 | +14.2 / +17.4 / +13.4 | +14.4 / +17.4 / +13.4 |
| hold WNS, SS / TT / FF, loopback (ps) | +14.6 / +29.7 / +19.3 | +14.2 / +29.7 / +19.5 | +14.4 / +29.6 / +19.5 |
| setup and hold TNS, every scene | 0 | 0 | 0 |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| stock-rule DRC markers in the sampled windows | 12,002 | 12,028 | 12,023 |
| wirelength (um) | 171,803.1 | 171,743.9 (-0.034%) | 171,691.8 (-0.06%) |
| vias | 326,266 | 324,483 | 324,460 |
| cells moved, nets rerouted (`frozen` figures) | | 2,422, 6,325 | 2,444, 6,346 |
| lvs, placement, equiv | pass | pass | pass |
| frozen | (reference) | pass | **fail**: 11 clock-tree changes |

    whitespace: 1537 sites inserted, 2422 cells moved, 18 abutments without room, 0 already apart
    whitespace: 1266 clock-tree, tap, end and dont-touch cells locked for the legalization
    whitespace: detailed route ends with 0 violations
    baseline: markers 1915 on the start, 374 after the baseline
    PASS  frozen       6 of 6 items passed
    OPEN  drc          fail own/asap7_abutment/m1_tip: 374 of 'M1 line ends of two abutting cells ...'

The locked cells leave 18 abutments without a free site within reach, against 14 before, and five more weakpoints.
The wirelength bar is judged against this run: the repair must stay at most 2% above the start and below 171,743.9
um.

| Step | Seconds |
|---|---|
| deck on the start | 16 |
| whitespace, legalization, refill, ECO route, metal fill, write | 4,021 |
| stream | 26 |
| deck on the result | 21 |
| total | 4,084 |

What failed or was not checked:

* A first attempt of this run was killed for lack of memory after two hours, in the router's whole-die rule check
  (`drt::check_drc`, 24.6 GB), before it had written the database. The script now writes the database first. In the
  second attempt the same check was killed again (27.3 GB) after the write, so this run has no router rule check
  count of its own; signoff's routing check judged the result instead.
* The baseline's own unedited reroute was not run, so its noise is unknown.
* The stock-rule DRC markers were compared by count in the sampled windows only. Their comparison by place over the
  whole die is in the run record *Full-size link controller repair*.

## First run

The first run was `make baseline-linkctl BASELINE_CORES=4` from commit `22e5ab0`, on a machine shared with the
full-size repair and its signoff runs, judged by the same signoff command.

### Result

| Figure | Start | Baseline |
|---|---|---|
| deck markers (`m1_tip`) | 1,915 | 369 |
| setup WNS, SS, func and loopback (ps) | +23.0 | +18.2 |
| setup WNS, TT / FF (ps) | +155.8 / +212.5 | +155.3 / +212.0 |
| hold WNS, SS / TT / FF, func (ps) | +14.6 / +17.5 / +13.4 | +14.4 / +17.4 / +13.4 |
| hold WNS, SS / TT / FF, loopback (ps) | +14.6 / +29.7 / +19.3 | +14.4 / +29.6 / +19.5 |
| setup and hold TNS, every scene | 0 | 0 |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 |
| kit DRC markers beyond the stock ones | 0 | 0 |
| stock-rule DRC markers in the sampled windows | 12,002 | 12,023 |
| wirelength (um) | 171,803.1 | 171,691.8 (-0.06%) |
| vias | 326,266 | 324,460 |
| lvs, placement, equiv | pass | pass |
| frozen | (reference) | **fail**: 11 clock-tree changes |

The script mapped 1,555 of the 1,915 markers to abutments of two cells and left 334 abutments of a cell and fill to
the refill. It inserted 1,541 sites, moved 2,444 cells and found no free site for 14 abutments. 6,297 nets were
rerouted, and the detailed route ended with no violation.

    whitespace: 1541 sites inserted, 2444 cells moved, 14 abutments without room, 0 already apart
    whitespace: detailed route ends with 0 violations
    baseline: markers 1915 on the start, 369 after the baseline

    FAIL  frozen       5 of 6 items passed, 263 s
    OPEN  drc          4 of 5 items passed, 1238 s
            fail own/asap7_abutment/m1_tip: 369 of 'M1 line ends of two abutting cells ...'

### Times

| Step | Seconds |
|---|---|
| deck on the start | 13 |
| whitespace, legalization, refill, ECO route, metal fill | 7,984 |
| stream | 20 |
| deck on the result | 18 |
| total | 8,035 |

### What failed or was not checked

* 369 weakpoints are left. The refill puts stock fill back into each widened gap, and a flagged cell and fill pair
  is not cleared by a one-site gap, which the script cannot see. The 14 abutments without room stay as they were.
* The legalizer moved clock-tree buffers, which signoff's `frozen` check fails (11 clock-tree changes). The script
  does not lock them.
* Setup WNS at SS fell by 4.8 ps. The baseline's own unedited reroute was not run, so its noise is unknown.
* The stock-rule DRC markers (rules that every stock ASAP7 block breaks, which signoff does not judge) rose from
  12,002 to 12,023 in the sampled windows.

`placement.png` (legal baseline) and `placement_first.png` (first run) show the placements, drawn by
`runs/linkctl-start/placement_image.tcl`.
