# Development repair of the first full-size start

This is a development run, not the release run: it repairs the link controller's first start (run record *Link
controller start*, database SHA-256 `4550a4a3…`), which was superseded by a start built with a 30 ps setup margin.
It ran `bin/abutfix repair` from commit `f31da72` with `blocks/linkctl/abutfix.cfg` changed in one line (`threads 8`
instead of 14), on a machine shared with the second start's flow and the baseline. Deck SHA-256 `c6076215…d385c`,
pair table SHA-256 `f5a17a57…ec11ff`.

## Result

One round cleared every weakpoint with no router violation. Figures are abutfix's own (its timing sessions and the
router's wirelength); signoff was not run on this result.

| Figure | Start | Repair |
|---|---|---|
| deck markers (`m1_tip`) | 1,999 | 0 |
| weakpoints (boundaries) | 1,970 | 0 |
| residual lines | | none |
| router violations | 0 | 0 |
| wirelength (um) | 170,574.4 | 170,526.3 (-0.03%) |
| setup WNS, slow, func and loopback (ps) | -22.9 | +4.3 |
| setup and hold TNS, every scene, after the repair | not reported for the start | 0 |
| hold WNS, slow, both modes (ps) | 9.9 | 8.3 |
| hold WNS, fast, func (ps) | 9.2 | 8.0 |
| hold WNS, fast, loopback (ps) | 17.9 | 19.4 |
| setup WNS, fast (ps) | 184.9 | 185.0 |

The table predicted every flagged boundary (1,970 of 1,970, none in one set only). The 1,370 windows took 582 flips,
1,277 shifts and 6,490 fill changes, with no swap and no eviction, and 4,797 nets were rerouted. The change list has
8,354 lines.

## Times

| Step | Seconds |
|---|---|
| stream, deck and four timing scenes of the start, in parallel | 82 |
| pin access | 33 |
| solve | 119 |
| ECO: pin access, global and detailed route, metal fill | 3,284 |
| closing stream, deck and timing | 95 |
| total | 3,593 |

The ECO's detailed route spent about 11 minutes in pin access and guide set-up and 20 minutes in its first pass,
which left 7,734 violations (mostly M2 end-of-line keep-out, rechecks and shorts); the second pass left 327, and the
passes after it none. The whole run took 60 minutes on 8 threads, at the requirement's aim.

## What failed or was not checked

* The unedited reroute of these 4,797 nets was not run, so the noise of each slack figure is unknown, and the hold
  losses of 1.2 to 1.6 ps cannot be judged against it yet. The setup gain comes from the reroute itself, not from
  the moves.
* signoff was not run on the result, so the bars (timing at signoff's corners, DRC, LVS, frozen netlist, the
  wirelength figure) are not judged here, and the baseline comparison is missing: the baseline on the same start had
  inserted 1,603 sites, moved 2,440 cells and left 13 abutments without room and 354 cell and fill pairs to the
  refill, and its detailed route was still in its second pass when this record was written.
* The start is the superseded one, so none of these figures stand for the release.

`report.txt` beside this file is abutfix's report of the run. `placement.png` shows the repaired placement, drawn by
`runs/linkctl-start/placement_image.tcl`.
