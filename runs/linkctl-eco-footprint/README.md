# ECO footprint on the reduced link controller

The full-size repair of run 2 destroyed the wires of 4,829 nets, yet 18,211 nets came out with new wires (signoff's
`frozen` figure), while its unedited reroute changed 417. A per-net comparison of the start's and the repair's DEF
placed the changed wiring of 14,650 of those nets within 1 um of an edited cell (a moved cell or a removed or
inserted fill cell) and of 2,386 more within 2 um. The baseline rerouted 6,297 nets and changed only about 300
others. These runs found the step that reshapes the neighbours.

Every run below replays one change list of the reduced block (215 moves, 428 fill removals, 521 fill insertions,
made by the tool at commit `526f206`) on the reduced start with `bin/abutfix replay` and
`ABUTFIX_KEEP_WORK=1`, or reroutes its nets with `bin/abutfix reroute`, on 3 or 4 threads of a machine with a load
of 16 to 28. The ECO variants were made in private copies of the tool and are not kept, apart from the one that was
adopted. Nets with new wires are counted by comparing each net's routing in the start's and the result's DEF.

| Run | Violations after iterations 0, 1, 2, ... | Nets destroyed | Nets with new wires | Wirelength (um) |
|---|---|---|---|---|
| start | | | | 19,364.0 |
| unedited reroute | 1,219, 131, 48, 2, 2, 0 | 631 | 0 | 19,364.0 |
| replay, ECO of commit `526f206` (whole-die `pin_access`, then the router's own analysis) | 1,134, 94, 32, 3, 3, 0 | 631 | 2,817 | 19,369.7 |
| the same with `-no_pin_access` and the iteration cap | 1,134, 94, 32, 3, 3, 0 | 631 | 2,817 | 19,369.7 |
| neighbour reroute, halo 0.036 um | 1,202, 105, 40, 3, 3, 0 | 1,197 | 2,843 | |
| global router layer adjustment 0.25, as the stock flow sets it | 1,134, 94, 32, 3, 3, 0 | 631 | | 19,369.7 |
| no fill inserted | 1,134, 90, 32, 3, 3, 0 | 631 | 2,846 | 19,370.9 |
| no whole-die `pin_access` (guide check turned into a warning: 38 pins outside their guides) | 777, 71, 66, 2, 2, 0 | 631 | 660 | 19,369.7 |
| moved cells' access points cleared, router's own analysis (adopted) | 742, 76, 59, 2, 2, 0 | 631 | 658 | 19,343.1 |

## Cause and fix

The unedited reroute leaves more violations after iteration 0 than the replay, and still reproduces the start's
wiring exactly, so the violations alone do not reshape the neighbours. Neither the fill nor the neighbour reroute nor
the global router's settings changed the count. Removing the whole-die `pin_access` did: that command analyses every
cell of the die again and stores new access points for unmoved cells as well, and the detailed router then repairs the
old wires around the new points. It was there because a flipped cell keeps the access points of its old orientation,
so the global router saw no pin change and left 38 pins outside their guides. The ECO now clears the stored access
points of the moved cells' pins before the global route ends (`dbITerm::clearPrefAccessPoints`), so the global router
reads those pins from the layout, every pin lies in a guide again, and the detailed router analyses only those cells.
The replay routed clean, passed the deck, changed 27 nets beyond the 631 it destroyed, and ended 0.1% below the
start's wirelength.

A take-back route keeps the whole-die analysis: with the cleared points alone, the take-back cases of `eco.test` and
`eco_gaps.test` kept the violation that caused the take-back.

## What failed or was not checked

* `pin_access -bottom_routing_layer` is refused by OpenROAD 26Q2 (DRT-0511, set_routing_layers only), so an analysis
  restricted that way could not be tried.
* The end-to-end case `timing_predict.detour_taken_back_then_next_best` relied on a detour that the old access points
  forced; with the fix the flip loses no slack there and the test stands as a listed miss.
* The figures are from the reduced block only. The full-size effect is in the run record *Full-size link controller
  repair* (run 4).
