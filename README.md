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
| `make repair-linkctl`, `make reroute-linkctl` | full-size repair and its unedited reroute | outside CI |
| `make judge-linkctl`, `make bars-linkctl` | signoff on start, reroute, repair and baseline, and the bars | outside CI |
| `make table-asap7` | regenerates `tables/asap7.pairs` | outside CI |
| `make model` | Murphi model of the link's replay rules | outside CI |

## Status

Figures below come from commit `df3096d` (CI's clean-clone run of `b3e15a9`) unless a line names another run. Each names its run record under `runs/`.

| Bar or deliverable | State | Figure and run |
|---|---|---|
| pattern deck (ASAP7) | frozen | SHA-256 `c6076215…d385c`; 31 deck tests pass (`make deck-test`) |
| pair table (ASAP7) | built | 848 masters, 431 profiles, `m1_tip` flags 5.133% of ordered pairs, `v0_cluster` none; sample of 7,000 boundaries agrees (`runs/table-asap7`) |
| unit and end-to-end tests | pass | 139 unit and 31 deck tests (`make test`) |
| planted faults | all caught | 5 active of 7 rows caught, 2 shown equivalent (`make faults`) |
| reduced block: weakpoints | met | 245 markers to 0 in one round (`runs/linkctl-ci-repair`) |
| reduced block: rules | met | signoff drc, routing and frozen pass (`runs/linkctl-ci-repair`) |
| reduced block: wirelength | met | +0.07% (`runs/linkctl-ci-repair`) |
| reduced block: timing | **not met** | slow setup WNS 27.8 to 18.9 ps with zero noise (`runs/linkctl-ci-repair`) |
| full-size start | built | run C: setup +23.0 ps, hold +13.4 ps at every corner and mode, 36,337 placed cells at 64.2%, 1,915 deck markers, no router, DRC or LVS fault (`runs/linkctl-start`) |
| full-size repair, development run | done, not judged | first start: 1,999 markers to 0 in one round, no router violation, wirelength -0.03%, 60 min on 8 threads (`runs/linkctl-repair`) |
| full-size baseline, reroute and bars | **open** | not run to the end; see known issues |
| CI time | **not met** | 49 minutes against an aim of twenty (`runs/linkctl-ci-repair`) |

## Known issues

Each open target, failing test and part not yet built, with its reason.

1. **Full-size bars not yet judged.** The full-size start of the link controller was rebuilt with a 30 ps setup
   margin after the first start missed setup by 23 ps once extracted (*Link controller: constraints and flow*).
   That rebuild (run C) finished only at the end of this round of work, so the release runs on it (`make baseline-linkctl`, `repair-linkctl`,
   `reroute-linkctl`, `judge-linkctl`, `bars-linkctl`) were not run. A development repair of the first start cleared
   every marker (`runs/linkctl-repair`), but its unedited reroute, its baseline and signoff were not run, so no
   full-size bar is claimed here.
2. **Timing bar missed on the reduced block.** abutfix's batch timing prediction is not built: every solved batch is
   routed as it is, and the `TIMING` reason is never given. The guard band only penalizes moving cells that already
   have little slack, so a move on a path with 26 to 50 ps of slack can still cost it. The review rows R1 (next-best
   after a timing rejection, tested only in the solver) and R11 (latency of a flop flip's leaf net, which the penalty
   counts but no test checks) stay open with it.
3. **The full configuration is smaller than planned.** Synthesis gives 33,015 cells for the full link controller
   against about 45,000. Every unit of the plan is there, and nothing was padded. The reduced configuration has 5,913
   cells against about 3,000, because the framer, the receive checker and the event crossing alone take about 2,700,
   which makes CI slower than its aim.
4. **Only one deck rule fires on ASAP7.** With rails removed, `v0_cluster` flags no pair of the library, because ASAP7
   keeps signal contacts at least 27 nm from a cell edge. Every weakpoint comes from `m1_tip`, whose flagged gaps of 72
   to 89 nm lie well above the 31 nm tip-to-tip minimum. No lithography simulation backs either threshold.
5. **Router stop and take-back not seen.** The batch split after a detailed-router stop and the take-back after a
   router violation are built but have never run on a real stop (R6).
6. **Metal fill is redone over the whole die.** The detailed router does not see metal fill, so each ECO removes all of
   it and runs the stock density fill again afterwards. Fill therefore changes everywhere, not only in touched
   segments.
7. **Fill is replaced inside solved windows only**, which is narrower than the whole touched segment that the plan
   named. No case where that leaves a cell and fill match was seen.
8. **Approximations in the solver.** Wirelength counts each moved cell's pins against the rest of each net as if that
   cell moved alone, in x only. A proof at its 200,000-state limit takes about 10 s.
9. **Deck test gap.** A deck that passes the wrong transform two levels down the hierarchy is not caught: the wrapper
   case sits directly under the top cell.
10. **Link controller limits.** The receive side has no flow control (a frame that finds the receive crossing full is
    dropped and recovered by a negative acknowledgement); a restart at the receiving end loses frames that may already
    be acknowledged; the restart's quiet period of 256 cycles must outlast the round trip; STOP is taken from one word
    with no CRC; the clock mux can glitch if `loopback` changes while `rx_rst_n` is released; the bench only tests a
    link looped to itself. The Murphi model's liveness was proved at its base size only.
11. **Block checks not run.** Of signoff's function and logic groups only design, bench and coverage were run on the
    link controller; mutants, gatesim, crossings, structure and equivalence were not. `design.json` gives a target of
    0.8 ns while the constraints use 0.9 ns, which stands in `signoff/pending`.
12. **signoff limits in the bar comparison.** Stock-rule DRC markers lie inside cells and are compared by count; opens
    and shorts are named five at a time, so a longer list fails as undecided; a large die's DRC is sampled by window.
13. **IHP SG13G2** (the second release) is not started.

## Running the tests

You run the unit and deck tests from the repository's root with `make test`. Each test prints its progress and a
PASS or FAIL line, and the run ends with a count. `make test-broken` runs every unit test against its own broken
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
