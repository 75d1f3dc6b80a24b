# Run records

Each folder holds the record of one run that decided something, with the tools' figures and short excerpts of their
reports. A record names the commit it ran from and the SHA-256 of the deck and the pair table.

| Record | What it decided |
|---|---|
| `table-asap7/` | the ASAP7 pair table and the share of library pairs that each deck rule flags |
| `table-sg13g2/` | the IHP SG13G2 pair table, its shares of library pairs and its checks against the deck |
| `linkctl-start/` | the link controller's starts (run C for development, run D for the release): sources, settings and signoff figures |
| `linkctl-drop/` | the link controller's next RTL revision (receive flow control) through the stock flow on run D's floorplan at the default repair effort, its legal baseline, its repairs with the tool as released and with this release's tool, and the crossing limits judged on the netlists of the mended RTL |
| `linkctl-mended-start/` | the drop with the reset and damaged-header faults mended, through the stock flow again: its bench, start figures and judgement, its function checks, and the release chain on it (repair, reroute, replay, judges, bars; full deck stopped at its bound) |
| `linkctl-edge-start/` | the link controller's RTL with core ports that change only at core edges, through the stock flow: the fault and its bench runs, the reduced block in CI, the flow's stages and hashes, the start's judgement and function checks, mutants, and the release chain on it as far as it ran |
| `linkctl-ci-repair/` | abutfix on the reduced link controller |
| `linkctl-repair-dev/` | abutfix on the full-size link controller's first start (development run) |
| `linkctl-baseline/` | the owner's whitespace script on the full-size start, judged by signoff |
| `linkctl-repair/` | abutfix five times on the full-size start, with the unedited reroutes, signoff and the bars |
| `linkctl-eco-footprint/` | which ECO step gave new wires to nets that no moved pin touches, on the reduced link controller |
| `linkctl-floorplan/` | floorplan trials that leave the rows beside the SRAMs packed |
| `linkctl-release/` | the full-size release chain from a clean checkout, and the release run of 1.0 |
| `linkctl-hold-trace/` | the cause of the release run's hold losses (coupling of rerouted nets onto an SRAM's capture clock trunk) and the take-back that maps such losses to windows |
| `aead-calibration/` | the IHP SG13G2 kit's timing margins, calibrated on the AEAD engine's small configuration before the full start was frozen, with the first repair chain on it |
| `aead-estimate/` | the AEAD engine's cell count and first trial periods, from its units synthesized alone |
| `aead-start/` | the AEAD engine's period trials and its frozen start and baseline, judged by signoff |
| `aead-repair/` | the first repair chain on the engine's start: repair, unedited reroute, replay, judges, bars and the flow deck on the whole die |
| `timing-correlation/` | the tool's scene timing against signoff's, endpoint by endpoint, on a start and a repair of each kit: the cause of the engine's 82 ps offset at slow (nominal capacitance, and the SDC read before the parasitics), its fix, and each kit's change error within the guard band |
| `full-deck/` | each kit's full deck on the layers that the release 2.0 repairs redrew, by rule and place on clips of a whole-die XOR and on the whole die |
| `release-2.1/` | the three blocks' whole chains from clean clones with this release's make targets, in two passes (the drop and the engine again with the release tool): steps, times, bars, pictures, the engine's typical setup miss traced arc by arc, a small ECO's route time and where the router spends it, the full kit decks of the three repairs after their chains, the profile that left ASAP7's latch-up rule out of the whole-die slice, and what failed or went unchecked |
