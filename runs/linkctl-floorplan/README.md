# Packed macro-side rows: floorplan trials of the full link controller

The repair must be shown on rows beside the SRAMs that have no spare site, where one fix pushes on its neighbours.
The frozen start (run C, run record *Link controller start*) has few: abutfix's own layout model finds 11 packed
segments of 2,970, holding 3 of its 1,889 weakpoints, and its run report (`packed`, run record *Full-size link
controller repair*) puts 9 of those segments within 3 um of an SRAM, with none of the weakpoints. The trials below
looked for stock flow settings that leave the rows beside the SRAMs packed, as a dense block's floorplan does.

Each trial took the full configuration (with the registered transmit mode flags) through synthesis, floorplan and
placement, and the better ones through the stock clock tree stage with hold repair only (no setup repair, no global
route), in `build/dev_floorplan/`, on 1 to 2 threads of a loaded machine (19 to 21 minutes a variant through
placement). Each database then got `filler_placement` with the block's fill masters, and every abutment was looked up
in the pair table (`abutfix::table::verdict`). "Beside" means a segment that ends within 3 um of an SRAM, in a row the
SRAM spans.

| SRAM channel, placement density | Stage | Packed segments (beside an SRAM) | Flagged abutments in them (beside an SRAM) | Utilization |
|---|---|---|---|---|
| 10 um, 0.68 (run C) | routed | 11 (9) | 3 (3) | 64.2% |
| 10 um, 0.68 (run C settings) | placement | 0 (0) | 0 (0) | 61.6% |
| 6 um, 0.68 | placement / clock tree | 12 (8) / 34 (26) | 2 (1) / 9 (8) | 61.8 / 64.9% |
| 6 um, 0.95 | placement / clock tree | 83 (74) / 164 (130) | 20 (18) / 45 (35) | 61.6 / 64.4% |
| 6 um, 1.0 (chosen) | placement / clock tree | 131 (122) / 247 (208) | 38 (34) / 78 (60) | 61.5 / 64.2% |
| 6 um, SRAM pairs facing one channel, 1.0 | placement / clock tree | 47 (46) / 73 (62) | 16 (16) / 15 (12) | 60.9 / 63.4% |

A 5 um channel failed in detailed placement (DPL-0036: the queues' flip-flops do not fit in 1 um of rows), and a
4 um channel with a 1 um row halo failed in the power grid (PDN-0179: the rows stand inside the SRAMs' grid halo).
With the run report's own count, the chosen trial's clock tree database gives 247 packed segments with 78 flagged
abutments, 208 and 60 of them beside an SRAM, the same as the table above.

## Decision

The trials chose a 6 um channel and a placement density of 1.0 for the full configuration. The reduced configuration keeps the old floorplan, because its one
SRAM stands at the core edge, where no trial packed more than 2 segments.

The full flow failed on this floorplan at density 1.0 and at 0.95 (run record *Link controller release chain*,
attempts two to four), and the block went back to run C's floorplan (10 um channels, density 0.68).

## What failed or was not checked

* About 100 weakpoints in packed macro-side rows were asked for, and the chosen trial gives about 60 beside an SRAM
  after the clock tree. Setup repair and routing add cells and may raise it, which is not shown. In that trial 418
  channel segments kept one or two free sites against 207 with none, and the narrowest logic cell is three sites
  wide, so stock settings cannot close those gaps. A placement blockage beside the SRAMs was not tried.
* Density 1.0 raises the placer's routing congestion estimate to 1.129, against 1.081 for run C, so the routed block
  may take longer or keep violations. Density 0.95 is the fallback, with about 35 flagged abutments beside an SRAM.
* The new start has not been built through routing, so it is not frozen and has no start figures or baseline yet.
  `make linkctl-start LINKCTL_BUILD=build/linkctl_packed LINKCTL_CORES=3` went through synthesis, floorplan and
  placement and was stopped after 95 minutes in the clock tree stage, to leave the machine to the full-size repair
  runs; the stage hashes keep the finished stages for the next build.
* The crossings check passed (8 of 8) on the chosen trial's clock tree database with the crossing limits that name
  the registered flags. The bench passed 9 of 9 and the design check 14 of 14 on the RTL, and the early sdc,
  constrained, exceptions and taps checks passed on two placed trials. Run C predates the fix, so crossings still
  fails on the frozen start.
