# Full-size link controller baseline

The baseline is what a block owner would do without abutfix: `baseline/whitespace.tcl` inserts one site of
whitespace at each flagged abutment, legalizes again, lets the stock filler step refill the gaps and reroutes with the
same ECO recipe as abutfix (incremental global routing started before any edit). This run is `make baseline-linkctl
BASELINE_CORES=4` on the frozen start (run record *Link controller start*, run C, database SHA-256 `d56edc0c…780e`),
from commit `22e5ab0`, on a machine shared with the full-size repair and its signoff runs. Deck SHA-256
`c6076215…d385c`.

It was judged by `signoff run signoff/linkctl_eco.toml -D run=baseline --only
timing,routing,drc,lvs,placement,frozen,equiv` in a fresh process (`make judge-linkctl` runs the same command).

## Result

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

## Times

| Step | Seconds |
|---|---|
| deck on the start | 13 |
| whitespace, legalization, refill, ECO route, metal fill | 7,984 |
| stream | 20 |
| deck on the result | 18 |
| total | 8,035 |

## What failed or was not checked

* 369 weakpoints are left. The refill puts stock fill back into each widened gap, and a flagged cell and fill pair
  is not cleared by a one-site gap, which the script cannot see. The 14 abutments without room stay as they were.
* The legalizer moved clock-tree buffers, which signoff's `frozen` check fails (11 clock-tree changes). The script
  does not lock them.
* Setup WNS at SS fell by 4.8 ps. The baseline's own unedited reroute was not run, so its noise is unknown.
* The stock-rule DRC markers (rules that every stock ASAP7 block breaks, which signoff does not judge) rose from
  12,002 to 12,023 in the sampled windows.

`placement.png` shows the baseline's placement, drawn by `runs/linkctl-start/placement_image.tcl`.
