abutfix user guide
==================

abutfix clears cell-abutment weakpoints from a block that the stock ORFS flow has routed, filled and extracted. Some
standard-cell pairs print badly when they abut, because contacts and first-metal shapes of the two cells form a
cluster across their shared edge. The pattern deck of the kit flags these clusters, and the pair table of the
library says in advance which master pairs, in which flips, the deck will flag. abutfix mirrors cells about the
vertical axis, shifts them by whole sites, swaps neighbours and chooses other fill until the deck finds nothing, and
then reroutes the nets on the moved pins in one incremental ECO. The netlist is never edited, so timing is held only
by the choice of moves. Clock-tree cells, taps, end caps and dont-touch instances stay where they are.

You run abutfix on the block's ``6_final.odb``, once the flow has finished detailed routing, fill and extraction,
and before sign-off. You then judge its result with signoff in a fresh process, against the same checks on the
start.

Inputs
------

The database is given on the command line, and every other input is named in the run configuration:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Where it comes from
   * - routed database
     - the flow's ``6_final.odb``, routed, filled and with metal fill, given with ``-db``
   * - constraints
     - one SDC set for each mode, the same files that the flow and signoff read
   * - corners
     - the Liberty files of each corner, macros included, and the kit's extraction rules and RC setup
   * - technology and library
     - the technology LEF, the cell and macro LEFs, the cell GDS files and the KLayout technology file that the flow
       streams with
   * - pattern deck
     - the kit's deck (``deck/asap7_abutment.drc``), which is frozen
   * - pair table
     - the library's table (``tables/asap7.pairs``), generated from that deck (see `Characterizing a library`_)

The start is extracted again by the tool for each corner unless you give its parasitics with ``spef``.

Run configuration
~~~~~~~~~~~~~~~~~

The configuration is a text file with one setting a line, a key followed by its values in Tcl list syntax. ``#``
starts a comment. Environment variables such as ``$FLOW_HOME`` are expanded, and relative paths count from the folder
that you start the tool in. ``blocks/linkctl/abutfix.cfg`` is a complete example for ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 18

   * - Key
     - Value
     - Default
     - Needed by
   * - ``kit``
     - ``asap7`` or ``ihp-sg13g2``, checked against the table
     -
     - every command
   * - ``tech_lef``
     - the technology LEF
     -
     - every command
   * - ``lef``
     - the cell and macro LEFs
     -
     - every command
   * - ``cell_gds``
     - the library GDS files
     -
     - every command
   * - ``layer_tech``
     - the KLayout technology file (``.lyt``), which must hold a ``<lef-files>`` element
     -
     - all but ``characterize``
   * - ``layer_map``
     - the GDS layer map for streaming
     - the map that the ``.lyt`` names
     -
   * - ``gds_allow_empty``
     - a pattern of masters that may have no layout when the GDS is streamed (SRAM abstracts)
     -
     -
   * - ``deck``
     - the pattern deck
     -
     - every command
   * - ``deck_layers``
     - boundary, contact and first-metal layers of the deck as ``LAYER/DATATYPE``
     - read from the deck
     -
   * - ``profile_rails``
     - ``remove`` the rails from the edge profiles as the deck does, or ``keep`` every shape
     - ``remove``
     -
   * - ``table``
     - the pair table (for ``characterize``, the name of the table to write)
     -
     - every command
   * - ``corner NAME ROLE LIBS``
     - one line for each corner, with the role ``slow``, ``typical`` or ``fast``. Exactly one slow and one fast
       corner, and at most one typical corner.
     -
     - ``repair``, ``replay``, ``reroute``
   * - ``rc_setup``
     - a Tcl file with the kit's ``set_layer_rc`` and ``set_wire_rc``
     -
     - ``repair``, ``replay``, ``reroute``
   * - ``rcx_rules``
     - the extraction rules
     -
     - ``repair``, ``replay``, ``reroute``
   * - ``cap_scale CORNER FACTOR``
     - factor on the extracted capacitance at one corner, for rules that are nominal only
     - 1
     -
   * - ``spef CORNER FILE``
     - parasitics of the start at one corner, read in place of a fresh extraction
     - none
     -
   * - ``mode NAME SDC...``
     - one line for each mode with its SDC files. At least one.
     -
     - ``repair``, ``replay``, ``reroute``
   * - ``derate``
     - early and late derate at every scene where the SDC sets none, at most 0.5
     - 0.05
     -
   * - ``dont_touch``
     - instance name patterns (glob) that are fixed cells
     - none
     -
   * - ``fill_masters``
     - fill masters that the tool may place, widest first
     -
     - ``repair``, ``replay``
   * - ``fill_forbidden``
     - masters never placed as fill
     - none
     -
   * - ``fill_density_layer``
     - layer whose area the fill choice keeps, read from the fill masters' LEF shapes (``Metal1`` on IHP SG13G2)
     - none
     -
   * - ``metal_fill_rules``
     - the flow's ``density_fill`` rules, used to fill metal again after each ECO
     -
     - a start with metal fill
   * - ``window_cells``
     - cells on each side of a weakpoint in a window
     - 4
     -
   * - ``shift_sites``
     - largest shift of a cell, in sites
     - 3
     -
   * - ``evict_radius_um``
     - largest distance of an eviction from a packed segment
     - 20
     -
   * - ``guard_band_ns``
     - margin above each scene's worst slack at the start below which a cell's moves carry a timing penalty
     -
     - ``repair``
   * - ``reroute_spread_ns``
     - measured spread of an unedited reroute, added to the guard band and to each path's allowance
     - 0
     -
   * - ``change_error_ns``
     - largest error of the tool's timing in an endpoint's change of slack against signoff's, from the kit's
       correlation run. A changed endpoint must stay this far above the start's worst slack.
     - 0
     -
   * - ``prediction_margin_ns``
     - error of the batch prediction that is tolerated before the route
     - 0.002
     -
   * - ``change_error_ns``
     - largest error against signoff in the change of endpoint slack within the guard band, from the kit's
       correlation run (``make correlate-aead``, ``make correlate-linkctl``)
     - 0
     -
   * - ``min_layer``, ``max_layer``
     - routing layers of the ECO, as the flow set them
     -
     - ``repair``, ``replay``, ``reroute``
   * - ``eco_max_layer``
     - top layer of the ECO's global route, so that a net that it routes again gets no guide above it (the
       detailed route keeps ``max_layer``)
     - not set
     -
   * - ``eol_keepout LAYER WIDTH BACKWARD SIDE FORWARD``
     - one line a layer: an end-of-line keep-out in um that each ECO session gives the router and takes out before
       it writes, for a rule that the technology LEF lacks (ASAP7's ``M4.S.5`` is ``eol_keepout M4 0.025 0.044
       0.025 0.040``)
     - not set
     -
   * - ``droute_end_iter``
     - last detailed routing iteration of each ECO, counted from 0
     - 8
     -
   * - ``neighbour_halo_um``
     - distance from an edited cell within which nets on the lowest layers are rerouted too
     - not set
     -
   * - ``stock_deck``
     - the kit's KLayout DRC deck, run on clips after each ECO of ``repair``: the flow's ``.lydrc`` file (ASAP7's
       ``asap7.lydrc`` or IHP SG13G2's ``sg13g2_minimal.lydrc``) or a plain ``.drc`` script. When it is set, every
       ECO also holds the wires of the nets that it does not reroute
     - not set, and then no clip check and no held wires
     -
   * - ``clip_tile_um``
     - side of the square tiles that make the clips around the rerouted wires
     - 5
     -
   * - ``threads``
     - parallel processes and router threads
     - 4
     -

An unknown key, a key given twice (except ``corner``, ``mode``, ``spef`` and ``eol_keepout`` on other layers) or a file that does not exist stops the
tool before it reads the database.

Commands
--------

You start every command as ``bin/abutfix COMMAND OPTIONS`` from the repository's root. It runs ``openroad`` in batch
mode and prints a line for each step as it goes. Results are built in a staging folder beside the output folder
(``.NAME.staging``) and moved into place only when the command ends, so a run that stops leaves no partial output.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Command
     - What it does
     - Options it needs
   * - ``check``
     - runs the deck on the start, maps each marker to its two cells and compares with the table. Edits nothing.
     - ``-config``, ``-db``, ``-out``
   * - ``repair``
     - the repair: up to ``-rounds`` rounds of solve, prediction, ECO, timing and deck, within the ``-minutes``
       budget. Each round hands on a result that holds timing and rules, or its input unchanged.
     - ``-config``, ``-db``, ``-out``
   * - ``replay``
     - applies a change list to the same start with the same ECO, checks the result with the router and the deck,
       and times the start and the result at every scene
     - ``-config``, ``-db``, ``-changes``, ``-out``
   * - ``reroute``
     - the unedited reroute: reroutes the nets of ``-nets`` (or those that the change list would reroute) with every
       cell where it was. Its figures are the noise that the timing bar allows.
     - ``-config``, ``-db``, ``-changes``, ``-out``, and usually ``-nets``
   * - ``characterize``
     - builds a pair table from the library's LEF and GDS and the deck
     - ``-config``, ``-out``

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Option
     - Meaning
   * - ``-config FILE``
     - the run configuration
   * - ``-db FILE``
     - the routed start database
   * - ``-out DIR``
     - the output folder, which must not exist or must be empty
   * - ``-changes FILE``
     - a repair's ``changes.tsv``
   * - ``-nets FILE``
     - a repair's ``rerouted_nets.txt``, one net a line
   * - ``-rounds N``
     - rounds that may move cells, 1 to 5 (default 3)
   * - ``-minutes N``
     - time budget of ``repair`` in minutes, a positive number (default 120). A later round starts only when twice
       the longest judged route so far still fits.
   * - ``-threads N``
     - overrides the configuration's ``threads``

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Exit
     - Meaning
   * - 0
     - the command succeeded
   * - 1
     - the command ran to its end but failed its own bar. ``repair`` and ``replay`` still write their outputs when
       weakpoints that count against the bar are left. ``replay`` writes nothing when it finds a router violation or
       a deck match that the change list does not accept, and ``characterize`` writes nothing.
   * - 2
     - bad or unsupported input. The line ``abutfix: error: ...`` names the object and the rule, and nothing is
       written.
   * - 3
     - a tool step crashed or stopped (``abutfix: internal error: ...``). Nothing is written.

Two environment variables help when a run fails. ``ABUTFIX_KEEP_STAGING=1`` keeps the staging folder of a failed
run, because the logs that an internal error names are inside it and are otherwise deleted. ``ABUTFIX_KEEP_WORK=1``
keeps the work files (``work/``) of a successful ``repair``, ``replay`` or ``reroute`` in its output folder.

Worked example: the reduced link controller
--------------------------------------------

The reduced link controller is a small configuration of the first test block with one SRAM, and CI repairs it on
every commit. From a clean clone you build its start with the stock flow. The time of each step of this example on
3 threads is in the run record *Reduced link controller repair*, section "Guide trial on the reduced block". The
whole example took about 52 minutes there, of which the flow took 12.

The flow takes 15 threads by default, and signoff takes every core that it may run on. On a shared machine set
``LINKCTL_CI_CORES`` for the flow, ``BASELINE_CORES`` (default 4) for the baseline, ``-threads`` for each
``bin/abutfix`` command and ``-j`` for each signoff run, as the example does with 3.

.. code-block:: sh

   make linkctl-ci-start LINKCTL_CI_CORES=3
   start=build/linkctl_ci/results/asap7/linkctl_ci/base

First look at what the deck finds. ``check`` streams the start, runs the deck and writes every weakpoint with reason
``OPEN``.

.. code-block:: sh

   bin/abutfix check -config blocks/linkctl/abutfix_ci.cfg -db $start/6_final.odb -out build/guide/check -threads 3

Its ``report.txt`` should show ``deck_only 0`` and ``table_only 0``. A weakpoint that the deck flags and the table
does not know means that the table is out of date for this library or deck, and the repair will treat it as a table
miss.

Then repair the block. CI runs one round on this block (see `Run time and quality`_), and so does this example.

.. code-block:: sh

   bin/abutfix repair -config blocks/linkctl/abutfix_ci.cfg -db $start/6_final.odb -rounds 1 -threads 3 \
       -out build/guide/repair

The round routes its batch, times the result at every scene and runs the deck on the whole layout. Where windows
lose timing or rules, it prints ``round 1: route 1 of 3: N windows named (T timing, R rules); routing M windows again
from the round's input`` and routes the batch again without them, at most twice. It ends with ``round 1 committed:
...`` or ``round 1 dropped: ...``, and a dropped round hands back the start. With one round a named window is never
kept: its weakpoint is listed as ``TIMING`` or ``ROUTE``, and the repair exits 1.

The repair writes ``final.odb``, ``final.def`` and ``final.gds`` with the change list, the residual list and the run
report (see `Reading the results`_). For the timing bar you also need the unedited reroute of the same nets, and for
the wirelength bar the owner's whitespace baseline on the same start:

.. code-block:: sh

   bin/abutfix reroute -config blocks/linkctl/abutfix_ci.cfg -db $start/6_final.odb \
       -changes build/guide/repair/changes.tsv -nets build/guide/repair/rerouted_nets.txt -threads 3 \
       -out build/guide/reroute
   make baseline-linkctl-ci BASELINE_CORES=3

The baseline ends with a line ``baseline: markers N on the start, M after the baseline``. Its whitespace does not
clear every weakpoint, so M is not zero.

Judge the start, the reroute, the repair and the baseline with signoff, each in its own output folder. The start is
the reference of the ``frozen`` check, so that check is left out of its own run.

.. code-block:: sh

   judge="signoff run signoff/linkctl_ci_eco.toml -j 3"
   checks=timing,routing,drc,lvs,placement,frozen,equiv
   baseline=build/baseline/linkctl_ci/results/asap7/linkctl_ci/base
   $judge -D run=start -D odb=$start/6_final.odb -D gds=$start/6_final.gds \
       --only timing,routing,drc,lvs,placement,equiv --out build/guide/judge/start
   $judge -D run=reroute -D odb=build/guide/reroute/final.odb -D gds=build/guide/reroute/final.gds \
       --only $checks --out build/guide/judge/reroute
   $judge -D run=repair -D odb=build/guide/repair/final.odb -D gds=build/guide/repair/final.gds \
       --only $checks --out build/guide/judge/repair
   $judge -D run=baseline -D odb=$baseline/6_final.odb -D gds=$baseline/6_final.gds \
       --only $checks --out build/guide/judge/baseline

Each run prints a line for each check and ends with its verdict. The repair should end with ``SIGNOFF PARTIAL``,
which means that every check run passed and ``--only`` left the others out. The start, the reroute and the
baseline keep weakpoints, so their ``drc`` check fails on the pattern deck's markers and they end with ``SIGNOFF
FAIL``. That is expected, and the comparison reads their figures all the same. Then compare the four:

.. code-block:: sh

   tclsh tools/compare_bars.tcl -start build/guide/judge/start -reroute build/guide/judge/reroute \
       -repair build/guide/judge/repair -baseline build/guide/judge/baseline -residuals build/guide/repair/residuals.tsv

Expect the comparison to exit 1 on this block. In the guide trial 28 bars passed and 9 failed. Setup WNS at the
slow corner lost 0.25 ps against the unedited reroute in both modes, five hold WNS lines lost 0.02 ps or less, the
stock-rule DRC counts rose for four rules, and the repair's wire was 0.06 um longer than the baseline's. The weakpoint,
routing, frozen, equiv and placement bars passed. Slack is printed to 0.1 ps but judged unrounded, so a ``FAIL``
line can show the repair equal to its limit. The exact figures are under ``checks.slack.figures`` in each
``report.json``. The README's known issues 1, 2 and 5 give the causes of the timing and DRC lines.

Last, replay the repair's change list on the start. ``replay`` takes no ``-nets``, because it reroutes the nets on the
moved pins itself. The replay must reproduce the repair, so you judge it with the repair as the reference of the
``frozen`` check (``-D start``), and only ``frozen``, ``routing`` and ``drc`` are run.

.. code-block:: sh

   bin/abutfix replay -config blocks/linkctl/abutfix_ci.cfg -db $start/6_final.odb \
       -changes build/guide/repair/changes.tsv -threads 3 -out build/guide/replay
   $judge -D run=replay -D odb=build/guide/replay/final.odb -D gds=build/guide/replay/final.gds \
       -D start=build/guide/repair/final.odb --only frozen,routing,drc --out build/guide/judge/replay

The replay should exit 0 with ``deck_matches 0`` in its ``report.txt`` and an empty residual list. If the repair left
weakpoints that count against the bar, the replay exits 1 as the repair did, writes its outputs all the same, and its
residual list should equal the repair's. Its ``report.txt`` gives each scene's slack after the replay beside the
start's, timed as the repair times its rounds, so you can compare it with the repair's ``final`` slack. signoff should end
with ``SIGNOFF PARTIAL``, and its ``frozen`` check should count no cell moved and no net rerouted against the repair
(``cells_moved`` and ``nets_rerouted`` in ``report.json``). In the guide trial the replay's ``final.def`` was
identical to the repair's.

``make ci-repair`` and ``make ci-signoff`` run the same repair and a shorter judgement (``drc``, ``routing`` and
``frozen``) as CI does. CI's runs, with their moves, timing and times, are in the run record *Reduced link
controller repair*.

Reading the results
-------------------

Change list
~~~~~~~~~~~

``changes.tsv`` has one ``move`` line for each instance whose orientation or location differs between the start and
the final database, with its start and final orientation and origin in database units. Each fill cell removed or
inserted has a ``fill_remove`` or ``fill_insert`` line. Each line of the residual list has an ``accept`` line with
its reason, its two instances, its place in microns and its detail, whatever the reason, so that ``replay`` can tell
it from a new match and write the same residual list. The header holds the SHA-256 of the start database, the table
and the deck, and ``replay`` refuses a start whose hash differs.

.. code-block:: text

   move	u_tx/_1234_	NAND2xp5_ASAP7_75t_R	N	10260	40500	FN	10314	40500
   fill_remove	FILLER_1_77	FILLER_ASAP7_75t_R	FS	11070	40770
   fill_insert	abutfix_fill_12	FILLERxp5_ASAP7_75t_R	FS	11070	40770
   accept	TIMING	u_rx/_0871_	u_rx/_0872_	33.480	61.020	2 clean configurations rejected for timing, 0 for routing

Residual list
~~~~~~~~~~~~~

``residuals.tsv`` has one line for each weakpoint left after the last round: its place, the rule, the two instances,
the reason and a detail, below a ``#`` title line and a column line. An empty list (these two lines only) is what
you want. Only ``FIXED_PAIR`` and
``NO_LEGAL_MOVE`` are excused by the weakpoint bar, and ``repair`` and ``replay`` exit 1 when any other reason is
present. A replay writes the lines of its change list's ``accept`` lines that the deck still flags, so the replay of a
repair's own change list gives the repair's residual list.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Reason
     - Meaning and what you do
     - Counts against the bar
   * - ``FIXED_PAIR``
     - both cells are fixed cells (a tap, end cap, clock-tree cell or dont-touch instance, or a cell whose
       placement status is FIRM, LOCKED or COVER). The tool may move neither.
     - no
   * - ``NO_LEGAL_MOVE``
     - an exhaustive search of the whole segment, without the tool's limits, found no clean arrangement. The detail
       gives the search's size.
     - no
   * - ``SEARCH_LIMIT``
     - no clean arrangement was found within ``window_cells``, ``shift_sites`` and ``evict_radius_um``, and none
       was shown not to exist. Widen the limits and repair again.
     - yes
   * - ``TIMING``
     - every clean arrangement tried lost more timing than allowed. Where its window was routed, the detail lists
       each state with its round, moves and loss, for example ``r2 flip u_tx/_1234_: setup func/slow -1.3 ps``. See
       `Run time and quality`_.
     - yes
   * - ``ROUTE``
     - every clean arrangement tried left a pin without access or a net that the router could not finish
     - yes
   * - ``TABLE_MISS``
     - the deck flags an abutment that the table calls clean, or a marker lies on no cell boundary. Characterize the
       library again with the current deck.
     - yes
   * - ``ROUND_LIMIT``
     - the match appeared in the last round's closing deck run, so no round was left to repair it
     - yes
   * - ``BUDGET``
     - the time budget ended the repair before its last round. Give a larger ``-minutes``.
     - yes
   * - ``OPEN``
     - written by ``check`` only
     - yes

Run report
~~~~~~~~~~

``report.json`` holds the run's figures and ``report.txt`` the same as a readable table. Slack figures are in ns,
for each scene ``MODE/CORNER``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Key
     - Contents
   * - ``command``, ``start_db``, ``table_sha256``, ``deck_sha256``
     - the command, the start's path and SHA-256, and the hashes of the table and the deck
   * - ``identification``
     - ``deck_matches`` (markers on the start), ``mapped`` (weakpoints, one per boundary), ``table_matches``,
       ``deck_only`` and ``table_only`` (boundaries in one set only) and ``unmapped`` (markers on no boundary)
   * - ``packed``
     - packed segments of the start and the weakpoints in them, and of both those beside a macro or a blockage
   * - ``rounds``
     - one entry per round: ``windows``, ``matches_in``, ``matches_out``, ``deck_markers``, ``moves`` (``flip``,
       ``shift``, ``swap``, ``evict``, ``push``, ``fill``), ``applied``,
       ``taken_back``, ``dropped``, ``router_violations``, ``router_violations_left``, ``rerouted_nets``,
       ``router_iterations``, the antenna figures (``antenna_check``, ``antenna_start_nets``, ``antenna_new_nets``,
       ``antenna_new_left``), the stock-rule figures of the clip check (``clip_check``, ``clip_boxes``, ``clip_new``,
       ``clip_fix_nets``, ``clip_fixed``, ``clip_below``, ``clip_taken_back``, ``clip_left``, ``clip_left_rules``),
       ``wirelength_um``, ``slack``, ``prediction``, ``routes``, ``outcome``, ``outcome_reason``, ``calibration``
       and ``seconds``. The slack and the ECO's figures are those of the route that the round committed, or of its
       last route where it was dropped.
   * - ``seconds``
     - the time of each step of the run, the ECO's steps as ``eco_STEP``
   * - ``final``
     - ``deck_matches`` on the final layout, ``residuals`` counted by reason, ``fill`` (cells and sites of fill
       removed and placed, for each master too, and the area on ``fill_density_layer``), ``wirelength_um`` and
       ``start_wirelength_um``, the ``slack`` of the database handed back, ``database`` (the round whose database
       is handed back, 0 for the start, and why), ``budget`` (the budget's minutes, the minutes used and the rounds
       that ``-rounds`` still allowed) and the run's ``seconds``. For ``replay`` and ``reroute`` the ECO's router
       figures and ``rerouted_nets`` are here too, and ``replay`` adds ``accepted_cleared``, the accepted
       weakpoints that the deck no longer flags.

Under ``slack``, each scene gives ``setup_wns_ns``, ``setup_tns_ns``, ``hold_wns_ns`` and ``hold_tns_ns`` after the
round, the same four of the start with ``start_`` before each, and the predicted worst setup and hold slack.
``routes`` has one entry for each judged route of the round: the windows routed and applied, the windows ``named``,
of them ``named_timing`` on a lost path, ``named_coupled`` only through a rerouted net beside a lost path and
``named_rules`` for a router or antenna violation, the ``scenes`` that lost timing, the largest loss against the start
(``worst_loss_ns``) and the route's ``eco`` and ``check`` seconds. ``outcome`` is ``committed`` or ``dropped``, and
``outcome_reason`` says why. ``calibration`` compares the predicted and measured slack
change at the sinks of the rerouted nets (median, 95th percentile and worst). The *abutfix specification*, section
"Run report", defines every field.

After each ECO the tool checks antennas and the kit's stock DRC rules around what it rerouted. ``antenna_check``
reads ``checked`` on a kit whose technology LEF has antenna rules (IHP SG13G2), and otherwise says why nothing was
judged (``no antenna rules in the technology LEF`` on ASAP7). A net that breaks an antenna rule after the route and
did not before it takes its windows back, as a router violation does. One left on a net that the router reshaped
(``antenna_new_left``) names the windows around it, so a committed round carries none. A net that already broke a
rule before the ECO is counted in ``antenna_start_nets`` and never blamed on a move.

``clip_check`` reads ``run`` when the configuration gives ``stock_deck``. The ECO then holds every net that it does
not reroute, so those nets keep their start wires exactly, and a window that is taken back gets its nets' start
wires back. ``clip_new`` counts the markers that the kit's deck finds on the wire and via layers (``M2`` and ``V2``
up) of the clips around the rerouted wires and that the start lacks at the same place. ``clip_fixed`` counts those
that a reroute of their nets with the marker's area blocked cleared, ``clip_below`` those that routing the batch
again below a via rule's cut layer cleared, and ``clip_taken_back`` the windows taken back for the rest.
``clip_left_rules`` lists what is left by rule, with its count and cause, for example ``M4.S.5 2 (on a window's nets
after the batch was routed again without the guilty windows)``. The clips do not cover the whole die, so judge the
rules bar with the whole-die comparison below.

The link controller's configurations leave ``stock_deck`` unset. On the reduced block a plain repair adds 21 stock
markers on the whole die (``M4.S.5`` and ``V5.M6.AUX.2``), and with held wires the first clip check found 47, most of
them corner-to-corner markers between rerouted and held wires (run record *Reduced link controller repair*, section
"Held wires and the second stock-rule check"). When you set ``stock_deck`` for IHP SG13G2, give ``layer_tech`` a copy
of the platform's ``sg13g2.lyt`` whose ``map-file`` is a full path, because the streamer reads it relative to the
DEF.

These are abutfix's own figures, taken with the flow's extraction. They tell you where a run went wrong, but the bars
are judged by signoff alone.

Judging a result
----------------

signoff judges the repair in a fresh process, with its own extraction and timing, against the same checks on the
start. Use the ``_eco`` configuration of the block (``signoff/linkctl_eco.toml`` or ``signoff/linkctl_ci_eco.toml``),
whose ``[frozen]`` section compares the netlist, ports, clock tree, pins and outline with the start while allowing
cells to move, and whose ``[decks] own`` runs the pattern deck. ``-D odb=``, ``-D gds=`` and ``-D start=`` name the
databases, and ``--out`` keeps each run apart. A replay is judged against the repair, with ``-D start`` naming the
repair's ``final.odb``, on ``frozen``, ``routing`` and ``drc``. For the full-size block ``make -j2 judge-linkctl``
runs the five judgements two at a time (five at once ran out of 48 GB) and ``make bars-linkctl`` the comparison.

``tools/compare_bars.tcl`` reads the four ``report.json`` files and prints a ``PASS`` or ``FAIL`` line for each bar,
ending with a count, and exits 1 if any bar fails. A missing file, check or figure fails that bar with its reason.
It needs Tcllib's ``json`` package.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Line
     - Passes when
   * - ``weakpoints``
     - the repair has no own-deck marker, or each one matches a ``FIXED_PAIR`` or ``NO_LEGAL_MOVE`` line of
       ``-residuals``
   * - ``setup_wns``, ``setup_tns``, ``hold_wns``, ``hold_tns`` for each mode and corner
     - repair >= start - noise, where noise = max(0, start - reroute). ``repair - reroute`` is printed beside it,
       which is what the moves themselves cost.
   * - ``rules/drc``, ``rules/routing``, ``rules/routing/opens`` and ``shorts``, ``rules/lvs/opens`` and
       ``shorts``, ``rules/items``
     - no marker, open, short or failing item that the start lacks
   * - ``rules/antenna``
     - no net breaks an antenna rule that passes on the start (signoff ``antenna``, read net by net from
       ``antenna/antenna.rpt``). On a kit without antenna rules the line reads ``N/A`` with signoff's reason, and it
       is counted neither as passed nor as failed.
   * - ``frozen``, ``equiv``, ``placement``
     - the repair's check passes
   * - ``wirelength``
     - repair <= 1.02 x start, and repair < baseline

signoff's DRC samples windows of a large die and can only count the markers of the stock rules that stock blocks
break. You should therefore judge those rules by place on the whole die: ``make drc-linkctl`` runs the flow's
KLayout deck on the wire and via layers of the whole die of the start, the reroute, the repair and the baseline,
compares each marker by rule and place, names the nets at each new marker and fails on any new one. Its reports are
``build/drc/linkctl_wires/RUN.BASE.txt``. Give the repair's report to the comparison with ``-stock-drc
build/drc/linkctl_wires/repair.start.txt`` (``make bars-linkctl`` does so when the report exists), and the
``rules/drc`` line then counts each new marker of that report, naming the region it covers. Stock rules that the
report does not cover (the cell layers and ``V1`` after a run on the wire layers alone) are still counted in
signoff's sample, and the line says which way each part was judged. A clip report, a report cut short or one whose
verdict disagrees with its list fails the line. *Stock-rule DRC comparison* describes the keys and the limits of
that comparison, and how you run ``tools/stock_drc.sh`` and ``tools/compare_drc.tcl`` on another block.

Characterizing a library
------------------------

A pair table belongs to one library and one deck. You build it once, and again whenever the deck, the LEF or the
GDS changes. The configuration needs ``kit``, ``tech_lef``, ``lef``, ``cell_gds``, ``deck`` and ``table``, and
``$PYTHON_EXE`` must name a Python with the KLayout module. ``tables/asap7.cfg`` is the ASAP7 example:

.. code-block:: sh

   bin/abutfix characterize -config tables/asap7.cfg -out build/table/asap7 -threads 6

Every single-row master of class CORE or ENDCAP in the LEFs is characterized, and all of them must use one site.
The deck must hold a ``reach_um`` line. The tool takes each master's deck shapes near its two edges in all four
orientations, runs the deck once on an array of every profile pair, and then checks a sample of whole pairs,
stacked rows and three-cell chains against the table's verdicts. A disagreement exits 1 and writes nothing. The
output folder holds the table (named as the ``table`` key), ``report.txt`` with the share of pairs that each rule
flags and the sample check, and ``report.json``.

``make table-asap7`` does the same and copies the table to ``tables/asap7.pairs`` and the report into
``runs/table-asap7/``, and ``make table-sg13g2`` does so for IHP SG13G2 (``tables/sg13g2.pairs``,
``runs/table-sg13g2/``). ``make table-probes`` runs characterization on three altered copies of the deck, and each
must be refused. For ASAP7 the whole run took 89 s (run record *ASAP7 pair table*). Commit a new table with its
configuration and a run record, and repair no block with a table whose header names another deck.

The second kit: IHP SG13G2
--------------------------

The tool runs on IHP SG13G2 with the same commands and algorithms as on ASAP7. Only the configuration, the deck and
the table change, and the tool takes every kit figure from the database, the kit's files and the configuration.
Note these differences from ASAP7 when you write a block's configuration:

* The library has one site, ``CoreSite``, 0.48 um wide and 3.78 um high, and every cell may be mirrored about the
  vertical axis in rows of either orientation.
* The flow cuts the rows around macros (``cut_rows``) and places no tap or end cells. Rows that share a y beside a
  macro are handled as one row cut into segments.
* The flow fills with ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_decap_4`` and ``sg13g2_decap_8`` (7 sites). Give
  them all in ``fill_masters``. The ECO places fill before the detailed route, which is where the kit's decaps route
  clean, and the table covers every cell and decap pair, so the tool chooses among fillers and decaps for each gap
  so that no pair is flagged. A master that you list in ``fill_forbidden`` is never placed.
* The deck flags every decap beside a decap, and the flow leaves the decaps side by side, so most of the weakpoints
  of a block are decap pairs, and each one is parted by a site or two of ``sg13g2_fill_1`` or ``sg13g2_fill_2``. Set
  ``fill_density_layer Metal1``, so that among the clean fills of a gap the tool takes the one with the most Metal1,
  and then the one that keeps most of the start's fill in place. Without it the tool takes the clean fill of fewest
  cells, which on the small AEAD configuration took Metal1 from 36.57% to 34.65% of the die, under the flow deck's
  35% (run record *AEAD engine calibration on the small configuration*). The run report's ``final`` entry gives the
  fill removed and placed for each master and the Metal1 area of both, so you can see the loss before you run the
  flow deck.
* The platform's ``.lyt`` is ``$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt``. It names its layer map
  (``sg13g2.map``) relative to itself, and the tool takes the map from beside it unless you give ``layer_map``.
  The SRAMs' empty placeholder cells need ``gds_allow_empty`` with the flow's ``GDS_ALLOW_EMPTY`` pattern.
* The routing layers are ``Metal2`` to ``Metal5`` in the stock flow, and the extraction rules and RC setup are the
  platform's ``rcx_patterns.rules`` and ``setRC.tcl``.
* Pin access depends on the row. With the platform's tracks, a row sits at one of eight offsets to the 0.48 um grids
  of Metal1 and Metal3, and a site at one of seven offsets to the 0.42 um grid of Metal2, so the tool analyses access
  for each of those classes that a move reaches, an eviction's target row included. The analysis places its probe
  instances in rows of the same class, in several passes where a small block's rows cannot hold them all at once.
  Tracks on the cells' own grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5 as the AEAD engine's flow makes
  them, leave a single class (a period of one site by one row), and the tool reads them from the database all the
  same.

``tests/cases/ihp_case.config`` is a complete configuration for a small IHP block. ``tests/cases/ihp_case.tcl``
builds that block: eight rows, one of them cut by a one-row macro and one holding a packed piece between two macros,
cells in rows of both orientations, fill and decaps from the stock filler step, routed with ``global_route`` and
``detailed_route``. ``tests/unit/ihp.test`` repairs it with a stand-in deck (``tests/cases/ihp_stand_in.drc``) that
flags exactly the abutments of a small hand-written table (``tests/cases/ihp_case.pairs``). That stand-in reads no
layout shape, so it exercises the tool's handling of the kit, not the kit's weakpoints. The repair there clears its
five weakpoints in one round with two flips (one in an N row and one in an FS row), a decap placed in the gap that
opens beside a moved cell, and an eviction from the packed piece into a row of another offset class. A second case
of two rows holds runs of decaps side by side and is repaired with the kit's own deck and table and
``fill_density_layer Metal1``. Every run of fill that the repair changes must hold the most Metal1 that a clean chain
of its width can hold, which the test finds by its own search over the compositions of the width, with the masters'
Metal1 read from the GDS.

For a real block you use the kit's frozen deck (``deck/sg13g2_abutment.drc``) and the table characterized from it,
``tables/sg13g2.pairs`` (`Characterizing a library`_). ``make table-sg13g2`` builds that table from
``tables/sg13g2.cfg``, which sets ``profile_rails keep``: the deck cuts the rails away as a band about each row edge,
and keeping every shape in the profiles means that the grouping never rests on a copy of that band. The table's
verdicts agree with the deck's own on every ordered pair of the library's 84 masters, and the whole run takes about
half a minute (run record *IHP SG13G2 pair table*).

The kit's timing settings in ``blocks/aead/abutfix.cfg`` were calibrated on the AEAD engine's small configuration
(``aead_small``, 20,196 placed cells at 8.0 ns), before the full configuration's start was frozen, so that no figure
of that start sets them (run record *AEAD engine calibration on the small configuration*). They were calibrated again
on the same start once the tool's timing was brought onto signoff's scale (same record, *Second calibration, timing
on signoff's scale*). The repair that gives the figures runs with the link controller's earlier values (0.05, 0 and
0.002 ns) and is rerouted without moves and judged by signoff. ``reroute_spread_ns`` is 0.003 ns, the largest loss
of worst or total slack at any scene from the start to the unedited reroute of the repair's 1,028 nets: the total
setup slack at the slow corner fell from -1.576 to -1.579 ns by signoff and by the tool alike, and no other figure
fell by more than 0.5 ps. Endpoint by endpoint the same reroute moved setup slack at the slow corner by up to 31.6 ps
(95th percentile 17.6 ps), in both directions, but the bars and the round's judgement read the worst and total
figures. ``prediction_margin_ns`` is 0.01 ns, the median error of the batch prediction at the slow corner (9.4 ps over
2,710 sinks, against 6.3 ps typical and 4.3 ps fast), because a predicted loss below it cannot be told from the
prediction's own error. That error is about three times ASAP7's, so the link controller's 2 ps would reject moves for
losses that the prediction cannot resolve. ``guard_band_ns`` is 0.13 ns, above the prediction's worst error at any
scene. That error was 106.3 ps at the slow corner in the calibration repair, and 122.2 and 120.7 ps in repairs of the
same start with 0.11 and 0.13 ns, because a wider band changes the batch. The band therefore also covers the largest
loss that the repair caused at any endpoint (51.7 ps of hold at the slow corner). Before the timing was scaled the
same procedure gave 0.1 ns (worst error 96.3 ps), and the spread and the margin did not change.

Run time and quality
--------------------

Most of a repair's time is the ECO's detailed route. The release run of the full-size link controller took 15
minutes on 12 threads, of which the detailed route took 605 s, the prediction 89 s and the solve 63 s (run record
*Link controller release chain*). Run 4 took 41 minutes on 14 threads of a loaded machine (run record *Full-size
link controller repair*). The router's first two iterations visit every tile of the die
however few nets were destroyed, so every round costs about that much again, and even a replay of an empty change
list routes the whole die.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - What it buys
     - What it costs
   * - ``-rounds``, ``-minutes``
     - a later round solves the windows that an earlier round left out again, without the states that lost. In run
       3 at full size, under the earlier take-back in the next round, the second round won back setup at the slow
       corner from +9.6 to +20.1 ps.
     - a whole-die detailed route for each judged route (2,039 s in run 3's second round), and a round may route up
       to three times. A later round starts only when twice the longest judged route so far fits in the budget, and
       a re-route only when one more fits, so a tight budget leaves ``BUDGET`` residuals.
   * - ``guard_band_ns``
     - a penalty on moving cells on nets with little slack, so the solver prefers other cells and states
     - fewer cheap states, and more ``TIMING`` residuals if set high. A band that is the same for every net does
       not bound what rerouting a net with many sinks costs. In run 2 a path through a net of 74 sinks lost 29 ps
       (44.1 to 15.1 ps) after four of the sinks moved, because the net's worst pin had 42.6 ps and each move
       carried a penalty of only 7.4 ps.
   * - ``prediction_margin_ns``, ``reroute_spread_ns``
     - a window is re-solved before the route only when its predicted loss exceeds the margin and the spread
     - a wider margin lets real losses through to the take-back. The prediction's error in run 4 had a median of
       2.7 to 3.4 ps, a 95th percentile of 16.0 to 16.7 ps and a worst of 62 to 72 ps, and in the release run 2.6 to
       3.0, 14.9 to 15.8 and 46 to 58 ps over about 24,400 sinks a scene, so the default margin of 2 ps is below
       most of that error. It is kept all the same. At 2 ps the release run's prediction changed and dropped no
       window, so a margin set to the 95th percentile would have routed the same batch, and the hold it lost came
       through coupling on nets with no moved pin, which the prediction does not watch. A margin of 15.8 ps would
       accept predicted losses five times the release start's setup slack at SS (3.3 ps) and leave them to a take-back,
       which costs a whole-die ECO round. Each prediction pass costs two timing updates per scene.
   * - ``threads``
     - parallel timing scenes and router threads
     - cores taken from a shared machine. The full-size repair took 60 minutes on 8 threads (run record
       *Development repair of the first full-size start*, an earlier start) and 41 to 57 minutes on 14 (run record
       *Full-size link controller repair*, runs 1, 2 and 4).
   * - ``droute_end_iter``
     - an early stop, so that a move that cannot be routed is taken back instead of running to the router's 64
       iterations
     - a cap set too low leaves violations that cause take-backs. Run 4's route went 7,480, 308, 190, 5, 0 in its
       first five iterations. The cap does not shorten the whole-die sweep of the first two (README, known issue
       8).
   * - ``window_cells``, ``shift_sites``, ``evict_radius_um``
     - more arrangements per window, and fewer ``SEARCH_LIMIT`` residuals
     - longer solve, more pin-access analysis, and longer moves that stretch more nets
   * - ``eol_keepout``, ``eco_max_layer``
     - the router sees ``M4.S.5``, and the rerouted nets get no guide up to ``M6``. On the reduced block the
       keep-out left no ``M4.S.5`` marker on the die, and the cap cut the new ``V5.M6.AUX.2`` markers from 14 to 2
     - the keep-out makes the router reshape nets that it was not given, and their new ``V5`` vias gave 24 new
       markers with the keep-out and 12 with both keys, against 24 for the plain ECO (run record *Reduced link
       controller repair*, section "Third stock-rule attempt"). Both stay unset
   * - ``neighbour_halo_um``
     - also reroutes low-layer neighbours of edited cells with the moved nets
     - on the reduced block a halo of 0.036 um nearly doubled the destroyed nets (1,197 against 631) and did not
       lower the violations after the first iteration (run record *ECO footprint on the reduced link controller*),
       so leave it unset

Errors
------

Each line below was produced on the reduced link controller's start, or on a copy of it changed to break one rule.
Every input error exits 2 before any edit and writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Message (after ``abutfix: error:``)
     - Cause
     - What you do
   * - ``no command given; expected one of ...``, ``unknown command 'X' ...``, ``unknown option 'X'``, ``option X
       needs a value``, ``option -config is required``, ``repair needs option -db``
     - the command line
     - give one of the commands with the options in `Commands`_
   * - ``option -rounds must be an integer from 1 to 5, not 'N'``, ``option -minutes must be a positive number, not
       'N'``, ``option -threads must be a positive integer, not 'N'``
     - an option value out of range
     - correct the value
   * - ``-db file PATH does not exist``
     - a wrong path
     - give the routed ``6_final.odb``
   * - ``output folder PATH exists and is not empty``
     - an earlier run's results
     - remove the folder or name another one
   * - ``output folder PATH is being written by another abutfix run (process N)``
     - two runs with one output folder
     - wait for that run, or name another folder
   * - ``an argument holds a line break``
     - a quoted argument with a newline
     - pass each value on one line
   * - ``configuration PATH does not exist``
     - a wrong ``-config`` path
     - correct the path
   * - ``PATH line N: unknown key 'K'``, ``key K is given twice``, ``key K has no value``, ``not a Tcl list:
       ...``, ``key K takes one value``
     - a line of the configuration
     - correct the line against `Run configuration`_
   * - ``PATH line N: file F does not exist``, ``environment variable V is not set``
     - a missing file, or an unset ``$FLOW_HOME``
     - set the variable or correct the path
   * - ``key K needs one number of zero or more``, ``needs a positive integer``, ``needs a whole number of sites``
     - a value with a unit or a fraction
     - give a plain number in the key's unit (ns, um, sites)
   * - ``corner needs a name, the role slow, typical or fast, and Liberty files``, ``corner C is given twice``,
       ``spef takes a corner name and a file``, ``mode M has no SDC file``, ``mode M is given twice``
     - a ``corner``, ``spef`` or ``mode`` line
     - complete the line
   * - ``configuration PATH: needs exactly one corner with role R, found N``, ``at most one corner may have role
       typical, found N``, ``no mode is given``, ``spef names corner C, which is not defined``
     - the set of corners and modes
     - give one slow and one fast corner and every mode of the block
   * - ``configuration PATH: key K is required for COMMAND``
     - a key that the command needs
     - add it (see the last column of the key table)
   * - ``kit K is not supported (use asap7 or ihp-sg13g2)``, ``derate D is above 0.5``, ``fill master M is also in
       fill_forbidden``, ``table PATH does not exist``
     - an unsupported value
     - correct the configuration
   * - ``instance I is rotated (W); only N, FN, S and FS are supported``, ``instance I is not placed (status
       UNPLACED)``
     - a rotated or unplaced cell in the start
     - fix the placement in the flow. abutfix never rotates cells.
   * - ``instances A and B overlap at x X um, y Y um``
     - an illegal start
     - legalize and route again in the flow
   * - ``database is not routed: no signal net has wires``
     - a database from before routing
     - give ``6_final.odb``
   * - ``database has N metal fill shapes and the configuration gives no metal_fill_rules``
     - a start with metal fill
     - add the flow's fill rules (``metal_fill_rules``)
   * - ``fill master M is not in the database's libraries``
     - a ``fill_masters`` entry that the LEFs lack
     - name the fill masters that the flow placed
   * - ``fill_density_layer L is not a layer of the technology``
     - a layer name that the technology LEF lacks
     - give the layer as the technology LEF names it (``Metal1`` on IHP SG13G2)
   * - ``database has no rows``, ``row R uses site S; rows of several site widths are not supported``, ``row R has
       orientation O; only N and FS rows are supported``, ``row R has a site spacing of N, not the site width W``,
       ``instance I stands in no row``, ``lies outside every row``, ``stands as O in row R of orientation O``, ``is
       off the site grid of row R``
     - a floorplan that the tool does not support (not produced on the example)
     - use rows of one site, N and FS, with cells on the site grid
   * - ``PATH: table is for kit K, the run is for kit K``, ``table was made with deck H, the run's deck is H``,
       ``table has site width W um, the run's site is W um``
     - a table of another kit, deck or site
     - characterize the library with the run's deck
   * - ``PATH:LINE: expected 'edge<TAB>master...', got '...'``, ``PATH: missing header line 'K'``
     - an edited or truncated table
     - generate the table again. Never edit it.
   * - ``PATH: master M is not in the table``
     - a table of another library, or a master that was not characterized
     - characterize every library that the block uses
   * - ``layer_tech PATH has no <lef-files> element``
     - a technology file that the stream step cannot use
     - use the flow's ``.lyt``
   * - ``pin access analysis: the rows of orientation O at offset N DBU of the track period cannot hold M with four
       free sites on each side; ...``
     - a block too small for the pin access analysis, whose rows of that class are all shorter than the master and
       eight sites (seen on a two-row IHP block of a unit test, ``ihp.short_rows_refused``)
     - none. Such a block cannot be repaired.
   * - ``change list C is for start database H, not PATH (H)``, ``change list C: instance I starts as ..., the
       database has ...``
     - a change list of another start, or a start that was changed after the repair
     - replay on the exact start that was repaired
   * - ``change list C moves instance I, which is not in the database``, ``removes fill F, which is not in the
       database``, ``inserts fill F, which the database already holds``
     - a change list that does not belong to this database
     - as above
   * - ``change list C has no K line``, ``C line N: unknown line 'X'``, ``a move line has nine fields``, ``'X' is
       not N, FN, S or FS``, ``'X' is not a location in DBU``
     - an edited or truncated change list
     - use the repair's ``changes.tsv`` as written
   * - ``net list N line L: expected one net name``, ``net list N names net X, which is not in the database``
     - a net list of another block
     - give the repair's ``rerouted_nets.txt``
   * - ``PYTHON_EXE is not set, so the KLayout Python module cannot be found``, ``characterize needs option -out``,
       ``configuration has no tech_lef line, which characterize needs``, ``deck D has no reach_um line``
     - characterization inputs
     - set ``PYTHON_EXE``, and complete the configuration
   * - ``characterize input P does not exist``, ``single-row masters use N site sizes (...); a table covers one``,
       ``profiles cover N of M masters``, ``pair_array.py ... refused its input``
     - a library that characterization cannot cover (not produced for this guide)
     - characterize one site size at a time, with a GDS that holds every master of the LEFs

Some failures are not input errors. Of these, the replay's deck matches and the timing failure were produced for
this guide, and the others are taken from the code:

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Message
     - Cause
     - What you do
   * - ``abutfix: failed: N weakpoints are left for reasons that count against the bar; see residuals.tsv`` (exit 1)
     - a repair that left ``SEARCH_LIMIT``, ``TIMING``, ``ROUTE``, ``TABLE_MISS`` or ``ROUND_LIMIT`` lines, or the
       replay of its change list
     - read the residual list and the run report
   * - ``abutfix: failed: replay left N deck matches that the change list does not accept`` (exit 1), or ``replay
       ECO ended as ...``
     - a change list that does not clear the start, or a router violation
     - replay the repair's own change list on its own start
   * - ``abutfix: failed: characterization found N disagreements`` (exit 1)
     - the sample check disagrees with the table
     - the deck and ``deck/pair_array.py`` no longer read the same shapes. Fix that before using the table.
   * - ``abutfix: internal error: timing of start at MODE/CORNER failed; see PATH.log`` (exit 3)
     - the timer could not read an SDC or Liberty file, among other causes. An SDC with a syntax error gives this,
       not an input error.
     - run again with ``ABUTFIX_KEEP_STAGING=1`` and read the named log
   * - ``abutfix: internal error: round R ECO failed ...``, ``streaming or the deck failed ...`` (exit 3)
     - a router, stream or deck step that stopped
     - as above

Limits
------

The open targets and known faults are listed, each with its reason, in the README's known issues. The ones that
matter most when you use the tool:

* The timing bar is not met at full size. Moves can cost sub-picosecond hold, and the prediction cannot see which
  branch the detailed router gives a net with many sinks (known issues 1 to 3).
* Rounds as transactions on their input have run on the unit cases and the reduced block only, not at full size
  (known issue 28).
* The detailed router sweeps the whole die in every ECO, and metal fill is redone over the whole die (known issues 8
  and 13).
* Stock-rule DRC markers by place rise after a repair. Check them with ``make drc-linkctl`` (known issue 5).
* Only ASAP7 is characterized. IHP SG13G2 is accepted by the configuration but has no table yet (known issue 20).
* A small block is refused by the pin access analysis (known issue 12).
