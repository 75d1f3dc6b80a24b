Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again
later from the requirements alone. Each row below is a case that breaks the plan as first written, the change that
answers it, and the test or run that covers it. A row whose cover is not yet in place says so in the last column.

Status of a cover: *in place* means the test or run exists in this repository and was run at the commit that the
README names; *open* means it is not built or not run yet, and the README's known issues list it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The first round flips a flop to clear a weakpoint and its fast-corner hold loss exceeds the prediction. A last
       round that may only take moves back flips it back, and the weakpoint ends as ``TIMING``, which the bar does
       not excuse. Table misses and routing failures end the same way.
     - serious
     - Up to three rounds may move cells, and each solves its windows again without the states that failed. Only
       ``FIXED_PAIR`` and ``NO_LEGAL_MOVE`` are excused, and a weakpoint is listed only once its search is exhausted.
     - unit test ``solve.exclude_gives_next_best`` (a rejected first solution, the next-best returned); end-to-end test
       ``eco.later_rounds_avoid_failed_states``, where two rounds are taken back after router violations and the third
       applies the next-best state; the full-size repair's empty residual list (run record *Full-size link controller
       repair*). Timing: end-to-end tests ``timing_predict.fanout_sink_loss_caught`` (a window the prediction
       drops, listed as ``TIMING``) and ``timing_predict.detour_taken_back_then_next_best`` (a window taken back after
       round 1's route and given its next-best state in round 2); the full-size run's residual list (run record
       *Full-size link controller repair*).
   * - R2
     - A deck that reads every contact flags INVx1 beside INVx1, because every ASAP7 master but FILLERxp5 has rail
       contacts 45 to 63 nm inside both edges. Such a rule flagged about half of all ordered pairs, and no fill can
       clear it.
     - serious
     - The deck removes the supply rails and the contacts on them, and the share of library pairs that each rule
       flags is recorded before the deck is frozen.
     - deck tests ``inv_inv`` and ``inv_inv_fs`` and the constructed ``rail_contacts``; the statistics in *ASAP7 abutment
       pattern deck*.
   * - R3
     - Fill and tap cells are narrow and carry contacts near both edges, and shapes across the shared rail of the
       next row lie within any useful reach. A verdict then depends on third cells, and a characterization array with
       shared rails contaminates itself.
     - serious
     - The deck counts only the shapes of the two cells that share a boundary, in their row. Gaps are chains of
       abutments with fill. The characterization array leaves an empty row between pair rows, and a sample of
       stacked rows and three-cell chains is checked against the pair verdicts.
     - deck tests ``row_flip_a`` to ``row_flip_d`` and ``third_cell``; the characterization's sample check of stacked rows
       and three-cell chains (run record *ASAP7 pair table*).
   * - R4
     - Decap fill placed after detailed routing can break spacing to wires, and nothing checked it. A cell and fill
       match that every fill master shares could not be cleared by another fill.
     - serious
     - Fill goes in before the detailed route, without the masters that the kit's notes forbid beside wires, and the
       router's rule check follows. A cell and fill match that no fill clears goes to the window solve.
     - unit test ``solve.cell_fill_needs_flip``; signoff drc and routing on the reduced repair (run record *Reduced link
       controller repair*) and on the full-size repair (run record *Full-size link controller repair*).
   * - R5
     - The ECO applied the moves before incremental global routing started. The global router learns dirty nets
       from database callbacks on instance moves, so it marked nothing, and evicted cells' pins lay outside the old
       guides.
     - serious
     - Incremental global routing starts before any edit, in the tool and in the baseline.
     - end-to-end test ``repair.packed_pair_evicted``, where the ECO's guide check covers the evicted cell's pins and the
       result routes clean.
   * - R5a
     - A flipped cell keeps the pin access points of its old orientation in the database, so incremental global
       routing sees no pin change on its nets and gives them no new guides, although the pins moved by up to the
       cell's width.
     - serious
     - The ECO runs pin access again after the edits and before incremental global routing ends, and then checks
       that every pin of every rerouted net lies inside one of its net's new guides, stopping the batch if one does
       not. The detailed router then routes on those access points (``-no_pin_access``) instead of analysing every
       pin a second time.
     - the guide check in every ECO (``abutfix: guides of N nets cover their pins`` in each round's log).
   * - R6
     - An ECO detailed route stopped with DRT-1231 on a pin without access. If that pin is a moved cell's, destroying
       more wires does not help, and an abort loses the whole batch. A move taken back left its nets routed to the old
       pin places.
     - serious
     - Pin access is analysed for each master, orientation and site offset, and states without access are never
       used. On a router stop the batch is split in two. Nets of a move taken back are rerouted and checked before the
       database is written.
     - unit test ``solve.denied_state_unused``; end-to-end tests ``eco.batch_bad_window_left_out``,
       ``eco.takeback_routes_clean`` and ``eco.single_window_left_out``, where a via blockage over a moved pin leaves a
       router violation and the window is taken back; ``eco_gaps.iteration_cap`` and
       ``eco_gaps.takeback_reports_cause`` (the router capped at ``droute_end_iter``, and the violations that caused
       the take-back reported apart from those left). Open: the batch split, because no layout was found on which the
       detailed router stops rather than finishing with violations.
   * - R7
     - A weakpoint cleared by swapping fill had no line in a change list of moves, so replay left the old fill and the
       match came back. Lines written per round carried intermediate places, which failed replay's check.
     - serious
     - The change list has one start-to-final line per instance and a line for each fill removed or inserted. Replay
       ends with the router's rule check and the deck, and writes nothing if either fails.
     - end-to-end test ``repair.replay_same_placement`` on a small case, fill included; the replay of the full-size
       change list, which put every component where the repair did and ended clean, and run 4's replay, judged by
       signoff against the repair (frozen, routing and drc pass, 0 cells moved) (run record *Full-size link controller
       repair*). Replay is not part of CI.
   * - R8
     - The 60-minute budget added up only by giving later rounds too little. With a detailed route of about nine
       minutes at 45,000 cells, a router restart and whole-layout checks, two rounds take about 75 minutes.
     - serious
     - The first round is budgeted with its restart reserve, and every step's time is reported. The aim holds when
       one round clears everything, and an overrun is recorded.
     - the run report's time of every step, the ECO's included (run records *Reduced link controller repair* and
       *Full-size link controller repair*, where one round took 50, 57 and, with prediction and six scenes, 41
       minutes, and *Link controller release chain*, where the release run's one round took 15 minutes on 12
       threads). Not met for two rounds: the detailed router's first iterations visit the whole die, so a second
       round's ECO costs about 30 minutes however few windows it holds, and run 3's two rounds took 85 minutes.
   * - R9
     - Noise taken over random reroutes of as many nets as the repair touched catches critical paths that the repair
       never touches, which widens the allowance. Four scenes in one session mix corners in the generated clock's
       latency at the clock mux.
     - serious
     - The noise comes from the unedited reroute of exactly the repair's nets. Timing runs one corner per session,
       with scenes in parallel.
     - ``tools/compare_bars.tcl`` and its unit tests; the full-size comparison (run record *Full-size link controller
       repair*), where run 4's unedited reroute rerouted exactly the nets in the repair's ``rerouted_nets.txt``.
   * - R10
     - Where a free site lies beside a weakpoint, a one-site shift moves pins by 54 nm, while a flip moves a wide
       flop's pins by up to 1.35 um. A flips-first search can lose to the baseline on wirelength.
     - serious
     - Flips and shifts are solved together, so that wirelength chooses, and the unedited reroute's wirelength is
       recorded beside the others.
     - unit tests ``solve.shift_beats_flip`` and ``solve.flip_beats_shift``; the full-size wirelength comparison (run
       record *Full-size link controller repair*).
   * - R11
     - Flipping a flop moves its clock pin, and the ECO reroutes the whole clock leaf net, which changes the latency
       at every sink of that net.
     - serious
     - A clock sink's timing penalty counts the latency change at every sink of its leaf net.
     - end-to-end test ``timing_predict.clock_leaf_sinks_predicted``, where a flop on a four-flop leaf net moves and
       the prediction and calibration cover the clock pins of the other three; unit test
       ``timing.net_slack_reaches_side_load`` for the same rule on a data net. No flip-flop master of the ASAP7 table
       has a flagged edge, so the test moves the flop by a shift, which reroutes the leaf net all the same.
   * - R12
     - A CI that takes a 5,000-cell block through the stock flow, two repair rounds and two signoff runs takes 18 to
       24 minutes before any other test.
     - minor
     - The reduced block has about 3,000 cells and one SRAM, and is judged by ``signoff run --only`` on the deck,
       routing and frozen checks.
     - CI's own time, printed per step by ``.ci/run``. Met for the time: CI took 751 s for its seven steps on a clean
       clone of an idle machine (CI run 8, run record *Reduced link controller repair*). Open for the size: the
       reduced block has 4,227 cells after synthesis against the 3,000 named, and CI repairs it in one round, not
       two, to hold its time.
   * - S1
     - Three cells fill a macro-side segment and only the order C A B is clean. Adjacent swaps reach only B A C and
       A C B, and all three cells are too critical to evict. A search that gives up within its limits would list the
       weakpoint as ``NO_LEGAL_MOVE`` and excuse a repairable weakpoint.
     - serious
     - ``NO_LEGAL_MOVE`` needs a proof over every order, flip and placement without the tool's limits. A weakpoint
       left by the limits is ``SEARCH_LIMIT``, which counts against the bar.
     - unit tests ``solve.prove_reorder_clean`` and ``solve.classify_reorder_not_excused``.
   * - S2
     - The rules bar compared pass and fail items, so a start with three DRC markers and a repair with forty passed.
     - serious
     - The comparison reads individual markers by rule and place, and opens and shorts by net, and fails on any new
       one even where the item already fails on the start.
     - unit test ``compare_bars.new_drc_marker_of_a_failing_rule``, with ``new_open`` and ``new_short_beside_an_old_one``.
   * - S3
     - Replay's closing deck run found the one accepted ``FIXED_PAIR`` match, so no change list of a block with an
       excused weakpoint could ever be replayed.
     - serious
     - The change list records accepted weakpoints on ``accept`` lines, and replay fails only on matches that are not
       among them.
     - end-to-end tests ``repair.fixed_pair_listed`` and ``repair.replay_unaccepted_match``.
   * - S4
     - A reroute changed an unedited net and created a match in a segment that no round touched. A deck run on clips
       around touched segments missed it, and the residual list had no reason for a window never searched.
     - serious
     - The deck reads only the cells' own layouts, never the routing, so a reroute alone cannot create a match on
       either kit. The deck still runs on the whole layout in every round, and a match found after the last round is
       listed as ``ROUND_LIMIT``, which counts against the bar.
     - the deck's own definition (deck test ``third_cell``) and the whole-layout deck run in every round of the repair's
       report; unit test ``solve.classify_proof_outcomes`` for the reason codes.
   * - S5
     - After the receive domain alone is reset, its expected sequence number returns to 0 while the peer's oldest
       unacknowledged frame is 37, so every replay is refused and the link replays forever. Entering loopback in
       mid-traffic fails the same way.
     - serious
     - A link restart, triggered by any single-domain reset or a loopback change, realigns both ends' sequence
       numbers and holds the ports not ready until it is done (*Link controller*, section on resets).
     - the Murphi model (``make model``, with its weakened copy ``no_restart`` caught) and the smoke bench's mid-traffic
       reset runs.
