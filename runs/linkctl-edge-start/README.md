# Link controller edge-port start

The edge-port start is the link controller's RTL as mended at `44b85fd`, taken through the stock flow as a block
owner would receive it. Its core ports change only at core edges: `tx_ready`, `rx_valid` and `link_up` go low after
the first core edge that finds `tx_rst_n` or `rx_rst_n` asserted, a transfer at that edge counts, and at the next
edge the transmit queue takes back only its moves into the transmit crossing and the receive queue only its moves
from the receive crossing (*Link controller*, Resets). The transmit and receive domains still enter reset at the pin.
Against the first mend's RTL (`5dba37d`, run record *Link controller mended start*) three RTL files changed
(`linkctl.sv`, `linkctl_queue.sv`, `linkctl_reset_control.sv`), and `design.json` gained two bench runs; the
constraints, `config.mk`, the hooks and the fill rules are unchanged.

## The fault

The first mend closed the core ports at the pin, between core edges, while the queues decided from a register that
samples the pins at the next edge whether that edge's transfers counted, and took them back at the edge after. Core-side
logic sees the ports up to the output delay before its edge (0.40 of the core period in the constraints). With the pin
inside that time, the core side counted a word as written or read that the controller then took back: the transmit
queue dropped a word, the receive queue handed one out again, and every later message was torn.

## Bench

The new runs `reset_view_loopback` and `reset_view_functional` (core 1.0 ns, transmit 0.9 ns, 500 messages) give
the core side a view of `tx_ready`, `rx_valid` and `rx_data` taken 0.3 ns before each core edge, and drop each pin
five times at 0.5, 0.1, 0.9, 0.25 and 0.75 of that view before an edge at which words move. The reset-pin runs now
check that the ports hold up to the first core edge after the pin and are low before the next 11. Bench of `bfca8ce`:

| Run | First mend's RTL (`1d6b3ea`), full | reduced | Edge-port RTL, both |
|---|---|---|---|
| `reset_view_loopback` | fail, 132 errors | fail, 410 | pass |
| `reset_view_functional` | fail, 116 | fail, 682 | pass |
| `reset_ports_loopback`, `reset_ports_functional` | fail, 13 and 13 | fail, 13 and 13 | pass |
| `partial_move_loopback`, `partial_move_functional` | fail, 8 and 8 (first-edge check) | fail, 4 and 4 | pass |
| the other runs | pass | pass | pass |

    [673000] ERROR: message 10 beat 2: got 000a134c000a124b000a114a000a1049 (message 10 beat 1)
    [675000] ERROR: message 10 delivered after message 10
    [1334000] ERROR: message 35 beat 0: got 002310f8 (message 35 beat 1)          (reduced, functional)

With the pin 0.35 ns before the edge, outside the view, the first mend's RTL tore nothing (full loopback and
functional, reduced functional; the reduced loopback run needed 500 messages to reach its last fall), in a scratch
build that is not kept. `make linkctl-smoke` passes 23 of 23 runs, and `make linkctl-smoke-faults` catches all seven
planted faults; the new fault `ports_at_pin` (the ports closing at the pin again) is caught by `resets_*`,
`reset_ports_*` and `partial_move_*`, not by the reset-view runs, because the controller then counts the edge's
transfers as the core side does. signoff `bench` 15 of 15 and `coverage` 3 of 3 (lines 416 of 419, branches 193 of
199) on `bfca8ce`.

## Reduced block in CI

CI run 34 (clean clone of `1819b2e`, empty home, beside this flow) built the reduced block from the new RTL: its
one-round repair took 221 markers to 18 on 7 windows that round 1's first route named for 0.3 ps of setup lost at
typical, where `tests/ci_repair_misses.tsv` still listed the first mend's 9, so `ci-repair` failed (7 of 8 steps,
2,327 s). The list was written again from that run's residuals (`dfc5100`).

## Flow

`make linkctl-start LINKCTL_CORES=14` in a clean clone of `44b85fd` (`/var/cache/saverne-dfm/mend3`), from an empty
`build/`, 15:45 to 18:48 UTC, beside CI runs 34 and 35 for its first two hours (load 14 to 22 on 15 cores).

| Input or result | SHA-256 |
|---|---|
| netlist `1_2_yosys.v` | `a8ab64cff28b1bb558edc2e08050634edc1329c0735f7cf8a4b274666c3ee188` |
| start `6_final.odb` | `c523513d13f6ccb9d2375a510c26a7e48d929c9613e2592617b7c863b935b8e1` |
| start `6_final.spef` | `3b1dbc23498fc93781ea0d59fc839c011528e293537f609e7fad652279eade1e` |

| Stage (`tools/stage_hash.sh`) | Hash | Time |
|---|---|---|
| synth | `d5ddff0a…6b0d1f` | 2 min 19 s |
| floorplan | `a6a0df07…c992cf` | 2 min 46 s |
| place | `07b40d34…a35cbf` | 8 min 12 s |
| cts | `07006d41…474e6f` | 1 h 4 min |
| route | `c2f32ebd…3e688b` | 1 h 37 min (global route with its repair 1 h 15 min, detailed route 21 min 10 s) |
| finish | `33c006e9…25b195e` | 8 min 19 s |

The repair after global routing started from 289 endpoints below the 30 ps setup margin, worked for 4,017 s and
stopped by itself at +12.1 ps in its own estimate ("Unable to repair all setup violations", none failing); the first
mend's took 7,457 s and stopped at +13.1 ps. Detailed routing ended with 0 violations. The flow ran 3 h 3 min in all.
`placement_start.png` is the start's placement (`runs/linkctl-start/placement_image.tcl`).

## Mutants

`signoff run signoff/linkctl.toml --only mutants -j 4` on the RTL and bench of `bfca8ce` (ten bench runs): 19 of 30
caught (63.3%, at least 85 needed, known issue 17), the control draw 19 of 20 (one more proved equivalent). The
survivors include the receiver's lane-agreement condition (`linkctl_receive.sv:63`), a write-pointer synchronizer
bit, the hold counter's restart condition in `linkctl_reset_control.sv:57`, the clock mux select and the NAK type.
The count equals the first mend's with eight runs; whether the two draws hold the same mutants was not compared.

## Start figures

The start was judged by the chain's `judge-linkctl-start` (`signoff run signoff/linkctl_eco.toml -D run=start ...
--only timing,routing,drc,lvs,placement,equiv,antenna`; 11 passed, `electrical` failed, `drc` open on the abutment
markers as the pending list says) and by `signoff run signoff/linkctl.toml --only
bench,gatesim,coverage,crossings,structure,rtl,size,electrical -j 2` from `1819b2e` with `build/linkctl` linked to
this start (size, structure, coverage, bench 15 of 15, gatesim 20 of 20 and rtl pass, rtl with 20 of 17,481 compare points on
20,000 random cycles, not proved; synthesis keeps 33,060 cells;
crossings failed 6 of 9 until the merged pointer bits were named again, then passed 9 of 9). Figures are at SS, TT
and FF with 5% derates and every clock at 900 ps.

| Figure | First mend (`5dba37d`) | Edge-port start |
|---|---|---|
| setup WNS, SS / TT / FF, both modes | +15.8 / +153.9 / +211.3 ps | +19.2 / +177.1 / +234.4 ps |
| hold WNS, SS / TT / FF, func | +11.0 / +23.9 / +14.4 ps | +16.1 / +24.1 / +9.1 ps |
| hold WNS, SS / TT / FF, loopback | +11.0 / +29.7 / +16.7 ps | +16.1 / +29.4 / +9.1 ps |
| router violations | 0 | 0 |
| deck markers `m1_tip` | 2,079 | 2,061 |
| wirelength | | 169,730 um |
| `electrical` | pass | fail: 25 / 22 / 29 pins over the 0.32 ns slew limit at SS / TT / FF, all on `net8412`, a 10x buffer with 97 loads carrying bit 1 of the receive crossing's read pointer (flow report: 25 slew violations) |

The worst setup path at SS runs from the transmit crossing's read pointer to the transmit CRC; the worst hold at FF
from the receive queue's fetch pointer to an SRAM address pin.

## Release chain on the edge-port start

`make release-linkctl-full RELEASE_START=kept RELEASE_CORES=14` in the same clone at `44b85fd`, from 18:48 UTC, on
this start (`kept_start.txt`: stage hashes as above and the start's digest `c523513d…`). The tool, the deck
(`c6076215…d385c`) and the pair table (`f5a17a57…c11ff`) are those of the current tree. The first step (baseline,
the start's judgement above and the repair, side by side) took 4,801 s.

The baseline (the owner's whitespace script) leaves 620 of the 2,061 markers.

The repair identified 2,061 markers on 2,036 weakpoints, every one in the table, and 9 packed segments with no
weakpoint. Round 1 (1,378 windows: 675 flips, 1,020 shifts, 164 pushes) named 33 windows on its first route for
timing (14 by the route's timing, 19 by coupling alone), left them out, and committed its second route with 62
markers left; round 2 solved those 33 windows again and committed on its first route with no window named. 2,061
markers to 0 and no residual, in 79.8 of the 120 budgeted minutes (1 h 20 min wall time, 14.3 GB, 14 threads).
In the tool's own timing, which equals signoff's on this kit (run record *Timing correlation with signoff*):

| Scene | setup WNS, start to repair | hold WNS, start to repair |
|---|---|---|
| func and loopback, slow | +19.2 to +25.6 ps | +16.1 to +15.8 ps |
| func, typical | +177.1 to +178.0 | +24.1 to +24.1 |
| loopback, typical | +177.1 to +178.0 | +29.4 to +29.5 |
| func and loopback, fast | +234.4 to +235.7 | +9.1 to +9.0 |

Wirelength 169,713.6 um to 169,424.6 um. `placement_repair.png` is the repair's placement.

The chain's top-level make was stopped at 20:09, when its second step (reroute and replay, 2,582 s) had begun, so
that the judges could run beside it and the record could land within the session. The rest was run by hand in the
same clone, with the chain's own targets: `make judge-linkctl-repair` and `make judge-linkctl-baseline` beside the
reroute and replay, then `make -j2 judge-linkctl-reroute judge-linkctl-replay` beside the stock DRC of each layout
(`tools/stock_drc.sh -wires`, 4 threads), then `make -j2 drc-linkctl` and `make bars-linkctl`. The full deck
(`make fulldrc-linkctl`) was not run. `times.tsv` holds the chain's two steps, `bars.txt` the bars (without its
command line), `kept_start.txt` the start's hashes.

The reroute rerouted the repair's 4,595 nets with no move; the replay applied the change list's 1,699 moves, 1,624
fill removals and 2,324 fill insertions, and signoff `frozen`, `drc` and `routing` pass on it against the repair.
signoff on the repair passes 14 checks, `drc` with no abutment marker and `electrical` 13 of 13.

Bars, 35 of 38:

| Bar | Figure |
|---|---|
| weakpoints | 2,061 markers to 0 |
| setup, every scene | met: SS +25.6 ps (start +19.2, reroute +27.3), TT +178.0, FF +235.7 |
| hold, every scene but one | met: SS +15.8 ps (start +16.1, reroute +15.6), FF +9.0 (start +9.1, reroute +8.8) |
| hold WNS func/TT | **missed**: +24.095 ps against the start's +24.103 and the reroute's +24.523, 8 fs below the lower (known issue 37) |
| stock rules by place | **missed**: 831 new and 688 gone on the wire layers against the start (reroute 395 and 401, baseline 614 and 606; repair against reroute 790 and 641) (known issue 5) |
| full deck | **missing**: not run |
| routing, opens, shorts, lvs, frozen, equiv, placement | met |
| wirelength | met: 169,445.6 um (start 169,734.8, baseline 169,612.5, reroute 169,507.4) |
