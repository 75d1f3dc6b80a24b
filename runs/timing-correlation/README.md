# Timing correlation with signoff

The tool's scene timing was compared with signoff's, endpoint by endpoint, on a start and a repaired database of each
kit: the AEAD engine's start and its release repair (IHP SG13G2, run record *AEAD engine repair*, *Release chain*),
and the link controller drop's start and its release repair (ASAP7, run record *Link controller drop*, *Release chain
of the drop*). The databases were copied from those chains' build folders. The tool is that of commit `a43528d`
before the fix and `f45c234` after it, with the configurations of this commit. signoff 1.6d.

## What was run

`make correlate-aead` and `make correlate-linkctl` (`mk/correlate.mk`): `tools/correlate.tcl tool` times every scene
of each database in the tool's own scene sessions (`abutfix::timing::jobs`, with the job field `endpoints`), `signoff
run signoff/aead_eco.toml --only timing` (the engine at `AEAD_PERIOD` 8.0000 from the start's SDC) or
`signoff/linkctl_eco.toml` times them in signoff, and `tools/correlate.tcl compare` matches every endpoint's setup and
hold slack by check role and pin. signoff's `sta.tsv` in each scene's folder lists every timed endpoint with its role
and slack, so no signoff script was rerun. The endpoints matched one to one on every scene: 3,719 setup and 3,717
hold on the engine, 7,156 setup and 7,125 hold in each mode of the drop, recovery, removal and port checks included.
The guard band is `guard_band_ns` (100 ps on IHP, 50 ps on ASAP7), counted from each tool's worst slack of the scene
at the start.

| Step | Engine, one database | Drop, one database |
|---|---|---|
| tool, every scene | 10 to 11 s (3 scenes at once) | about 100 s (6 scenes, 2 at a time, 36 to 54 s each) |
| signoff `--only timing` | 108 s (`-j 3`) | 330 to 360 s (`-j 4`) |
| comparison | 1 s | 4 s |

signoff failed the drop's start on `electrical` (17 pins over the slew limit at FF, known issue 24 of the README); its
slack lines are complete and were used. Nothing else failed.

## Before the fix

```
scene        kind   start_tool start_signoff offset  p95   max   change_p95 change_max band band_max
func/slow    setup  232.9      151.0         81.9    198.6 296.4 3.2        36.8       8    2.4
func/typical setup  835.6      835.6         0.0     2.2   2.2   0.8        0.8        1    0.0
func/fast    setup  1073.2     1091.9        -18.7   76.4  102.7 1.3        6.9        1    0.0
func/fast    hold   71.7       71.6          0.1     58.0  74.8  1.0        2.6        1160 1.1
# largest change error within the guard band of 100.0 ps: 2.351 ps (func/slow setup jobs_left_q[14]$_DFF_PN0_/D)
```

(ps, from `summary.tsv` of the engine, some columns left out.) At typical every endpoint but the port paths agreed,
at slow and fast nearly none did. The worst endpoint at slow (`jobs_left_q[27]$_DFF_PN0_/D`, a path from the input
`iv_text_bytes[0]`) changed by +1.229 ps to the tool and -0.153 ps to signoff from start to repair, the release
chain's miss of 0.2 ps. On the drop the slow corner agreed to 1.1 ps, typical and fast were 2.2 and 2.9 ps apart on
the worst setup slack, and the largest change error within the band was 0.372 ps (func/slow setup, an SRAM address
pin `u_tx_queue.g_sram.g_bank[2].u_ram/addr_in[5]`).

## Cause

The sessions were compared line by line. Libraries, SDC, derate (the SDCs set 5% early and late, so the tool adds
none), propagated clocks, on-chip variation, the extraction rules (the same `IHP_rcx_patterns.rules`) and the via
resistances gave no difference. Two things did:

* signoff times IHP's slow corner at maximum RC and the fast corner at minimum RC by scaling the capacitance of the
  nominal extraction by 1.12 and 0.88 (its note: "IHP_rcx_patterns.rules is nominal only: max and min RC are its
  capacitance times 1.12 and 0.88"). The tool extracted nominal capacitance at every corner. This made 84.1 ps of the
  engine's offset at slow and the whole -18.7 ps at fast. ASAP7 has one rule set, which signoff does not scale.
* The blocks' SDCs set the port budgets with `at_mean_arrival`, which picks the register nearest the mean clock
  arrival as reference pin from the timing at the moment the SDC is read. signoff reads the SPEF before the SDC and
  again after it. The tool read the SDC before extracting, so it picked another register, and every port path was
  off by the difference of the two registers' arrival: -2.2 ps at the engine's slow corner (the offset was therefore
  84.1 - 2.2 = 81.9 ps), 2.2 ps at the drop's TT and 2.9 ps at FF.

## Fix

`abutfix/timing.tcl` (`scene_main`) now extracts, scales, writes and reads the parasitics before the SDC, and reads
them again after it, as signoff does, and the configuration key `cap_scale CORNER FACTOR` scales the extracted ground
and coupling capacitance (`adjust_rc`). `blocks/aead/abutfix.cfg` sets `cap_scale slow 1.12` and `cap_scale fast
0.88`. The job format is unchanged apart from the field `cap_scale`, which a job without it reads as 1.

| Figure | Engine before | Engine after | Drop before | Drop after |
|---|---|---|---|---|
| setup WNS at slow, tool / signoff, start | 232.9 / 151.0 ps | 151.0 / 151.0 ps | 28.5 / 28.5 ps | 28.5 / 28.5 ps |
| setup WNS at fast, tool / signoff, start | 1073.2 / 1091.9 ps | 1091.9 / 1091.9 ps | 232.4 / 229.5 ps | 229.5 / 229.5 ps |
| setup WNS at slow, tool / signoff, repair | 234.2 / 150.8 ps | 150.8 / 150.8 ps | 11.9 / 11.9 ps | 11.9 / 11.9 ps |
| largest endpoint difference, any scene | 296.4 ps | 0.0 ps | 2.9 ps | 0.0 ps |
| largest change error, any endpoint | 36.8 ps | 0.030 ps | 0.8 ps | 0.000 ps |
| largest change error within the band | 2.351 ps | 0.002 ps | 0.372 ps | 0.000 ps |
| worst endpoint's change at slow, tool / signoff | +1.229 / -0.153 ps | -0.154 / -0.153 ps | | |

After the fix every endpoint agrees at every scene on both blocks. The engine's residue of 2 fs within the band (30 fs
at most, on an output at fast) is the rounding of the scaled parasitics as the tool writes them. `change_error_ns` is
set to 0.00001 (0.002 ps rounded up) for IHP SG13G2 and to 0 for ASAP7, in both link controller configurations.
`make correlate-aead` passes against that limit, and the comparison of the drop after the fix passed against 0.

## What was not run or is open

* The reduced link controller (CI) shares the kit's settings and got the same `change_error_ns`; it was not run here.
* The IHP margins were calibrated (run record *AEAD engine calibration*) with the tool's nominal capacitance. The
  spread of the unedited reroute came from signoff and stands. The prediction's errors (median 9.5 ps and worst
  96.3 ps at slow, which set `prediction_margin_ns` 0.01 and `guard_band_ns` 0.1) were the tool's own, and now that
  the measured side is scaled by 1.12 while the placement estimate of the prediction is not, they can grow by up to
  about 12% at slow, to about 10.6 and 108 ps. Both margins could then need raising; the calibration was not rerun,
  because it needs the small configuration's start through the flow and its repair chain.
* The engine's repair was not rerun with the fixed timing, so the effect on the 0.2 ps miss is not shown.
* `make test` after the fix (commit of this record): the engine's bench runs, 39 ASAP7 and 58 IHP deck tests and 249
  unit and end-to-end tests passed, with the listed miss `eco_gaps.full_block_refused` (188 s for the unit tests on
  4 jobs). Each `correlate` test and the new `config` tests were also seen to fail on their broken inputs.
