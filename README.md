# abutfix

abutfix is a post-route repair step that runs in OpenROAD. It clears the cell-abutment lithography weakpoints that a
pattern deck flags on a routed block, by mirroring, shifting and swapping cells and choosing other fill, and routes
all its moves in one incremental ECO per round. The netlist is never edited. The specification
(`doc/specification.rst`) describes the commands, the formats and the bars. *ASAP7 abutment pattern deck*
(`doc/deck_asap7.rst`) gives the deck's rules and their derivation, *Link controller* (`doc/linkctl.rst` and
`doc/linkctl_flow.rst`) the first test block, and *Design review* (`doc/design_review.rst`) the review table.

## Use

You repair a routed ORFS database (`6_final.odb`) with

    bin/abutfix repair -config blocks/linkctl/abutfix.cfg -db 6_final.odb -out build/repair/linkctl

and get `final.odb`, `final.def`, `final.gds`, the change list `changes.tsv`, the residual list `residuals.tsv` and
the run report `report.json` in the output folder. `bin/abutfix replay` applies a change list to the same start,
`bin/abutfix reroute` reroutes the change list's nets with no move (the noise of the bars), and `bin/abutfix check`
only reports. `bin/abutfix characterize -config tables/asap7.cfg` builds a pair table.

| Make target | What it does | Where it runs |
|---|---|---|
| `make test` | unit, end-to-end and deck tests | CI |
| `make linkctl-ci-start` | reduced link controller through the stock flow | CI |
| `make ci-repair`, `make ci-signoff` | repair of the reduced block and its signoff judgement | CI |
| `make faults` | planted faults, each of which must be caught | CI |
| `make linkctl-start` | full-size link controller through the stock flow, each stage's database kept | outside CI |
| `make baseline-linkctl` | the owner's whitespace script on the full-size start | outside CI |
| `make repair-linkctl`, `make reroute-linkctl`, `make replay-linkctl` | full-size repair, its unedited reroute and the replay of its change list | outside CI |
| `make judge-linkctl`, `make bars-linkctl` | signoff on start, reroute, repair and baseline, and the bars | outside CI |
| `make table-asap7` | regenerates `tables/asap7.pairs` | outside CI |
| `make model` | Murphi model of the link's replay rules | outside CI |

## Status

Full-size figures come from the runs recorded in `runs/linkctl-start`, `runs/linkctl-baseline` and `runs/linkctl-repair`
(abutfix at commits `22e5ab0` and `f2ef3e4`), judged by signoff in fresh processes. Test and CI figures come from
CI's clean-clone runs of commits `bf4fa2c` and `acb53c1`, whose tool and tests are those of this commit. Each line names its run record.

| Bar or deliverable | State | Figure and run |
|---|---|---|
| pattern deck (ASAP7) | frozen | SHA-256 `c6076215…d385c`; 39 deck tests pass (`make deck-test`), 6 planted deck faults caught (`make deck-faults`) |
| pair table (ASAP7) | built | 848 masters, 431 profiles, `m1_tip` flags 5.133% of ordered pairs, `v0_cluster` none; sample of 7,000 boundaries agrees (`runs/table-asap7`) |
| unit and end-to-end tests | pass, 1 known miss | 148 of 149 unit tests and 39 deck tests pass; `timing.penalty_outweighs_largest_shift` is a listed miss (`make test`) |
| planted faults | all caught | 5 active of 7 rows caught, 2 shown equivalent (`make faults`) |
| full-size start | built | run C: setup +23.0 ps, hold +13.4 ps at every corner and mode, 36,337 placed cells at 64.2%, 1,915 deck markers, no router, DRC or LVS fault (`runs/linkctl-start`) |
| full-size baseline | run | 369 markers left, setup at SS +18.2 ps, wirelength -0.06%, fails `frozen` (clock buffers moved), 2 h 14 min (`runs/linkctl-baseline`) |
| full-size: weakpoints | met | 1,915 markers to 0 in one round, no residual, in both runs (`runs/linkctl-repair`) |
| full-size: netlist, placement | met | signoff frozen, equiv, lvs and placement pass (`runs/linkctl-repair`) |
| full-size: rules | **not met** | no router marker, open or short; stock-rule DRC markers compared by count rose by 14 (run 1) and 19 (run 2) in the sampled windows (`runs/linkctl-repair`) |
| full-size: timing | **not met** | setup WNS at SS +23.0 to +14.2 ps (run 1) and +15.1 ps (run 2) with zero noise; hold and FF losses under 1.1 ps (`runs/linkctl-repair`) |
| full-size: wirelength | **not met** | +0.01% (run 1) and +0.04% (run 2), inside 2%, but above the baseline's -0.06% (`runs/linkctl-repair`) |
| full-size: replay | run | run 2's change list replayed with every component where the repair put it, router check and deck clean (`runs/linkctl-repair`) |
| full-size: run time | met | one round in 50 min (run 1) and 57 min (run 2) on 14 threads of a loaded machine (`runs/linkctl-repair`) |
| reduced block: weakpoints, rules, wirelength | met | 245 markers to 0, signoff drc, routing and frozen pass, +0.03% (`runs/linkctl-ci-repair`) |
| reduced block: timing | **not met** | slow setup WNS 27.8 to 29.2 ps; hold 0.1 to 0.5 ps worse with zero noise, by abutfix's own timing (`runs/linkctl-ci-repair`) |
| CI time | **not met** | 51 minutes (`acb53c1`) and 83 minutes (`bf4fa2c`, machine shared with full-size runs), against an aim of twenty (`runs/linkctl-ci-repair`) |

## Known issues

Each open target, failing test and part not yet built, with its reason.

1. **Timing bar missed on the full-size block.** Setup WNS at the slow corner fell from +23.0 ps to +14.2 ps in run
   1 and +15.1 ps in run 2, against an unedited reroute that lost nothing. The ECO reroutes every net on a moved pin
   as a whole, and a net with many sinks can come back with a longer branch to a critical sink: in run 2 a 74-sink
   net added 34 ps to one stage of a path that had 44 ps of slack. Two attempts were made: a guard band on the cell's
   own slack (reduced block, 8.9 ps lost), and the worst slack over the cell's nets with a tenfold timing weight (run
   2, 7.9 ps lost, while the reduced block gained 1.4 ps of setup with it). The third, the batch timing prediction
   that takes back the windows whose nets carry a lost path and applies their next-best states, is not built, and
   the `TIMING` reason is never given. Review rows R1 and R11 stay open with it.
2. **The noise of an unedited reroute is near zero.** Rerouting the repair's nets without moves gave 417 nets new
   wires on the full-size block, against about 18,000 in the repair, where the router also reshapes neighbours, and
   none on the reduced block, even when the global router was made to redo those nets. The routers are
   deterministic, so losses under a picosecond (at FF and TT on the full-size block, and of hold on the reduced one)
   fail the timing bar too.
3. **Wirelength bar missed against the baseline.** Both runs stay within 0.04% of the start, but the baseline's
   reroute of 6,297 nets shortened the wires by 0.06%, and the bar asks for less than the baseline. The baseline
   itself fails signoff's `frozen` check, because its legalization moved 11 clock-tree buffers.
4. **Stock-rule DRC markers rise.** Markers of the kit rules that every stock ASAP7 block breaks (M4.S.5 most of all)
   are not judged by signoff and are compared by count. They rose by 14 and 19 in the 36 windows that signoff
   samples, and by 21 in the baseline, so the rules bar fails.
5. **Known miss `timing.penalty_outweighs_largest_shift`.** A cell less than about 1.5 ps inside the guard band can
   still be moved in preference to a three-site shift of a free neighbour, because its penalty (1 a ps) is below the
   shift's cost (0.5 a site), which the specification's Timing section does not allow.
6. **The full configuration is smaller than planned.** Synthesis gives 33,015 cells for the full link controller
   against about 45,000. Every unit of the plan is there, and nothing was padded. The reduced configuration has 5,913
   cells against about 3,000, because the framer, the receive checker and the event crossing alone take about 2,700,
   which makes CI slower than its aim.
7. **Only one deck rule fires on ASAP7.** With rails removed, `v0_cluster` flags no pair of the library, because ASAP7
   keeps signal contacts at least 27 nm from a cell edge. Every weakpoint comes from `m1_tip`, whose flagged gaps of 72
   to 89 nm lie well above the 31 nm tip-to-tip minimum. No lithography simulation backs either threshold.
8. **Router stop not seen.** The take-back after a router violation is tested on small cases with a blocked pin
   (`tests/unit/eco.test`), but no layout was found on which OpenROAD's detailed router stops rather than finishing
   with violations, so the batch split after a stop has never run (R6).
9. **ECO weaknesses found by the take-back tests.** The detailed route is not capped in iterations, so an unroutable
   move costs all 64 of them before its window is taken back. After a take-back, the round's log and `report.json`
   give the violations left, not those that caused it. `final.def` has no routing blockages, because the ECO removes
   them before writing it (`final.odb` keeps them). Pin access analysis needs a free row of each orientation, and on
   a small, full block it stops with an internal error instead of a clear message.
10. **Metal fill is redone over the whole die.** The detailed router does not see metal fill, so each ECO removes all
    of it and runs the stock density fill again afterwards. Fill therefore changes everywhere, not only in touched
    segments.
11. **Fill is replaced inside solved windows only**, which is narrower than the whole touched segment that the plan
    named. No case where that leaves a cell and fill match was seen.
12. **Approximations in the solver.** Wirelength counts each moved cell's pins against the rest of each net as if that
    cell moved alone, in x only. A proof at its 200,000-state limit takes about 10 s.
13. **Link controller limits.** The receive side has no flow control (a frame that finds the receive crossing full is
    dropped and recovered by a negative acknowledgement); a restart at the receiving end loses frames that may already
    be acknowledged; the restart's quiet period of 256 cycles must outlast the round trip; STOP is taken from one word
    with no CRC; the clock mux can glitch if `loopback` changes while `rx_rst_n` is released; the bench only tests a
    link looped to itself. The Murphi model's liveness was proved at its base size only. The transmit side decodes
    `quiet` and `active` from its two-bit mode ahead of their synchronizers, where they can glitch; the block is
    frozen, so this stands in `signoff/pending` for the crossings check.
14. **Block checks not run.** Of signoff's function and logic groups only design, bench and coverage were run on the
    link controller, equiv on the full-size runs and crossings on the start, where it fails (item 13); mutants,
    gatesim, structure and rtl were not.
    `design.json` gives a target of 0.8 ns while the constraints use 0.9 ns, which stands in `signoff/pending`.
15. **signoff limits in the bar comparison.** Stock-rule DRC markers lie inside cells and are compared by count; opens
    and shorts are named five at a time, so a longer list fails as undecided; a large die's DRC is sampled by window.
16. **IHP SG13G2** (the second release) is not started.

## Running the tests

You run the unit and deck tests from the repository's root with `make test`. Each test prints its progress and a
PASS or FAIL line, and the run ends with a count. A test listed in `tests/expected_failures.txt` is a known miss: it
is printed apart and alone does not fail the run, while a listed test that passes does. `make test-broken` runs every unit test against its own broken
input, where each must fail.

CI runs `.ci/run` (or `make ci`) on a clean clone, as root with an empty home and no input. It checks and installs the
tools that it uses, creates `build/` as a plain folder, and then runs these steps, printing the time of each:

| Step | Command | What it does |
|---|---|---|
| test | `make test` | unit and deck tests |
| linkctl-ci-start | `make linkctl-ci-start` | takes the reduced link controller through the stock flow |
| repair | `make ci-repair` | runs `abutfix repair` on the reduced start into `build/ci/repair` |
| signoff | `make ci-signoff` | judges the repair with `signoff run signoff/linkctl_ci.toml --only drc,routing,frozen`, own deck included |
| faults | `make faults` | plants each fault of the fault table and checks that it is caught |

A step that cannot run fails, and the later steps still run. The last line reads `N passed, N failed`, and the exit
status is nonzero if any step failed.

### Planted faults

`tests/faults/faults.tsv` lists the faults. Each row names a file, the text of one line in it, an operator and the
check that must catch it. The operators are `invert_comparison`, `swap_logic`, `increment_constant`,
`decrement_constant`, `drop_line`, `swap_arguments` and `negate_condition`. Rows are drawn, never chosen, by
`tclsh tests/faults/faults.tcl draw SEED COUNT CHECK FILE...`, which picks lines at random and an operator that applies
to each, and only appends to the table. A fault follows its line by text, so when you rewrite a line that a row
names, you write the new text into the row. A row leaves the table only if its fault no longer builds or its logic
is deleted. A fault that is shown to be equivalent keeps its row with the status `equivalent: REASON`, and another is
drawn.

`make faults` copies the tree for each row into `build/faults/ID`, plants the fault and runs the check there. Each
check must first pass on a clean copy, or its faults are not judged and the run fails. The checks are make targets
run in the copy, or `unit:STEM,...` for the named unit test files. `flow-sdc-check` (`tools/check_flow_sdc.tcl`)
reads the reduced block's post-CTS database of the main build with the flow's merged-mode constraints, so it needs
`make linkctl-ci-start` first. `faults-sdc-check` judges the same block's signoff modes with `signoff --early` on its
placed database. A check that times out (`FAULTS_MINUTES`, 30 by default) counts as a catch and is printed as a time-out. The run
fails if any fault is missed or not judged.

### Bars and baseline

These runs are outside CI. `make baseline-linkctl` runs the owner's whitespace script (`baseline/whitespace.tcl`) on
the full-size start, and `make baseline-linkctl-ci` on the reduced one. Each runs the deck on the start, inserts one
site of whitespace at each flagged abutment of two cells, legalizes, refills, reroutes with the ECO recipe of the
tool, streams the GDS as the stock flow does, runs the deck again and records each step's time in
`build/baseline/BLOCK/times.tsv`.

`tclsh tools/compare_bars.tcl -start DIR -reroute DIR -repair DIR -baseline DIR -residuals FILE` reads the signoff
output folders (`--out`) of the four runs and prints one PASS or FAIL line for each bar of the specification, ending
with a count. A missing file, check or figure, or a line that it cannot read, fails that bar with the reason. Note
these limits of what signoff writes:

* Markers of the kit's stock rules are compared by count, since they lie inside cells and move with them. Every other
  marker is compared by rule and place.
* Opens and shorts are compared by net from the report's item text, which names at most five. A longer list on the
  repair, or a new net where the start's list was cut, fails the bar as undecided.
* On a die of over 36 windows signoff runs the kit's deck on a sample of windows, and the sample can differ between
  runs. A marker in a window that only the repair's run checked then counts as new, and a window that only the
  start's run checked is not judged on the repair. The bar's line says when the deck was sampled.

## Repository

| Folder | Contents |
|---|---|
| `abutfix/`, `bin/` | the tool, Tcl in OpenROAD, and its launcher |
| `deck/` | the ASAP7 pattern deck, its runner and the characterization array's layout script |
| `tables/` | the generated pair table and the configuration that generates it |
| `blocks/linkctl/` | the link controller: Murphi model, RTL, bench, flow settings, constraints, repair configurations |
| `baseline/` | the owner's whitespace script |
| `signoff/` | signoff configurations and the pending list |
| `tests/` | unit and end-to-end tests, deck tests, `cases/` (inputs the project writes), planted faults |
| `tools/` | the bar comparison, the flow-mode constraint check and the stage hashes |
| `runs/` | run records |
| `doc/` | specification, block documents and the review table |

The tools are those installed on the machine: OpenROAD, Yosys, KLayout, Verilator and the ORFS ASAP7 platform in
`$FLOW_HOME`. rumur (Debian) is needed by `make model` only.
