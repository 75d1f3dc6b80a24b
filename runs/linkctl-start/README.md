# Link controller start

The start of the link controller on ASAP7 is the full configuration taken from RTL to a routed, filled and extracted
layout by `make linkctl-start`, with every repair step of the stock flow on. abutfix is judged against it. The
constraints and flow settings are explained in *Link controller: constraints and flow*.

Three full-size runs decided the settings. Run C is the frozen start of the development runs, and run D, built by
the release chain on the same floorplan (section *Run D*), is the start of the release. Run B, the first start, is kept as a routed
block for developing abutfix (`build/snap/`, database SHA-256 beginning `4550a4a37fb57f58`), but it is not the start.

## What was run

Run C was `make linkctl-start LINKCTL_CORES=12`, from the RTL of commit `1954cf6`, the deck of `be6246f` and the flow
settings of `b3e15a9`, none of which changed up to `b934573`. OpenROAD 26Q2 and Yosys 0.69 ran it, with the ORFS
scripts in `/opt/orfs/flow`. It took 3 h 31 min on 12 threads while other work shared the machine.

| Input | SHA-256 |
|---|---|
| `blocks/linkctl/design.json` | `5d93e9a749c061509d04d257f353e99c862e20251ac10dad34c5a514c6adf048` |
| `rtl/linkctl_pkg.sv` | `b0d5aab0ac200bc22bcd2d406432e8baa12ee9fa305e185a62b574cd9ffd59c0` |
| `rtl/linkctl_sync.sv` | `b0a0c954c0d2b7fa6107026512d08e9b8a36f35cdcbb9fa0dba8dba7bf9f51ea` |
| `rtl/linkctl_reset_sync.sv` | `51330e232043a224607a5239ab74432dee782b54db63fc6e86e950e7bfde7cb0` |
| `rtl/linkctl_clock_mux.sv` | `b6d36e37ac58692d3810ef68f26dc458b8b9eea1440408c84aed4badc99282cd` |
| `rtl/linkctl_async_fifo.sv` | `d56df45befa7f6b59d93817caf99cf36cfd3a41a82889657348015112af4124f` |
| `rtl/linkctl_queue.sv` | `850ea838945936957bbba3d38b61d862d28191af891b3beedd0c5b3ab8d9f581` |
| `rtl/linkctl_reset_control.sv` | `5c724516231e37cbd2bbd12b08ace775f79d07590282a9f72df722240087a205` |
| `rtl/linkctl_transmit.sv` | `7b38377ae45d0c86b364b029d161bc84444807de2c7103c07b1f30b090b34329` |
| `rtl/linkctl_receive.sv` | `f0713a2450e826d739c672584e1f96cc0ae94e4c0762cd2d31915d3e07885051` |
| `rtl/linkctl.sv` | `f93128b7103d8d490f2cfa544e92e785417c4213e426b737fd8c10285d399b65` |
| `rtl/linkctl_ci.sv` | `f22a349b32839b3835da346dd17fc4bb2664e4b590ffc5a3631f43e54327d0e6` |
| `flow/func.sdc` | `545c61490f3b346fb6955a98778aa40c075922579e4894e16cdf5a82112eb530` |
| `flow/loopback.sdc` | `5ff391410d9a6fd91f002851d34d34b86275bb1769eb2e2e5b2fb9b20674a542` |
| `flow/config.mk` | `054e705d0d7749c7ffc3b362bc214ab6675bfe9dfe02c92914ce4a47b7daa2a6` |
| `flow/fill.json` | `46ba70442f2ddbbd479ed8733e48ac7a7ea788854345dba776cbe4a661dfa181` |
| `flow/hooks/set_rc.tcl` | `b0b38a985d78eea2b1e9321dda5039b7b6a6c7e1681275e9d2f71781109777ea` |
| `flow/hooks/macro_place.tcl` | `5ef5f072dc88d181678a1d6f6fd2803f9f8e7a2a194de91d907db806ac39487c` |
| `flow/hooks/pre_cts.tcl` | `1d94c261eabf0f7350fb9d63c425ff94a13f4fa17252f74611ecb1e76f071ff0` |
| `flow/hooks/post_cts.tcl` | `1c2a1c6c5d95116272413776cb8dea1142ab12a4232529da0f3db710bb2b788d` |
| `deck/asap7_abutment.drc` | `c607621549da034b7fdabd60e9cf38cb6c57c3bd85df94c2882526ecb7dd385c` |
| start `6_final.odb` | `d56edc0cb551c491ca11e02031e421774eb1266241a355bc11a66046ccd7780e` |
| start `6_final.spef` | `a1db753727cc6f9e69d3e5bae8b2a7043c25a0d844afa6ea7cf3f67bde3d35ec` |
| netlist `1_2_yosys.v` | `66ebc18194bd1b1938052a7838f94f1d4569ebfe719255f25665982a5183c315` |

`rtl/` and `flow/` are under `blocks/linkctl/`. The GDS is left out of the table because KLayout writes the time
into it each time it is streamed.

## Start figures

Figures are from `signoff run signoff/linkctl.toml --only timing,routing,drc,lvs,placement`, read from
`build/signoff/linkctl/report.json`, at corners SS, TT and FF with 5% derates and every clock at 900 ps. No
endpoint fails in either run's hold checks or in run C's setup checks, so those total negative slacks are 0.

| Figure | Run B (first start) | Run C (start) |
|---|---|---|
| setup WNS, SS, func and loopback | -22.9 ps (TNS -117.2 ps, 13 endpoints) | +23.0 ps |
| setup WNS, TT / FF, both modes | +140.0 / +199.7 ps | +155.8 / +212.6 ps |
| hold WNS, SS / TT / FF, func | +9.9 / +17.4 / +11.8 ps | +14.6 / +17.5 / +13.4 ps |
| hold WNS, SS / TT / FF, loopback | +9.9 / +29.7 / +17.9 ps | +14.6 / +29.7 / +19.5 ps |
| router violations, opens, shorts | 0, 0, 0 | 0, 0 of 36,707 signal nets, 0 |
| kit DRC markers beyond the stock ones | 0 | 0 (12,002 stock markers, not judged) |
| deck markers `m1_tip` | 1,999 | 1,915 |
| wirelength | 170,595 um, 324,694 vias | 171,803 um, 326,266 vias |
| placed cells (no fill, decap or tap) | 36,196 | 36,337 |
| standard cell area | 4,701 um² | 4,716 um² |
| utilization | 64.1% | 64.2% |
| clock skew, latency, slew at TT | 24 ps, 346 ps, 20.5 ps | 20 ps, 348 ps, 21.1 ps |
| lvs, placement | pass | pass (taps at most 12.4 um away) |

The synthesized netlist holds 32,960 cells, the 12 SRAMs among them. Run C's 1,915 deck markers are also what
`deck/run_deck.sh` finds on its whole GDS. The die is 123.1 um square, with a core of 14,139 um².

## Run D

Run D is the first step of `make release-linkctl-full`, run from a clean clone of commit `9b6aee0` with `build/`
empty, on 12 threads. Its inputs differ from run C's in the registered transmit mode flags, the 0.9 ns clock target
in `design.json` and the repair of the worst 5% of the endpoints below the setup margin (`TNS_END_PERCENT = 5`). The
floorplan is run C's. Figures are from the chain's own signoff run on the start (`judge-linkctl-start`, `--only
timing,routing,drc,lvs,placement,equiv`), at SS, TT and FF with 5% derates.

| Figure | Run C | Run D |
|---|---|---|
| setup WNS, SS / TT / FF, both modes | +23.0 / +155.8 / +212.6 ps | +3.3 / +168.5 / +224.1 ps |
| hold WNS, SS / TT / FF, func | +14.6 / +17.5 / +13.4 ps | +6.6 / +20.7 / +11.8 ps |
| hold WNS, SS / TT / FF, loopback | +14.6 / +29.7 / +19.5 ps | +6.6 / +27.1 / +11.8 ps |
| router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 |
| deck markers `m1_tip` (signoff) | 1,915 | 2,054 |
| stock DRC markers in the sampled windows (not judged) | 12,002 | 12,480 |
| wirelength | 171,803 um | 175,503 um, 340,039 vias |
| placed cells, utilization | 36,337, 64.2% | 37,632, 64.7% |
| clock skew, latency | 20 ps, 348 ps at TT | 27 ps, 350 ps at SS |
| start `6_final.odb` SHA-256 | `d56edc0c…` | `a53df2eb…` |

The repair of only the worst 5% left run D with 3.3 ps of setup slack at SS, against run C's 23.0 ps after repair of
every endpoint below the margin, which took 97 minutes at global routing there. Run D's repair at global routing
took 22 minutes. The flow's stages took 57 min 33 s in all: synthesis 1 min 15 s, floorplan 1 min 35 s, placement
6 min 54 s, the clock tree and its repair 6 min 4 s, global and detailed routing 38 min 16 s (detailed route 11 min
7 s), and the final stage 3 min 29 s.

On run D, signoff's `crossings` (8 of 8 items), `structure` (6 of 6) and `rtl` (7 of 7) checks pass. The `rtl` check
notes that 24 of its 17,397 compare points (receive CRC bits) rest on 20,000 random cycles, not on a proof.
`gatesim` passes (8 of 8). `mutants` fails: the bench caught 17 of 30 mutants, against at least 85%.

```
FAIL  mutants      1 of 2 items passed, 882 s
        fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)
        note: survivor 1 (all): blocks/linkctl/rtl/linkctl_receive.sv:63: 'control_beat && data_q[32*lane +: 32] != word' stuck at 0
        note: survivor 7 (all): blocks/linkctl/rtl/linkctl_clock_mux.sv:10: '~select' stuck at 1, in the logic of u_clock_mux.clock
```

## Stage times

| Stage | Run B (10 threads) | Run C (12 threads) |
|---|---|---|
| synthesis | 2 min 14 s | 2 min 7 s |
| floorplan | 2 min 31 s | 2 min 11 s |
| placement | 8 min 23 s | 8 min 6 s |
| clock tree and its repair | 6 min 49 s | 50 min 49 s |
| global route and its repair | 25 min 54 s | 1 h 46 min 40 s |
| detailed route | 25 min 46 s | 31 min 53 s |
| filler cells, metal fill, final report, GDS | 5 min 53 s | 9 min 35 s |
| total | 77 min 30 s | 3 h 31 min 21 s |

Repair with the setup margin took most of run C: `repair_timing` ran 47 min after the tree and 97 min at global
routing, against 3 and 18 min in run B.

## Placement

![placement of the start](placement.png)

The SRAMs stand in two rows of six, each with a channel of rows on its left where its pins are. `placement.png` was
made by `placement_image.tcl` from run C's `6_final.odb`.

## Runs that decided something

Run A set every clock to 800 ps. Repair after the tree found 601 endpoints failing and after 260 passes, 25 minutes
in, still stood at -51.7 ps at `u_transmit.crc[101]`. It was stopped there, and the periods were set to 900 ps.

Run B, at 900 ps, ended repair after the tree at +0.5 ps and at global routing at -0.08 ps, but the routed and
extracted block missed setup by 22.9 ps at SS. Its worst path runs from `u_transmit.frame[2]` through a select net of
85 loads into the CRC tree of `u_transmit.crc[55]`:

```
     85   67.6934    0.0642    0.0381    0.5137 v place7695/Y (BUFx10_ASAP7_75t_L)
     14    9.8892    0.0390    0.1748    0.6885 v place7692/Y (BUFx5_ASAP7_75t_L)
                                        1.2370   data arrival time
                                        1.2141   data required time
                                       -0.0229   slack (VIOLATED)
```

The global route's estimate of this path had been 23 ps faster than the extraction. The fix was a setup margin of
30 ps in repair (`SETUP_SLACK_MARGIN`), and run C was built with it from synthesis.

Run C closed. Its repair ended at these figures, and signoff found 23 ps of setup slack:

```
worst slack max 30.1                 (after the tree)
    final | ... |   18.254 | ... |     50 | u_transmit.crc\[11\]$_DFFE_PN1P_/D    (global route)
PASS  slack        48 of 48 items passed, 194 s
```

The reduced configuration, run the same way by `make linkctl-ci-start` on 3 threads in 29 min 53 s, closed as well:
setup +27.8 ps and hold +14.6 ps at SS, wirelength 19,368 um, 245 deck markers, and the same open items as below.

## Open and unchecked

- On runs B and C signoff's `sdc` check failed `target/*`, because `design.json` gave `target_ns` 0.8 while the
  constraints use 0.9 ns, and `crossings` failed, because the transmit side's `quiet` and `active` were decoded from
  its two-bit `mode` in front of their synchronizers and could glitch. Both were fixed before run D, where `sdc` and
  `crossings` pass.
- The deck's `m1_tip` markers are open by design, since clearing them is abutfix's job.
- No other signoff group (function, grid, antenna, power, drop, macros) was run on the start, and of the logic
  group only `crossings`, `structure` and `rtl` were run, on run D.
- Periods between 800 and 900 ps were not tried, so the limit lies somewhere in that range.
- The reduced configuration took 29 min 53 s on 3 threads with other work on the machine. Its time on 15 free cores,
  which CI aims to keep under 8 minutes, was not measured. Detailed routing took 20 minutes of it, and every stage
  spends about 20 s reading the Liberty files of three flavours at two corners.
