# Link controller start

The start of the link controller on ASAP7 is the full configuration taken from RTL to a routed, filled and extracted
layout by `make linkctl-start`, with every repair step of the stock flow on. abutfix is judged against it. The
constraints and flow settings are explained in *Link controller: constraints and flow*.

Two starts were built in this round of work. The first one decided the flow's setup margin and is recorded here. The
second one, with that margin, was still routing when this record was written, so its figures are not here yet.

## First start (superseded)

It was built from the RTL, constraints and settings of commit `b3e15a9` except one setting: `SETUP_SLACK_MARGIN` was 0
instead of 30 ps. Synthesis mapped for a 900 ps clock (`abc -D 900`). Deck SHA-256 `c6076215…d385c`. The start
database's SHA-256 begins `4550a4a37fb57f58`, its GDS's `47276e15e930cfd0`; both are kept under `build/snap/` on the
machine that built them, and abutfix's full-size development run below reads them.

Figures from `signoff run signoff/linkctl.toml --only timing,routing,drc,lvs,placement` (corners SS, TT and FF):

| Figure | Value |
|---|---|
| placed cells (no fill, decap or tap) | 36,196 |
| utilization | 64.1% |
| die | 123.1 x 123.1 um, 12 SRAMs in two rows of six |
| setup WNS, SS, func and loopback | -22.9 ps (13 endpoints) |
| hold WNS, SS / TT / FF, func | 9.9 / 17.4 / 11.8 ps |
| hold WNS, FF, loopback | 17.9 ps |
| clock skew | 24 ps, latency 346 ps, clock slew at TT 20.5 ps |
| wirelength | 170,595 um, 324,694 vias |
| router violations, opens, shorts | 0, 0 of 36,561 nets, 0 |
| kit DRC markers beyond the stock ones | 0 |
| lvs | passes (wells, ports, shorts) |
| deck markers (`m1_tip`) | 1,999 |

Stage times on 12 cores, with other work on the machine: synthesis 2 min 15 s, floorplan 2 min 30 s, placement
8 min 26 s, clock tree and its repair 6 min 50 s, global route with its repair 25 min 54 s, detailed route
25 min 46 s, fill and final report 5 min 55 s, about 78 minutes in all.

Setup failed by 22.9 ps because repair at global routing stopped at zero slack on the global router's estimate, and
the extracted route of the CRC paths' select nets came out 23 ps slower (*Link controller: constraints and flow*,
section Clocks). The fix was a setup margin of 30 ps for repair, and the flow was run again with it from synthesis.
The first start is still a valid routed block for developing abutfix at full size, but it is not the frozen start.

## Second start

`make linkctl-start` at the committed settings was running when this record was written. Its signoff figures, the
baseline's and the repair's on it are still to be recorded.

## Placement

![placement of the first start](placement.png)

The SRAMs stand in two rows of six, with rows of cells in the channels between them and beside them. `placement.png`
was made by `placement_image.tcl` from the first start's `6_final.odb`.
