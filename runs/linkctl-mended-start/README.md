# Link controller mended start

The mended start is the drop's RTL with two faults mended, taken through the stock flow again as a block owner would
receive it: a tx or rx reset closes the core ports and resets the transmit and receive domains at the pin, with the
core side's take-back of the first edge, and a control beat whose lanes disagree outside a frame draws a NAK
(*Link controller*, Resets and Frame format). Its RTL, constraints and flow settings are those of `5dba37d`. Against
the drop's frozen sources (`4b9c162`), four RTL files changed (`linkctl.sv`, `linkctl_queue.sv`,
`linkctl_reset_control.sv`, `linkctl_receive.sv`); the constraints, `config.mk`, `design.json`, the hooks and the
fill rules are unchanged, and the other changes under `blocks/linkctl` (the repair configurations, the model and the
bench) are not flow inputs.
`design.json` gained bench runs in later commits, which the flow's stage hash reads, so a start built from a later
commit redoes every stage with the same netlist.

## Bench

Every smoke run passes on the mended RTL in both configurations, and the five new runs fail on the drop's RTL
(`make linkctl-smoke`, in `make test` since `7d84491`):

| Run | Drop's RTL, full | Drop's RTL, reduced | Mended, both |
|---|---|---|---|
| `reset_ports_loopback`, `reset_ports_functional` | fail, 16 and 18 errors | fail, 16 and 16 | pass |
| `partial_move_loopback`, `partial_move_functional` | fail, 13 and 13 | fail, 8 and 9 | pass |
| `header_nak` (full only) | fail, 6 errors | not run: one lane cannot disagree | pass |
| the five earlier runs | pass | pass | pass |

    ERROR: first core edge after tx_rst_n fell: link_up 1, tx_ready 1, rx_valid 1
    ERROR: message 13 lost: 3 of its 4 words were in the transmit crossing when tx_rst_n fell
    ERROR: DATA header, last lane's word differs: no NAK within 300 transmit cycles of the damaged header (expected number 1)

`make linkctl-smoke-faults` catches 7 planted RTL faults, 4 of them in the mend (ports at the edge, domains at the
edge, no take-back, damaged header unseen). Without the take-back, words are corrupted in the reset runs as well.
signoff `design` and `bench` pass on both configurations (13 of 13 and 12 of 12 items).

## What was run

`make linkctl-start LINKCTL_CORES=10` in a clean clone of `5dba37d` (`/var/cache/saverne-dfm/drop2`), from an empty
`build/`, beside CI runs and trial repairs of the reduced block (load 10 to 18 on 15 cores). `make
release-linkctl-full RELEASE_CORES=12` was started in the same clone when the flow ended, and runs the baseline, the
start's judgement and the repair side by side.

| Input or result | SHA-256 |
|---|---|
| `rtl/linkctl.sv` | `dfd00e2d…594fa878` |
| `rtl/linkctl_queue.sv` | `d998314e…a8e5d4d7` |
| `rtl/linkctl_reset_control.sv` | `d06d6e79…6b51ae23` |
| `rtl/linkctl_receive.sv` | `4d90ceb9…d0a65511` |
| `blocks/linkctl/design.json`, `flow/config.mk` | as at `4b9c162` (`a6b7c452…988dd861`, `0b5ed784…2c7d65dd`) |
| netlist `1_2_yosys.v` | `56542ae2cfcb09fb739bdae22c328bb0f604b12e46d10e70f4889df0bdea7606` |
| start `6_final.odb` | `86b508b45ad82e15d12176079cade15de72f7fe9bd05cf5b7fe79c002b2214e0` |
| start `6_final.spef` | `94d51ea2ca11a12e43fc96c89f78d0f1118db988cd32f7fdd86c489e86f824ec` |

| Stage (`tools/stage_hash.sh`) | Hash | Time |
|---|---|---|
| synth | `a51e9071…73210142f` | 2 min 33 s |
| floorplan | `02c3d2d5…05c73a6b8c` | 3 min 23 s |
| place | `449bcc0f…3123fbec2` | 13 min 22 s |
| cts | `a2c54461…78a851` | 1 h 1 min |
| route | `195b8b2a…a28b7ff4` | 2 h 52 min (repair after global route 2 h 4 min, detailed route 37 min 47 s) |
| finish | `7a872e9c…1170e025` | 8 min 47 s |

The repair after global routing started from 333 endpoints below the 30 ps setup margin, worked for 7,457 s and
stopped by itself at +13.1 ps in its own estimate ("Unable to repair all setup violations", none failing), where the
drop's took 37 minutes at most. The flow ran 4 h 21 min in all, on a loaded machine.

## Start figures

The start was judged by the chain's `judge-linkctl-start` (`signoff run signoff/linkctl_eco.toml -D run=start ...
--only timing,routing,drc,lvs,placement,equiv,antenna`, 12 passed, `drc` open on the abutment markers as the pending
list says) and its logic by `signoff run signoff/linkctl.toml --only crossings,structure,rtl,size -j 3` from `6269b28`
(4 passed). Figures are at SS, TT and FF with 5% derates and every clock at 900 ps. No endpoint fails setup or hold.

| Figure | Drop | Mended start |
|---|---|---|
| setup WNS, SS / TT / FF, both modes | +28.5 / +172.6 / +229.5 ps | +15.8 / +153.9 / +211.3 ps |
| hold WNS, SS / TT / FF, func | +21.5 / +23.4 / +15.3 ps | +11.0 / +23.9 / +14.4 ps |
| hold WNS, SS / TT / FF, loopback | +21.5 / +29.1 / +13.8 ps | +11.0 / +29.7 / +16.7 ps |
| router violations | 0 | 0 |
| deck markers `m1_tip` | 2,100 | 2,079 |
| weakpoints, all in the table | 2,071 | 2,052 |
| packed segments, weakpoints in them | 2, 0 | 8, 1 (7 beside an SRAM) |
| stock DRC markers in the sampled windows (not judged) | 12,011 | 12,420 |
| wirelength | 168,353 um, 328,509 vias | 170,110 um, 330,328 vias |
| synthesized cells (signoff `size`) | 33,071 | 32,829 |
| placed cells, cell area, utilization | 36,649, 4,739 um², 64.4% | 36,753, 4,777 um², 64.6% |
| clock skew, latency at SS | 23 ps, 325 ps | 21 ps, 347 ps |
| electrical (slew, capacitance) | **fail**: slew at FF | pass, 13 of 13 |
| lvs, placement, equiv, routing, parasitics, corners, sdc, clocks | pass | pass (taps at most 12.4 um away) |
| crossings, structure, rtl, size | pass | pass (crossings 9 of 9 with the split pointer entry; rtl 48 of 17,568 compare points on random cycles) |

The worst setup path at SS runs from the transmit crossing's read pointer to the transmitter's CRC.
The start was not frozen by a separate commit: its sources are `5dba37d`'s.

![Placement of the mended start](placement_start.png)

## Not run or not finished

`make release-linkctl-full` was started on this start at 07:24. Its baseline, the start's judgement (above) and the
repair ran side by side. The repair found 2,052 weakpoints (8 packed segments, 1 weakpoint in them), solved 1,356
windows (639 flips, 1,166 shifts, 203 pushes, 4,155 fill cells) and predicted no window over its allowance. The chain
was stopped at 07:38, during round 1's ECO, to give a CI run the machine, since the repair could not have ended in the
time left. The mended start therefore has no repair, reroute, replay, bars or full deck yet, and every link controller
repair figure in the README is of the drop. gatesim, bench, coverage and mutants were not run on this netlist.
