# abutfix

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
