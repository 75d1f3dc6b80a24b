abutfix specification
=====================

abutfix is a finishing step that runs in OpenROAD after a block has been routed, filled and extracted. Some
standard-cell pairs print badly when they abut, because contacts and first-metal shapes of the two cells form a
cluster across their shared boundary that was verified with neither cell. A pattern deck flags these clusters. abutfix
clears them by mirroring cells about the vertical axis, swapping neighbours, shifting cells by whole sites and choosing
other fill, and hands the router one incremental ECO for each batch of moves. The netlist is never edited: no cell is
added, removed or resized, so timing is held only by the choice of moves.

The pattern deck is the judge and the pair table is the model. Every decision is taken from the table, and the repair
ends with the deck on the whole layout, so a table entry that is wrong shows up as a match that the tool did not
predict. Such a match is reported, never hidden.

This specification has four further parts, each a document of its own:

* *ASAP7 abutment pattern deck* gives the deck's rules, their derivation and the share of library pairs that each rule
  flags.
* *Link controller* specifies the first test block.
* *AEAD engine* specifies the second test block, on IHP SG13G2.
* *Design review* keeps the review table of this plan.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Term
     - Meaning
   * - abutment
     - Two cells that touch in one row. Either may be fill, since every free site of a finished row is filled.
   * - flip
     - A mirror about the vertical axis: N to FN, or FS to S. A row keeps its rail orientation, so no cell is rotated.
   * - segment
     - A run of sites in one row between row ends, macros with their halos, blockages and fixed cells.
   * - fixed cell
     - A tap or end cap, a clock-tree cell (any cell that drives a clock net, the clock mux included), a dont-touch
       instance, a cell that the database marks FIRM or FIXED, or a master taller than one row.
   * - window
     - The movable cells of one segment around one or more weakpoints, solved together.
   * - move
     - One cell's new orientation and location.
   * - batch
     - All moves of one round, routed in one ECO.
   * - round
     - Solve, apply, route, extract, time and run the deck once.
   * - fill
     - Filler and decap cells, which are physical only and not part of the netlist.
   * - profile
     - The deck's shapes of one master, in one orientation, inside the deck's reach of its left or right edge.

Commands
--------

You start the tool with ``bin/abutfix COMMAND OPTIONS``. It runs ``openroad`` in batch mode and prints its progress as
it goes. Every command reads a run configuration (see `Run configuration`_) and writes into its output folder only
when it succeeds: the results are built in a staging folder beside it and moved into place at the end.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - What it does
   * - ``characterize``
     - Builds the pair table of a library from its GDS, its LEF and the deck (`Pair table`_).
   * - ``check``
     - Runs the deck on a routed database, maps every marker to its abutment, looks every abutment up in the table
       and writes the marker list, the comparison and a residual list with reason ``OPEN``. It edits nothing.
   * - ``repair``
     - The repair itself (`Repair`_).
   * - ``replay``
     - Applies a change list to the start database and reroutes with the same ECO (`Replay`_).
   * - ``reroute``
     - The unedited reroute: destroys and reroutes the nets of ``-nets``, or else the nets that the change list's
       moves and fill would reroute (see `ECO`_), with every cell where it was. Its figures are the noise of the bars.

Common options:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Option
     - Meaning
   * - ``-config FILE``
     - The run configuration. Required.
   * - ``-db FILE``
     - The routed start database (an ORFS ``6_final.odb``). Required except for ``characterize``.
   * - ``-out DIR``
     - The output folder. It must not exist, or must be empty.
   * - ``-changes FILE``
     - The change list, for ``replay`` and ``reroute``.
   * - ``-nets FILE``
     - For ``reroute``, the nets to reroute, one a line (a repair's ``rerouted_nets.txt``). A net that is not in the
       database is an error.
   * - ``-rounds N``
     - Rounds that may move cells, 1 to 5 (default 3).
   * - ``-minutes N``
     - Time budget of ``repair`` in minutes, a positive number (default 120, `Time budget`_).
   * - ``-threads N``
     - Parallel processes and router threads (default: the configuration's ``threads``).

Exit status is 0 on success, 1 when the command ran to its end but a bar of its own failed, 2 for bad or unsupported
input, and 3 when a tool step crashed or stopped. ``repair`` and ``replay`` exit 1, and still write their outputs,
when weakpoints that count against the bar are left. ``replay`` exits 1 and writes nothing when its closing check
finds a router violation or a deck match that the change list does not accept.
An error prints one line that starts with ``abutfix: error:`` and names the object and the rule it broke. Two runs
may not write to the same output folder at once.

Run configuration
-----------------

The configuration is a text file with one setting a line, in Tcl list syntax (``key value ...``). ``#`` starts a
comment. ``$FLOW_HOME``, ``$PDK_ROOT`` and other environment variables are expanded, and relative paths count from the
folder the tool is started in.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Key
     - Value
   * - ``kit``
     - ``asap7`` or ``ihp-sg13g2``; checked against the table's header.
   * - ``tech_lef``, ``lef``
     - The technology LEF, then the cell and macro LEFs.
   * - ``cell_gds``
     - The library GDS files, for streaming and characterization.
   * - ``layer_tech``
     - The KLayout technology file (``.lyt``) that the stock flow streams with.
   * - ``layer_map``
     - The GDS layer map for streaming. By default the map that ``layer_tech`` names, taken relative to the
       ``.lyt`` file's folder (IHP's ``sg13g2.map``). ASAP7's ``.lyt`` names none.
   * - ``gds_allow_empty``
     - A pattern of masters that may have no layout when the GDS is streamed (the kit's SRAM abstracts).
   * - ``deck``
     - The pattern deck.
   * - ``deck_layers``
     - For ``characterize``: the boundary, contact and first-metal layers of the deck as ``LAYER/DATATYPE``. By
       default they are read from the deck's ``boundary_info``, ``v0_info``, ``cont_info`` or ``contact_info``, and
       ``m1_info`` or ``metal1_info`` lines.
   * - ``profile_rails``
     - For ``characterize``: ``remove`` (default) takes the rails out of the edge profiles as the deck does, by the
       band that the deck names in a ``rail_band_um`` line or else polygon by polygon with the contacts on them.
       ``keep`` keeps every shape inside the outline, so that a profile is never coarser than what the deck reads,
       however the deck removes the rails (``tables/sg13g2.cfg``).
   * - ``table``
     - The pair table.
   * - ``corner NAME ROLE LIBS``
     - One line for each corner: its name, its role (``slow``, ``typical`` or ``fast``) and its Liberty files,
       macros included. Exactly one ``slow`` and one ``fast`` corner are required, and at most one ``typical``
       corner may be given. Every corner is timed and judged.
   * - ``rc_setup``
     - A Tcl file with the ``set_layer_rc`` and ``set_wire_rc`` commands of the kit.
   * - ``rcx_rules``
     - The extraction rules for ``extract_parasitics``.
   * - ``cap_scale CORNER FACTOR``
     - Optional factor on the extracted ground and coupling capacitance at one corner (default 1), for rules that
       are nominal only, so that the corner is timed at the RC that signoff gives it.
   * - ``spef CORNER FILE``
     - Optional parasitics of the start at one corner, read in place of a fresh extraction.
   * - ``mode NAME SDC...``
     - One line for each mode, with its SDC files. At least one.
   * - ``derate``
     - Early and late derate applied at every scene when the SDC sets none (default 0.05).
   * - ``dont_touch``
     - Instance name patterns that are fixed cells.
   * - ``fill_masters``
     - The fill masters that the tool may place, widest first.
   * - ``fill_forbidden``
     - Masters never placed as fill, because they break rules beside wires.
   * - ``fill_density_layer``
     - A routing layer of the technology (``Metal1``) whose area the fill choice keeps. Each fill master's area on
       it is read from its LEF pin and obstruction shapes inside its outline. Not set by default, and then every
       fill master weighs the same.
   * - ``metal_fill_rules``
     - The stock flow's metal fill rules (``density_fill -rules``). Required when the start holds metal fill, because
       the detailed router does not see fill: each ECO removes it before routing and fills again afterwards.
   * - ``window_cells``
     - Cells on each side of a weakpoint in a window (default 4).
   * - ``shift_sites``
     - Largest displacement of a cell in sites (default 3).
   * - ``evict_radius_um``
     - Largest distance of an eviction (default 20).
   * - ``guard_band_ns``
     - Margin above each scene's worst slack at the start below which a cell's moves carry a timing penalty.
   * - ``reroute_spread_ns``
     - Measured spread of an unedited reroute (default 0). It is added to the guard band and to each path's
       allowance in the prediction, because a rerouted net can lose that much with no move at all. A round whose
       loss names no window commits only within it (`Rounds`_).
   * - ``change_error_ns``
     - Largest error of the tool's timing in an endpoint's change of slack, against signoff's, from the kit's
       correlation run (default 0). A changed endpoint must stay above the start's worst slack by this much
       (`Losing windows`_).
   * - ``prediction_margin_ns``
     - Error of the batch prediction that is tolerated before the route (default 0.002). It is added to each path's
       allowance, and should be set from the calibration of earlier runs (`Timing`_).
   * - ``change_error_ns``
     - Largest error in the change of endpoint slack from start to repair, against signoff, among endpoints within
       the guard band, as the kit's correlation run measured it (default 0, `Correlation with signoff`_).
   * - ``min_layer``, ``max_layer``
     - Routing layers of the ECO, as the stock flow set them.
   * - ``eco_max_layer``
     - Top routing layer of the ECO's global route, from ``min_layer`` to ``max_layer`` (see `Router rules and
       layer cap`_). The detailed route keeps ``max_layer``. Not set by default, and then the global route goes up
       to ``max_layer``.
   * - ``eol_keepout LAYER WIDTH BACKWARD SIDE FORWARD``
     - One line for each routing layer: an end-of-line keep-out, in um, that each ECO session adds to the router's
       technology before it routes and takes out before it writes the database (see `Router rules and layer
       cap`_). Not set by default, and then the router has the technology LEF's rules alone.
   * - ``droute_end_iter``
     - Last detailed routing iteration of each ECO route, counted from 0 (default 8, see `ECO`_).
   * - ``neighbour_halo_um``
     - Distance from an edited cell's outline within which the ECO also reroutes the nets on the lowest layers (see
       `ECO`_). Not set by default, and then only the nets on moved pins are rerouted.
   * - ``stock_deck``
     - The kit's KLayout DRC deck, which ``repair`` runs on clips around the rerouted wires after each ECO (see
       `Stock rules on clips`_): a KLayout ``.lydrc`` file in the form of the flow's ASAP7 deck
       (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``), or a plain KLayout DRC script (``.drc``) that reads
       ``$in_gds`` and writes ``$report_file``. Not set by default, and then the run report says that the check was
       not run.
   * - ``clip_tile_um``
     - Side of the square tiles from which the clips are made (default 5).
   * - ``threads``
     - Default parallelism.

An unknown key, a missing required key or a file that does not exist is an error (exit 2), and so is an
``eol_keepout`` line with other than a layer and four lengths, a negative length, a zero width or side extension, no
backward or forward extension, or a layer given twice. Once the database is read, a layer of ``eol_keepout`` or an
``eco_max_layer`` that is not a routing layer of the technology, or an ``eco_max_layer`` outside ``min_layer`` to
``max_layer``, is an error as well. ``repair`` requires
``guard_band_ns``, ``fill_masters``, ``min_layer`` and ``max_layer``, ``replay`` the last three, and ``reroute`` the
routing layers. ``threads`` defaults to 4.

Pattern deck and marker list
----------------------------

The deck is a KLayout DRC script, one for each kit (``deck/asap7_abutment.drc``, ``deck/sg13g2_abutment.drc``). It reads only the shapes of the
cells' own layouts, never the block's routing, and only those of the two cells that share a vertical boundary, in
their row and within the deck's reach of that boundary. The supply rails and the contacts that land on them are
removed first, on ASAP7 by polygon and on IHP SG13G2 by clipping a band about each row edge, because there a rail
polygon also carries the cell's supply straps and their contacts. Each rule is a category, and each marker encloses
the cluster that it flags.

The same file runs in two ways. Inside signoff it is an own deck (``[decks] own``): it takes ``$input`` and
``$top_cell`` and writes its markers with ``report``. From abutfix it runs through ``deck/run_deck.sh GDS TOP OUT``,
which runs the deck in batch mode and writes the marker list below.

The ASAP7 deck is frozen. Its SHA-256 is ``c607621549da034b7fdabd60e9cf38cb6c57c3bd85df94c2882526ecb7dd385c``, and
the pair table and every run record name it. The IHP SG13G2 deck is frozen with SHA-256
``b9c1bd25a40eaef94673205d459e51891f0cfca8ea3a9d2829bde43e9cda1696`` (*IHP SG13G2 abutment pattern deck*). It is never eased: a change to it is a new deck with a new hash, and
every table and run made with the old one is then out of date.

Marker list (``markers.tsv``), tab-separated:

.. code-block:: text

   # abutfix deck markers
   # deck <sha256 of the deck>
   # layout <gds path>  top <cell>
   rule	x1_um	y1_um	x2_um	y2_um
   m1_tip	12.312	40.500	12.420	40.770

The column line is always present, so an empty list still has one. Coordinates are the marker's box in microns with
three decimals. A marker is mapped to the vertical boundary inside its box that lies nearest the box's centre, in the
row that holds the centre, and so to the two instances that share it.

Pair table
----------

The table of a library is a generated text file under ``tables/`` (``tables/asap7.pairs``, ``tables/sg13g2.pairs``),
tab-separated. Because the
deck reads only the two cells of one boundary and only within its reach, the verdict on an abutment depends only on
the right profile of the left cell and the left profile of the right cell. The table therefore gives each master's
two profiles in each orientation, and lists the profile pairs that the deck flags. Every ordered pair of masters, in
every orientation, is covered: a pair whose profiles are not listed is clean.

.. code-block:: text

   # abutfix pair table
   # generated by bin/abutfix characterize from the library GDS and LEF and the deck; do not edit
   kit	asap7
   site_width_um	0.054
   row_height_um	0.270
   reach_um	0.136
   deck	<sha256>	asap7_abutment.drc
   gds	<sha256>	asap7sc7p5t_28_R_220121a.gds
   lef	<sha256>	asap7sc7p5t_28_R_1x_220121a.lef
   edge	INVx1_ASAP7_75t_R	N	p0012	p0031
   edge	INVx1_ASAP7_75t_R	FN	p0031	p0012
   flag	p0031	p0044	m1_tip,v0_cluster

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Line
     - Fields
   * - ``edge``
     - master, orientation (``N``, ``FN``, ``S`` or ``FS``), left profile, right profile. ``N`` and ``FN`` stand in
       rows of orientation N, ``FS`` and ``S`` in rows of orientation FS. The profile ``p0000`` has no deck shapes.
   * - ``flag``
     - right profile of the left cell, left profile of the right cell, the deck rules that flag the pair, joined by
       commas.

A header line that is missing, or a line that does not parse, is an error. The tool refuses a table whose kit, deck
hash, site width or row height differ from the run's.

IHP SG13G2
----------

The second kit differs from ASAP7 in its site, its rows, its fill, the layers that the deck reads, its corners and
extraction, and the router's layers. The tool reads each of these from the kit's files or from its configuration,
never from ASAP7's values. The figures below are read from the ORFS platform ``ihp-sg13g2`` (``$FLOW_HOME/platforms/
ihp-sg13g2``) and the library GDS.

Site and rows
~~~~~~~~~~~~~

The library has one site, ``CoreSite``, 0.48 um wide and 3.78 um high, with ``SYMMETRY Y``. A cell may therefore be
mirrored about the vertical axis in every row (N to FN, FS to S), and rows alternate N and FS as on ASAP7. The pair
table gives ``site_width_um 0.480`` and ``row_height_um 3.780``.

The platform's tap cell step runs only ``cut_rows``: rows are cut around macros and placement blockages, and no tap or
end cell is placed, because the library has none. A segment therefore ends at the row end or at a macro's halo with a
logic or fill cell, no fixed cell of the tap or end kind exists, and a window may reach the last site of a row.

Fill
~~~~

The platform's ``FILL_CELLS`` lists four masters, which are the tool's ``fill_masters``, widest first:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Master
     - Width
     - Sites
     - Metal1
   * - ``sg13g2_decap_8``
     - 3.36 um
     - 7
     - rails, and supply fingers from the rails into the row (VDD down to 1.475 um, VSS up to 1.81 um above the
       cell's bottom edge)
   * - ``sg13g2_decap_4``
     - 1.92 um
     - 4
     - rails and fingers (VDD down to 1.47 um, VSS up to 1.805 um)
   * - ``sg13g2_fill_2``
     - 0.96 um
     - 2
     - rails only
   * - ``sg13g2_fill_1``
     - 0.48 um
     - 1
     - rails only

Note that ``sg13g2_decap_8`` is seven sites wide. In both decaps the VDD and VSS fingers overlap in height (1.475 to
1.81 um in ``sg13g2_decap_8``, 1.47 to 1.805 um in ``sg13g2_decap_4``), and neither is mirror-symmetric. The VSS
Metal1 of ``sg13g2_decap_8`` steps at 0.175 and 0.52 um from its left edge and at 0.165 and 0.525 um from its right
edge, so a flipped decap shows its neighbours another profile. The figures are read from the merged Metal1 (8/0) of
each cell in ``sg13g2_stdcell.gds`` with KLayout, and the table takes every profile from the GDS for N and FN
separately, never by mirroring one of them. A decap is a cell whose layout, with its contacts and Metal1
fingers, forms clusters with its neighbours, so every fill master has its own profiles in the pair table and a gap is
filled from the table like any abutment. ``sg13g2_fill_4`` and ``sg13g2_fill_8`` are in the library but not in the
platform's list, and the tool does not place them, so that the start and the repair use the same fill.

The flow fills the free sites with decaps first, so they stand side by side, and the deck flags every decap beside a
decap. A clean chain must therefore part neighbouring decaps with ``sg13g2_fill_1`` or ``sg13g2_fill_2``, which carry
rails only, and every decap site that a repair gives up lowers the die's Metal1. The flow deck requires 35% of Metal1
over the die (``M1.j/k``), and the small AEAD configuration's start has 36.57% (run record *AEAD engine calibration
on the small configuration*), so the AEAD engine's configuration sets
``fill_density_layer Metal1``. The tool then reads these areas inside each master's outline from the LEF, which
agree with the merged Metal1 of the GDS to 0.0001 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - Master
     - Metal1
     - Per site
   * - ``sg13g2_decap_8``
     - 5.780 um2
     - 0.826 um2
   * - ``sg13g2_decap_4``
     - 3.434 um2
     - 0.859 um2
   * - ``sg13g2_fill_2``
     - 0.422 um2
     - 0.211 um2
   * - ``sg13g2_fill_1``
     - 0.211 um2
     - 0.211 um2

The stock flow places fill after detailed routing, so the router of the start never sees the decaps' Metal1 fingers.
The tool places fill before its ECO's detailed route, so the router routes around them and its rule check covers
them.

Deck layers
~~~~~~~~~~~

The deck reads the contact layer ``Cont`` (GDS 6/0) and the drawn first metal ``Metal1`` (GDS 8/0) of the cells'
layouts in ``sg13g2_stdcell.gds``. In every cell of the library the Metal1 pin shapes (8/2) lie inside the drawn
Metal1, and 8/25 holds only labels, so neither is read.

Contacts must be merged before they are counted. In 41 of the library's 84 cells the Cont layer holds duplicated or
overlapping shapes (``sg13g2_and3_1`` has 50 raw shapes and 36 after merging, ``sg13g2_fill_1`` 4 and 2), and the
rail contacts of two cells in adjacent rows coincide on their shared rail.

The flow's GDS map writes routing Metal1 to 8/0 as well, so the final layout carries the router's Metal1 (Via1
landings and any Metal1 wiring) on the layer that the deck reads. The deck reads only the shapes of the cells' own
layouts, never the routing, so these shapes take no part in a match.

Corners and extraction
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Role
     - Conditions
     - Liberty in the platform's ``lib/``
   * - slow
     - 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
   * - fast
     - 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
   * - typical
     - 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``

The tool times and judges all three. The platform's settings give the flow only the typical library, so a block's
own flow settings must name the slow and fast corners for the stock repair steps to see them (*AEAD engine*,
`Flow settings`).

The platform has one set of OpenRCX rules (``rcx_patterns.rules``, a link to ``IHP_rcx_patterns.rules``), with
seven layers (Metal1 to Metal5, TopMetal1 and TopMetal2) and a single model, which the configuration names as
``rcx_rules``. signoff times the slow corner at maximum RC and the fast corner at minimum RC by scaling the
capacitance of that extraction by 1.12 and 0.88, the spread of the kit's other rule sets, so the configuration gives
the same factors (``cap_scale slow 1.12``, ``cap_scale fast 0.88``). The ``rc_setup`` file is the
platform's ``setRC.tcl``. It sets the Metal1 capacitance to 1e-10 per micron, next to nothing. This changes only
the global-route estimate, which never routes on Metal1. The placement estimate of the batch prediction
(``estimate_parasitics -placement``) uses the wire RC of ``set_wire_rc -signal``, which does not depend on the
layer and is not scaled by ``cap_scale``.

Router layers
~~~~~~~~~~~~~

Signal routing uses Metal2 to Metal5 (``min_layer Metal2``, ``max_layer Metal5``), with a global routing adjustment
of 0.05. Metal1 carries the cell pins and the rails, which the power grid follows with 0.44 um stripes. TopMetal1 and
TopMetal2 carry the ring and 2.2 um straps every 75.6 um. The routing tracks are those of the platform's
``make_tracks.tcl``, which differ from the pitches in the technology LEF:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Layer
     - Direction
     - Track pitch x, y
     - Pitch in the technology LEF
   * - Metal1
     - horizontal
     - 0.48 um, 0.48 um
     - 0.42 um
   * - Metal2
     - vertical
     - 0.42 um, 0.42 um
     - 0.48 um
   * - Metal3
     - horizontal
     - 0.48 um, 0.48 um
     - 0.42 um
   * - Metal4
     - vertical
     - 0.42 um, 0.42 um
     - 0.48 um
   * - Metal5
     - horizontal
     - 3.48 um, 0.48 um
     - 0.42 um
   * - TopMetal1
     - vertical
     - 2.28 um from 1.46 um
     - 2.28 um
   * - TopMetal2
     - horizontal
     - 4.0 um from 2.0 um
     - 4.0 um

A 3.78 um row and the 0.48 um grid of Metal1 and Metal3 come back into step every 30.24 um, so a row sits at one of
eight offsets to that grid. The 0.48 um site and the 0.42 um grid of Metal2 come back into step every 3.36 um, seven
sites. Pin access therefore depends on more than the master and its site: the pin access key is the master, its
orientation and its offsets to the track grids in x and y, and an evicted cell is checked in its target row.
The AEAD engine's flow replaces these tracks with tracks on the cells' grid (*AEAD engine*, section Flow settings),
0.48 um in x and 0.42 um in y, so that every row of that block sits at the same offset. The key keeps the offsets
for blocks that use the platform's tracks.

Antenna rules
~~~~~~~~~~~~~

The technology LEF has antenna rules, which ASAP7's lacks: a cumulative area ratio of 30 on ``Cont``, of 200 on every
metal from Metal1 to TopMetal2, and an area ratio of 20 on every via from Via1 to TopVia2, each with a larger ratio
where a diffusion diode is on the net. The stock remedy inserts ``sg13g2_antennanp`` diodes, which the tool may not do,
since the netlist is never edited. ``check_antennas`` therefore runs on the rerouted nets after each ECO, a move whose
reroute gives a net a violation that it did not have at the start is taken back like a routing failure, and the rules
bar compares the antenna reports of the start and the repair net by net.

Outputs
-------

A ``repair`` writes these files into its output folder:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``final.odb``, ``final.def``, ``final.gds``
     - The repaired database, its DEF and its GDS, streamed as the stock flow streams them.
   * - ``changes.tsv``
     - The change list.
   * - ``residuals.tsv``
     - One line for each weakpoint left.
   * - ``report.json``, ``report.txt``
     - The run report.
   * - ``markers_start.tsv``, ``markers_final.tsv``
     - The deck's markers on the start and on the final layout.
   * - ``rerouted_nets.txt``
     - The nets that the ECOs rerouted, one a line, for ``reroute -nets``.

Change list
~~~~~~~~~~~

The change list has one line for each instance whose orientation or location differs between the start and the
final database, from start to final, and one line for each fill instance removed or inserted. Locations are the
instance's placement origin in database units. Every line of the residual list is repeated as an ``accept`` line
with its reason, its two instances, its place in microns and its detail, so that ``replay`` can tell the weakpoints
that the repair left from new ones and write the same residual list. Every reason of the residual list except
``OPEN`` may appear. A marker that lies on no cell boundary has ``-`` for both instances and is matched by its
place. The detail field may be left out, and ``replay`` then writes ``accepted in the change list`` in its place.

.. code-block:: text

   # abutfix change list
   start_db	<sha256 of the start .odb>
   table	<sha256>
   deck	<sha256>
   dbu_per_um	1000
   move	u_tx/_1234_	NAND2xp5_ASAP7_75t_R	N	10260	40500	FN	10314	40500
   fill_remove	FILLER_1_77	FILLER_ASAP7_75t_R	FS	11070	40770
   fill_insert	abutfix_fill_12	FILLERxp5_ASAP7_75t_R	FS	11070	40770
   accept	FIXED_PAIR	TAP_412	clkbuf_3_1_0_clk	21.546	80.460	both cells are fixed cells
   accept	TIMING	u_rx/_0871_	u_rx/_0872_	33.480	61.020	2 clean configurations rejected for timing, 0 for routing

Residual list
~~~~~~~~~~~~~

.. code-block:: text

   # abutfix residual list
   x_um	y_um	rule	left	right	reason	detail
   21.546	80.460	v0_cluster	TAP_412	clkbuf_3_1_0_clk	FIXED_PAIR	tap cell and clock buffer

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Reason
     - Meaning
     - Counts against the bar
   * - ``FIXED_PAIR``
     - Both cells are fixed cells.
     - no
   * - ``NO_LEGAL_MOVE``
     - No clean configuration exists at all: a proof that holds without the tool's shift, swap, eviction and timing
       limits (for example a segment whose every permutation, flip and fill is flagged, with no free site in reach).
       The detail gives the proof's size.
     - no
   * - ``SEARCH_LIMIT``
     - No clean configuration was found within the window, shift, swap or eviction limits, but none was shown not to
       exist.
     - yes
   * - ``TIMING``
     - Every clean configuration that was tried was rejected by the prediction or named on a lost path after its
       route. The detail lists the states that were routed, each with its round and the loss that it showed.
     - yes
   * - ``ROUTE``
     - Every clean configuration that was tried left a pin without access or a net that the router could not finish.
     - yes
   * - ``TABLE_MISS``
     - The deck flags an abutment that the table calls clean, and no configuration that the deck accepts was found.
       A marker that lies on no cell boundary is listed with this reason too.
     - yes
   * - ``ROUND_LIMIT``
     - The match was found by the closing deck run after the last round, so no round was left to repair it.
     - yes
   * - ``BUDGET``
     - The time budget ended the repair before its last round, so no round was left to repair it.
     - yes
   * - ``OPEN``
     - Written only by ``check``, which repairs nothing.
     - yes

Run report
~~~~~~~~~~

``report.json`` holds the figures and ``report.txt`` the same as a readable table.

.. code-block:: text

   {"command": "repair", "start_db": {"path": "...", "sha256": "..."}, "table_sha256": "...", "deck_sha256": "...",
    "identification": {"deck_matches": 412, "table_matches": 409, "deck_only": 3, "table_only": 0},
    "packed": {"segments": 40, "weakpoints": 12, "segments_beside_macro": 31, "weakpoints_beside_macro": 9,
               "segments_beside_blockage": 0, "weakpoints_beside_blockage": 0},
    "rounds": [{"round": 1, "windows": 380, "matches_in": 412, "matches_out": 6,
                "moves": {"flip": 210, "shift": 150, "swap": 12, "evict": 3, "push": 4, "fill": 95},
                "slack": {"func/slow": {"setup_wns_ns": 0.0, "setup_tns_ns": 0.0, "hold_wns_ns": 0.0,
                                        "hold_tns_ns": 0.0, "start_setup_wns_ns": 0.0, "start_setup_tns_ns": 0.0,
                                        "start_hold_wns_ns": 0.0, "start_hold_tns_ns": 0.0,
                                        "predicted_setup_wns_ns": 0.0, "predicted_hold_wns_ns": 0.0}},
                "prediction": {"passes": 1, "windows_changed": 0, "windows_dropped": 0},
                "routes": [{"route": 1, "windows": 380, "applied": 380, "named": 0, "named_timing": 0,
                            "named_coupled": 0, "named_rules": 0, "scenes": [], "worst_loss_ns": 0.0,
                            "seconds": {"eco": 0, "check": 0}}],
                "outcome": "committed", "outcome_reason": "no window named",
                "calibration": {"func/slow": {"sinks": 0, "median_error_ns": 0.0, "p95_error_ns": 0.0,
                                              "worst_error_ns": 0.0}},
                "wirelength_um": 0.0, "router_violations": 0,
                "seconds": {"solve": 0, "predict": 0, "eco": 0, "check": 0, "total": 0}}],
    "final": {"deck_matches": 0, "residuals": {"FIXED_PAIR": 0},
              "fill": {"removed_cells": 0, "placed_cells": 0, "removed_sites": 0, "placed_sites": 0,
                       "area_layer": "Metal1", "removed_area_um2": 0.00, "placed_area_um2": 0.00,
                       "masters": {"sg13g2_decap_8": {"removed_cells": 0, "placed_cells": 0,
                                                      "removed_sites": 0, "placed_sites": 0}}},
              "database": {"round": 1, "reason": "round 1 committed"},
              "budget": {"minutes": 120, "used_minutes": 0.0, "rounds_left": 0},
              "wirelength_um": 0.0, "seconds": 0}}

Each round carries these timing figures, one entry for each scene (``MODE/CORNER``), typical corners included:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Key
     - Contents
   * - ``slack``
     - Worst and total setup and hold slack after the round (``setup_wns_ns``, ``setup_tns_ns``, ``hold_wns_ns``,
       ``hold_tns_ns``), the same four of the start (``start_`` before each), and the worst setup and hold slack
       that the last prediction pass gave for the batch as it was routed (``predicted_setup_wns_ns``,
       ``predicted_hold_wns_ns``).
   * - ``prediction``
     - ``passes``: prediction passes run (at most 3). ``windows_changed``: windows solved again with another state.
       ``windows_dropped``: windows left out of the batch because no state within their allowance was found.
   * - ``routes``
     - One entry for each judged route of the round, in order (`Rounds`_): the windows routed (``windows``) and
       applied by the ECO (``applied``), the windows named (``named``), of them by a lost path (``named_timing``),
       by coupling alone (``named_coupled``) and by a router or antenna violation (``named_rules``), the scenes that
       lost timing (``scenes``), the largest loss of a worst or total slack against the start at any scene
       (``worst_loss_ns``, 0 where none), and the route's ``eco`` and ``check`` seconds.
   * - ``outcome``, ``outcome_reason``
     - ``committed`` or ``dropped``, and why in words (``no window named``, ``4 windows named after the second
       re-route``, ``loss of 1.2 ps with no window named exceeds the spread``, ``no time for a re-route``).
   * - ``calibration``
     - For each scene, the sinks of the routed windows' nets (``sinks``) and the median, 95th percentile and worst
       absolute difference between predicted and measured slack change (``median_error_ns``, ``p95_error_ns``,
       ``worst_error_ns``).

A round whose prediction drops every window routes nothing. It still reports ``slack`` and ``prediction``. The
slack and the ECO's figures of a round are those of the route that it committed, or of its last route where it was
dropped. ``database`` under ``final`` gives the round whose database is handed back (0 for the start) and why, and
``budget`` the time budget, the minutes used and the rounds that the count still allowed when the repair ended.

Each routed round also carries the ECO's figures of `ECO`_, among them the antenna figures (``antenna_check``,
``antenna_start_nets``, ``antenna_new_nets``, ``antenna_new_left``) and those of the stock-rule check on clips
(``clip_check`` to ``clip_left_rules``). ``antenna_check`` and ``clip_check`` are always present, so a check that had
nothing to judge or was not configured is said, never left out.

``moves`` counts the cells of the batch by their move: ``flip``, ``shift``, ``swap``, ``evict`` and ``fill`` (fill
cells removed or inserted). ``push`` counts the shifts of cells on neither side
of a weakpoint, which make room for a fix, and these are counted among the shifts too.

``fill`` under ``final`` compares the fill of the final database with that of the start: the cells and sites removed
and placed, in all and for each master, and, where ``fill_density_layer`` is set, the area on that layer removed and
placed. A decap site that a repair gives up shows as a difference of the decap masters' sites.

``packed`` describes the start of a repair. A segment is packed when its logic cells take every site, fill counting as
spare. The counts give the packed segments and the weakpoints in them, and of both, those with a macro or a hard
placement blockage within 3 um of either end in the same row. Rows stop at a macro's halo and usually end in an end
cap, so the distance is measured to the macro's outline, with its halo where the database holds one.

Repair
------

Identification
~~~~~~~~~~~~~~

The deck runs on the start GDS, and each marker is mapped to its boundary and its two instances. Every abutment of
the block is looked up in the table as well. Both differences go into the run report. The deck's set is the work
list, and a pair that the deck flags but the table calls clean is added as flagged to the run's own copy of the
table.

Layout model
~~~~~~~~~~~~

Rows are cut into segments. Each segment holds its movable cells and its fill in order, with each cell's width in
sites, its site index, its flip and its pins. Fill is taken out only inside the windows that a batch solves, which is
narrower than the whole segment. There the tool fills each gap from the table, so that no cell and fill pair is
flagged, using only the configured fill masters.

A gap whose two end cells stay where they were keeps its fill when the table calls every pair in it clean. Any other
gap is filled again by an exact search over the chains of fill masters, in both flips, that tile its width. The
chain is chosen by these keys in order:

#. the fewest flagged abutments, fill beside fill and fill beside the gap's end cells included;
#. the most area on ``fill_density_layer``, where the key is set;
#. the fewest cells;
#. the most cells of the start's fill kept at their site, master and flip.

The solver costs its states with the first three keys, and the last is applied when the fill of a solved window is
written.

Window solve
~~~~~~~~~~~~

A window is opened over the movable cells of a weakpoint's segment, ``window_cells`` on each side, and windows that
overlap are merged. The cells just outside a window stay put, and their abutments with the window's end cells count.
Each window is solved exactly as a shortest path over its cells in order. A state is one cell's site within
``shift_sites`` of its start and its flip, and, where swaps are allowed, which of two neighbours stands there. An edge
joins two states that do not overlap and costs the table's verdict on that pair or on the best fill of the gap between
them (a large weight), the displacement, the change of half-perimeter wirelength of the nets on moved pins, and the
timing penalty of the cells moved. Flips and shifts are solved together, so that wirelength chooses between them.
Adjacent swaps are tried only where no flip and shift clears the window.

A state is allowed only if every pin of the cell has a pin access point there. Access is analysed once for each
master, orientation and offset of the cell's origin to the track grids in x and y, and cached. The offsets are taken
modulo the track period, the least common multiple of the site width (in x) or row height (in y) and the pitches of
every track grid up to the layer above the lowest routing layer. On the IHP platform's tracks that period is 7 sites
by 8 rows (`Router layers`_). An evicted cell is checked at its target sites in its target row, with that row's
offsets. A flip-flop's timing penalty counts the latency change at every sink of its clock leaf net, because the ECO
reroutes that whole net.

A packed segment allows only flips and swaps. If no configuration of its window is clean, one cell is evicted to the
nearest free run of sites in another segment within ``evict_radius_um``, taking that row's orientation, and both
segments are solved again. A cell that is critical at any scene, with less slack than ``guard_band_ns`` plus ``reroute_spread_ns`` counted from
zero, is never evicted. The band counted from the worst slack (`Penalty`_) covers most cells of a block that meets
timing by a wide margin, so it would leave nothing to evict, and the prediction still checks every eviction against
its allowance. Sites used by a solved window or an
eviction are reserved, so windows never overlap.

Timing
~~~~~~

Timing runs one corner in each OpenROAD session, as signoff does, and every scene (each mode at each corner, the
typical corner included) runs as a parallel process. Each session reads the parasitics before the SDC and again after
it, as signoff does, because the blocks' port budgets count from the clock arrival at a register that the SDC picks
from the timing at the moment it is read. Clocks are propagated. The start is timed once with its own
extracted parasitics, and each pin gets its worst setup and hold slack over the scenes. A cell's slack is the worst
over every pin of the nets on its pins, because the ECO reroutes those nets whole and can slow any path through them.

Penalty
^^^^^^^

A cell's margin at a scene is its slack less the scene's worst slack at the start, or less zero where the start
fails, for setup and for hold alike, and its margin is the least over the scenes. A cell with less margin than
``guard_band_ns`` plus ``reroute_spread_ns`` gets a penalty in the window solve: a step of 10 for any shortfall, plus
1 for each picosecond below the band. The band is counted from the worst slack, not from zero, because the timing bar
allows no loss of worst slack however large it is: on a start with 151 ps of setup slack at its slow corner, a band
counted from zero would leave the cells of the worst path free to move. Later rounds count the band from the start's
worst slack too, with the round's own slacks. A three-site shift costs 2.5 and its wirelength, so
the step alone outweighs the largest shift, and a cell with slack to spare is moved wherever one clears the window,
however little the other cell lacks.

Batch prediction
^^^^^^^^^^^^^^^^

Before a batch is routed, its timing is predicted at every scene, each in its own session. The session reads the
database that the round starts from, with the parasitics extracted from it, and measures the slack at every pin of
the nets on moved pins. Where such a net is a clock net, every pin of each register on it is measured too. The session
then estimates the parasitics of all nets from placement (``estimate_parasitics -placement`` with the kit's
``rc_setup``), applies the batch's moves and estimates them again. The difference between the two estimates is the
predicted change at each pin, and it is added to the measured slack. A flip-flop that moves changes the wire of its
clock leaf net, so the latency of every register on that net changes in the second estimate, and the change shows
at their data and output pins.

The difference of two estimates cancels most of the estimate's own error on a net that keeps its shape, and it costs
two timing updates for each scene. It cannot see which branch the detailed router gives a net with many sinks, so a
loss of that kind is left to the round's judgement (`Rounds`_).

A pin may lose only its slack above its scene's worst slack at the start less the noise, where the noise is
``reroute_spread_ns`` plus ``prediction_margin_ns``. Where the start fails, zero takes the place of the worst slack,
so that no failing path gets worse. A predicted loss inside the margin cannot be told from the prediction's own
error, and a real loss of that size is left to the round's judgement. Setup and hold are checked alike, and a loss under
0.1 ps is rounding. A window with any pin over its allowance, at any scene, is solved again without the states that
it had, and the whole batch is predicted again. The prediction runs at most three passes. Windows that still lose too much
after the third are dropped from the round, and their weakpoints go to the next round with those states excluded.

Losing windows
^^^^^^^^^^^^^^

After each route of a round (`Rounds`_) the result is extracted and timed at every scene, and the windows that it
loses on are named. A scene has lost timing when its worst or total setup or hold slack is below the start's by more
than 0.1 ps, which is rounding. Its lost paths are the worst paths to the endpoints below the start's worst slack less
0.1 ps, where the worst slack was lost, and to the failing endpoints that are worse than at the start by more than
0.1 ps, where the total was lost. The nets of a path are those of its data path and every net of its launch and
capture clock paths from the clock source, the clock leaf nets of its launching and capturing registers among them.
A window is named when one of its moved cells has a pin on a net of a lost path, or on a net whose coupling
capacitance to a net of a lost path differs between the start's extraction and the round's, in the direction of the
loss, by 0.1 fF or more. Coupling is searched only beside paths that lost more than ``reroute_spread_ns``, with
``change_error_ns`` counted as a loss (below). Routing
the same nets again with no move reshapes them by up to that spread, so a smaller loss beside a rerouted net cannot be
told from the router's own reshaping, and naming its neighbours would name windows that did not cause it. A path
that lost less is still tied to the windows on its own nets. The ECO reroutes a net on a moved pin whole, and the detailed router can lay it beside a
clock trunk or a data net that carries no moved pin. The floor is the extractor's own coupling threshold, below which
it grounds a coupling capacitor.

The direction follows the side of the path that a net lies on. More capacitance on a net of the data path or the
launch clock path makes the arrival later, which costs setup and helps hold; more on a net of the capture clock path
only (the capturing register's clock leaf net included) makes the capture later, which helps setup and costs hold. A
net on both clock paths changes both alike and counts for neither. For each neighbour and scene, the changes of its
coupling to every net of the lost paths are summed with the sign that makes the scene's lost kind worse, and the
neighbour counts when the sum reaches the floor. A rerouted net that moved away from a data path of a lost setup
path, or toward its capture clock, is therefore left in place. The list of lost paths gives for each path the nets
that lie on its capture clock side only and those that lie on both clock paths.

The tool's timing is not signoff's, and the bar is judged by signoff. ``change_error_ns`` is the kit's largest error
in the change of an endpoint's slack from start to repair, among endpoints within the guard band of the worst slack,
as the correlation run measured it (`Correlation with signoff`_). An endpoint whose slack changed by more than 0.1 ps
is also lost when its slack less ``change_error_ns`` is below the start's worst slack less 0.1 ps, so that a change
that signoff may see as a loss is never committed. A gain smaller than the error is therefore treated as a loss. The
start's timing lists every endpoint up to its worst slack plus ``change_error_ns`` and 0.1 ps, so that each such
endpoint's change can be read. With the default of 0 the rule is the one above.

A window is named for the rules too: when one of its moved cells is on a net that carries a router violation after the
route, or an antenna violation that it did not carry in the round's input, and when the route reshaped a net that it
was not given (a neighbour) and left a new router or antenna violation on it, every window with a rerouted net whose
routed bounding box, grown by ``neighbour_halo_um`` or 1 um where that is unset, overlaps the neighbour's is named.

Calibration
^^^^^^^^^^^

After each round, the predicted change at every sink of the routed windows' nets is compared with the measured one,
for each scene. Each sink counts once, with the larger of its setup and hold errors, and the run report gives their
count, median, 95th percentile and worst (`Run report`_). ``prediction_margin_ns`` is chosen against these figures.

Correlation with signoff
^^^^^^^^^^^^^^^^^^^^^^^^

The timing bar is judged by signoff, and the take-back acts on changes of 0.1 ps, so the tool's scene timing must
agree with signoff's in the change from start to repair, not only in the worst slack. ``make correlate-aead`` and
``make correlate-linkctl`` time a start and a repaired database of the block (``AEAD_CORRELATE_START`` and
``AEAD_CORRELATE_REPAIR``, or the ``LINKCTL_`` pair, by default the start under ``build/`` and ``build/repair/``) in
the tool's own scene sessions and with ``signoff run --only timing``, and ``tools/correlate.tcl`` compares every
endpoint's setup and hold slack at every scene. The scene sessions write their endpoints when the job asks for them
(``endpoints``), and signoff's are read from the ``slack`` lines of each scene's ``sta.tsv``, which lists every timed
endpoint with its check role. The endpoints of both must match one to one, and each dump's worst slack must equal
its session's own.

The run writes ``start.tsv`` and ``repair.tsv`` (both slacks of every endpoint), ``change.tsv`` (the change of each
from start to repair as both see it) and ``summary.tsv``. For each scene and kind the summary gives each tool's worst
slack and the median, 95th percentile and largest difference over the endpoints, on each database and in the change.
An endpoint is within the band when its start slack, by either tool, lies within ``guard_band_ns`` of that tool's
worst slack of the scene at the start. The target fails when the largest change error within the band is above the
configuration's ``change_error_ns``.

The run record *Timing correlation with signoff* holds the figures. Before the fix the engine's tool read 232.9 ps of
setup slack at slow where signoff read 151.0 ps, and its largest change error within the band was 2.4 ps (the link
controller's drop 0.37 ps). The tool then extracted nominal capacitance at every corner, and it read the SDC before
the parasitics, so its port budgets counted from another register. With both removed, every endpoint of both blocks
agrees with signoff at every scene, and the change error within the band is as follows.

.. list-table::
   :header-rows: 1

   * - Kit
     - Block
     - Largest change error in the band
     - ``change_error_ns``
   * - IHP SG13G2
     - AEAD engine, start and release repair
     - 0.002 ps
     - 0.00001
   * - ASAP7
     - link controller drop, start and release repair
     - 0.000 ps
     - 0

The engine's residue is the rounding of the scaled parasitics as the tool writes them.

ECO
~~~

One incremental ECO for each batch, in this order:

#. add the ``eol_keepout`` rules to the router's technology, and cap the global route at ``eco_max_layer``;
#. remove the metal fill;
#. start incremental global routing;
#. remove fill in the touched segments, apply the moves and place the table's fill;
#. check placement;
#. destroy the wires of every net on a moved pin, and of its neighbours where ``neighbour_halo_um`` is set;
#. clear the stored access points of the moved cells' pins;
#. end incremental global routing, and check that every pin of a rerouted net lies in one of its guides;
#. check antennas on the input, before any edit;
#. route in detail, with the router's rule check, up to iteration ``droute_end_iter``, and check antennas again;
#. take back the windows near a router violation or on a net with a new antenna violation, at most twice;
#. fill metal again with ``metal_fill_rules``;
#. take the added rules out, connect the supplies and write the database and its DEF;
#. in ``repair``, where ``stock_deck`` is set, check the stock rules on clips (`Stock rules on clips`_).

Where ``stock_deck`` is set, the ECO also holds the wires of every net that it does not reroute (`Held wires`_), in
``repair``, ``replay`` and ``reroute`` alike.

Incremental global routing starts before any edit, because the global router learns which nets to redo from the
database's callbacks on instance moves. The stored access points of a flipped cell still describe its old
orientation, so the global router would see no change on its nets. They are cleared for every moved cell before the
global route ends, so that the global router reads those pins from the cells' layout, and the detailed router then
analyses access for those cells alone. Routing blockages of the start are kept in the written database and in its
DEF.

Pin access is never analysed again over the whole die. That analysis chose other access points for unmoved cells
too, and the detailed router then reshaped their nets around the new points: on the reduced link controller, a
replay of 215 moves gave new wires to 2,817 nets with it and to 658 without it, for 631 nets destroyed. The detailed
router's iteration 0 still leaves violations where the rerouted nets meet the old wires, and the next iterations
repair those by ripping up the nets around each violation, so some neighbours are reshaped all the same.

A neighbour is a signal net with a wire or via on the first metal, its cut layer or the bottom routing layer
(``min_layer``) within ``neighbour_halo_um`` of the old or new outline of a moved cell or of a removed or inserted
fill cell. When the key is set, the wires of the neighbours are destroyed with those of the moved nets, so that
iteration 0 routes them together. It is not set by default, because on the reduced link controller it doubled the
rerouted nets without lowering the violations after iteration 0 or the number of nets with new wires.

The router stops after iteration ``droute_end_iter``, counted from 0 (default 8, which is nine iterations), so that a
move that cannot be routed is taken back early rather than after the router's own limit of 64 iterations. If the
router stops, the batch is split in two and each half is routed in turn. A move that is taken back restores the cell,
and its nets (and their neighbours, where ``neighbour_halo_um`` is set) are rerouted and checked before the database
is written.

Held wires
^^^^^^^^^^

The detailed router rips up and reshapes nets that it was not given, to clear its violations beside the rerouted
ones, and neither wire type ``FIXED`` nor ``dont_touch`` stops it. On the reduced link controller a plain ECO of 130
windows gave 17 nets that were not on its list other wires than at the start. Where ``stock_deck`` is set, the ECO
therefore holds every other signal net with a wire while it routes: the net's wire is set aside, its shapes are
copied into a special wire, the net is made special and its guides are set aside, because the router stops on the
guides of a special net. After the route each held net gets its own wire and guides back and is no longer special.
A held net keeps its start wire exactly, so the router must route the changed nets round it, or leave a violation.

Held routing needs its own access analysis. A ``pin_access`` inside the incremental global route makes the global
router route every net again and destroy its wire, and the router keeps the design that a ``pin_access`` read,
without the special wires and obstructions made after it. Where it analyses some cells itself while others keep
stored access points, it stops on the pins of special nets (``DRT-0300``). The ECO therefore clears every stored
access point after the global route, and the detailed router analyses the whole die with the held nets in place.

A take-back with held wires is not done in the session. The applied windows' new wires may lie where a taken-back
net's start wire was, held wires cannot make room, and a reroute in the same session runs on guides that no longer
reach the taken-back cells' pins (``DRT-0218``). The session instead names the guilty windows, and the batch is
routed again from its input without them, at most twice. A taken-back window's nets therefore keep their start wires
exactly, where the plain take-back routes them again. When nothing is left to route, the router is not run, because
it stops on a design without guides (``DRT-0626``).

On the reduced link controller the held route of 359 nets took 154 s, the whole die's access analysis included,
against 300 s for the plain route, and left one violation that the plain route cleared (run record *Reduced link controller repair*, section "Held wires and the second
stock-rule check").

The ECO can also hold a list of nets alone, which you give as the option ``hold_nets`` of ``abutfix::eco::run`` (job
field ``hold_nets``). Every other net that is not rerouted stays an ordinary net, which the router may reshape. A
listed net on a moved cell is rerouted with the batch and is not held, and a listed net that the database lacks stops
the session. The held route analyses access on the whole die and leaves a take-back to a new session, as above.
Where ``stock_deck`` is set, every other net is held and the list adds nothing.

The option was measured for the round's re-route, in which a batch is routed again without the windows on a lost
path. On the reduced link controller, with 12 of 123 windows left out, the plain re-route kept every left-out
window's own net but reshaped 12 of 119 and 13 of 87 nets of the paths through them, in two samples. Holding the
windows' nets and those path nets kept all 149 and 109 held nets exactly, and the route took 133 s and 174 s against
245 s and 239 s. In one sample it made 4 corner-spacing markers (``M2.S.6``, ``M3.S.6``) between a rerouted and a
held net, which the plain route did not make, and none in the other (run record *Reduced link controller repair*,
section "Held nets in the re-route"). A round's re-route is therefore a plain ECO.

Router rules and layer cap
^^^^^^^^^^^^^^^^^^^^^^^^^^

The technology LEF does not give the router every rule of the kit's deck, so an ECO can add markers of that deck
that the router's own check never sees (`Stock rules on clips`_). Two keys act on the route itself, and both are off
by default.

``eol_keepout`` adds a LEF58 end-of-line keep-out, corners only, to a routing layer of the router's technology. A
corner of another shape that lies strictly inside the box from BACKWARD behind to FORWARD beyond a line end narrower
than WIDTH, and SIDE to each side of it, is a violation of the router's check, which the router then repairs like
any other. The session adds the keep-outs after it reads the database and before any router step, and takes them
out before it writes the database, so the written technology is the start's.

ASAP7's design rule manual gives ``M4.S.5`` as a minimum parallel run length of 44 nm between two ``M4`` polygons
on adjacent tracks (table 3.14.1, which applies to ``M5`` as well), and the flow deck flags a run under 44 nm between
``M4`` edges less than 25 nm apart. ``M4`` wires are 24 nm wide on a 48 nm pitch, so the wire on the next track lies
24 nm away. The technology LEF does give ``M4`` and ``M5`` a keep-out (``EXTENSION 0.048 0.02425 0.048
CORNERONLY``), but at its 1,000 database units a micron the side extension is read as 24 nm. That is the next wire's
edge, a corner on the edge of the box is not inside it, and the router therefore never flags a short run. With

.. code-block:: text

   eol_keepout M4 0.025 0.044 0.025 0.040
   eol_keepout M5 0.025 0.044 0.025 0.040

the box reaches 25 nm to the side, so a corner of a wire on the next track within 44 nm behind a line end (a run
under 44 nm) or within 40 nm beyond it (tip to tip, ``M4.S.3``) is a violation. The keep-out is stricter than the
deck, never looser: it also flags two overlapping wires whose ends are staggered by less than 44 nm.

``eco_max_layer`` caps the global route of the ECO, so that a net that the global router routes again gets guides no
higher than that layer. ASAP7's flow deck takes the vertical edges of ``V5`` in ``V5.M6.AUX.2`` although ``M6`` runs
horizontally, so it flags every ``V5``, and only a rerouted net without a new ``V5`` is clear of it. The detailed
router keeps the whole range up to ``max_layer``, because the nets that the ECO does not reroute keep their guides
up to ``max_layer``, and a router capped below them stops (``DRT-0155``). The cap does not reach a net whose wire
alone was destroyed: incremental global routing keeps its old guides, which may reach ``M6``, and the detailed router
follows them. Nor does it reach a net that the detailed router reshapes without being given it.

On the reduced link controller the keep-out cleared every ``M4.S.5`` marker of the die, the start's own included,
but the router reshaped other nets to do so and moved their ``V5`` vias, and the cap removed the new ``V5`` of the
rerouted nets but not those. Neither key nor both together met the rules bar there (run record *Reduced link
controller repair*, section "Third stock-rule attempt"), so the link controller's configurations leave both unset.

Antennas
^^^^^^^^

``check_antennas`` runs on the whole block before the edits and after each detailed route of the session, and its
reports are compared net by net. A net that breaks a rule after the route and did not before it is treated like a
router violation: each window with a moved cell on that net is taken back, and the nets are routed and checked
again. A net that already broke a rule before the ECO never causes a take-back, however its ratio changes. The
baseline is the ECO's own input, which is the start in the first round. A new violation on a net that no moved cell
is on (a neighbour reshaped by the router) cannot be taken back in the session and stays, counted in
``antenna_new_left``, and the round's judgement then names the windows around it (`Losing windows`_). Diodes are
never inserted, because the netlist must not change.

When no layer of the technology LEF has an antenna rule, as in ASAP7, or no cell pin has a gate area, the check has
nothing to judge. ``check_antennas`` would then pass every net, so it is not run, and ``antenna_check`` gives the
reason instead of ``checked``.

Stock rules on clips
^^^^^^^^^^^^^^^^^^^^

The technology LEF does not give the router every rule of the kit's deck (ASAP7's ``M4.S.3`` to ``M4.S.5`` and
``V5.M6.AUX.2`` among them), so an ECO can add markers of the kit's own DRC deck that the router's check does not
see. After a batch is written, ``repair`` checks the deck named by ``stock_deck`` on clips:

#. The clips are the tiles of ``clip_tile_um`` that the wires of the rerouted nets and the old and new outlines of
   the edited cells touch, joined along each row of tiles.
#. The batch's DEF is streamed as the round's deck streams it, and ``tools/drc_clip.sh -wires`` runs the deck on the
   wire and via layers from ``M2`` and ``V2`` up, flattened, in the same clips (with 1 um around each) of the start's
   GDS and of the batch's, and compares the two by rule and place, with the nets at each new marker. The whole deck
   is not run, because on the reduced link controller one side of it took 452 s.
#. The nets of the new markers that the batch rerouted are routed again in a session of their own, with a routing
   obstruction over each marker's box on each layer that its rule names (``M4.S.5`` on ``M4``, ``V5.M6.AUX.2`` on
   ``V5`` and ``M6``), widened by the layer's pitch, or by twice its width for a cut layer, and every other net held.
   The obstructions are removed before the database is written. The result is kept only if the router leaves no
   violation and no new antenna violation, and the clips are then checked again.
#. Where a marker of a via rule is left, the batch is routed again from its input with every marker's area blocked
   and the routing layers capped below that rule's cut layer (``M5`` for ``V5.M6.AUX.2``). The flow's ASAP7 deck
   takes the vertical edges for ``V5.M6.AUX.2``, where ``M6`` runs horizontally (``V3.M4.AUX.2`` takes the
   horizontal edges for the horizontal ``M4``), so it flags every ``V5``, and only a net without a new ``V5`` is
   clear of it. The router's technology LEF gives ``V5`` the width of ``M6``, so the router sees no fault. A net
   that is only rerouted keeps its old guides, which reach the layers above the cap, so the whole batch is routed
   again for new ones. The result is kept if its clips have fewer new markers and the router leaves no violation.
#. Each applied window that owns a marker left, by a net of a moved cell or by an outline within 1 um of the
   marker, is taken back by routing the batch once more from its input without those windows, with the same
   obstructions and cap, so that their nets keep their start wires. The clips are checked a last time.

What is then left is reported by rule, with its count and cause: metal fill (which the ECO redoes over the whole
die), no wire found at the marker, held nets alone (which keep their start wires), a rerouted net of no moved cell,
or a window's net after the last step that ran. Without held wires (in earlier versions) the take-back rerouted the
window's nets, which need not get their start wires again. The check costs two deck runs on the clips, two instance
tables and a net lookup for each pass, and one held route for each of the last three steps that runs. A deck that
cannot run, or a comparison that cannot be read, stops the repair (exit 3).

The deck is the flow's own: ASAP7's ``asap7.lydrc``, or IHP SG13G2's ``sg13g2_minimal.lydrc`` (or
``sg13g2_maximal.lydrc``), which ``tools/stock_drc.sh`` tells by its report title. IHP's deck runs as written, with
its thread count set and its density rules (``M1.j/k`` and the like) off on clips, whose windows are too small for
them. Its wire layers are ``Metal2`` to ``TopMetal2`` and ``Via2`` to ``TopVia2``, and a rule's short layer names are
matched to the database's long ones (``M2.b`` on ``Metal2``, ``TV1.a`` on ``TopVia1``). The layer file of IHP's
platform names its map file relative to itself, and the streamer reads it relative to the DEF, so ``layer_tech`` must
name a copy whose map file is given in full.

On the reduced link controller a plain ECO made 21 new markers on the whole die: 12 of ``M4.S.5``, all at an ``M4``
end of a rerouted net, and 9 of ``V5.M6.AUX.2``, 7 at new ``V5`` places of rerouted nets and 2 on a net that the
router reshaped. With held wires the first clip check found 47, of which 38 were corner-to-corner markers
(``M2.S.6``, ``M3.S.6``) between rerouted and held wires that the plain route did not make (run record *Reduced link
controller repair*, section "Held wires and the second stock-rule check"). The link controller's configurations
therefore leave ``stock_deck`` unset.

The clip check sees only markers of the wire and via rules from ``M2`` and ``V2`` up that touch a clip. The rules
of the cell layers, ``M1`` and ``V1`` are not checked after an ECO. A marker of a net that the router's later iterations reshaped
far from every rerouted wire, or of metal fill outside the clips, is not seen, and the rules bar therefore reads the
whole-die comparison (`Bars`_). ``replay`` and ``reroute`` do not run the clip check, so a replay's wires can differ
from the repair's where the repair rerouted a net round a marker.

Figures
^^^^^^^

The ECO gives these figures, which the run report carries for each round and, for ``replay`` and ``reroute``, under
``final``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``router_violations``
     - Router violations after the batch's first detailed route, before any take-back. These caused the take-backs.
   * - ``router_violations_left``
     - Router violations in the written database, after the last take-back.
   * - ``rerouted_nets``
     - Nets whose wires the ECO destroyed and routed again, neighbours included.
   * - ``router_iterations``
     - The router's violation count after each iteration of the first detailed route, separated by commas.
   * - ``antenna_check``
     - ``checked``, or why nothing was judged (``no antenna rules in the technology LEF``, ``no gate areas in the
       cell LEFs``).
   * - ``antenna_start_nets``
     - Nets that break an antenna rule in the ECO's input.
   * - ``antenna_new_nets``
     - Nets with a new antenna violation after the first detailed route. These caused take-backs.
   * - ``antenna_new_left``, ``antenna_left``
     - Nets with a new antenna violation in the written database, and each of them with its layer and pin.
   * - ``clip_check``
     - ``run``, or why the stock-rule check on clips was not run.
   * - ``clip_boxes``
     - Clips of the first check.
   * - ``clip_new``
     - New stock-rule markers on the first check.
   * - ``clip_fix_nets``, ``clip_fixed``
     - Nets routed again with the markers' areas blocked, and the markers that this cleared (0 when the blocked
       reroute was dropped).
   * - ``clip_below``
     - Markers that routing the batch again below a via rule's cut layer cleared (0 when it did not run or was
       dropped).
   * - ``clip_taken_back``
     - Windows taken back for stock-rule markers. They are counted in ``taken_back`` too.
   * - ``clip_left``, ``clip_left_rules``
     - New markers on the last check, and the same as ``RULE COUNT (CAUSE)`` entries separated by semicolons.

The time of each step is given in seconds under ``seconds`` as ``eco_STEP``, where STEP is one of
``metal_fill_remove``, ``neighbours``, ``edit``, ``placement``, ``destroy``, ``pin_access``, ``global_route``,
``guide_check``, ``detailed_route``, ``antenna``, ``takeback1``, ``takeback2``, ``metal_fill``, ``clip_list``,
``write``, ``hold``, ``clip_fix`` (the blocked reroute), ``clip_below``, ``clip_takeback`` and ``clip_total`` (the whole clip check, its
sessions included). A step that ran more
than once (in the halves of a split batch) is summed, and a step that did not run has no entry. ``replay``,
``reroute`` and ``repair`` write the names of the rerouted nets, one a line after a comment line, to
``rerouted_nets.txt``.

Rounds
~~~~~~

A round solves the windows, predicts the batch and then routes it as a transaction on its input database: it hands
on either a result that holds timing and rules, or its input unchanged.

#. The batch is routed from the round's input, and the result is extracted, timed at every scene and run through the
   deck on the whole layout. The windows that it loses on are named (`Losing windows`_).
#. Where windows are named, the batch is routed again from the round's input without them, and judged again. This
   is done at most twice, so a round routes at most three times. The named windows of every route add up.
#. Where a route names no window, it is committed if no worst or total setup or hold slack at any scene is below the
   start's or the round input's by more than ``reroute_spread_ns``. A loss that names no window comes from the
   router's own reshaping of nets that no moved cell is on, and it is judged against the kit's calibrated reroute
   spread, because routing the same batch again would give the same result.
#. Otherwise the round is dropped: a named window is still left after the second re-route, the time budget leaves
   no room for another route, or a route that names no window loses more than the spread. Its input stands as its
   output and no cell of the round moves.

A window left out of a round, named or in a dropped round, goes to the next round with the states that it had
excluded, and a window that was not named in a dropped round is solved again. A batch is never routed twice
unchanged: where a round was dropped after a route that named no window, whether its first route or a re-route, the
loss came from the router's reshaping of that route's batch, which the same states would give again, so every window
of that route goes to the next round with its state excluded too. A window with no other state is then left, and its
weakpoints are ``TIMING`` residuals. Where such a round routed no window and named or took back none, the next batch
would be the same, and the repair ends there. The layout model takes the moves of a round only once it commits.

The database that the tool hands back is the last committed round's, or the start where none committed. It is never
below the start, in the tool's own timing, by more than ``reroute_spread_ns`` at any scene, and it carries no named
window. The run report gives which round's database it is and why (``final.database``).

After the last round, each weakpoint that is left is written to the residual list with its reason. A weakpoint of a
window that was named in every round that tried it is ``TIMING``, or ``ROUTE`` where only the rules named it, and its
detail lists each state tried with the round, the moves and the loss that it showed (``r2 flip u_tx/_1234_: setup
func/slow -1.3 ps``). A match that no round had a chance at is ``ROUND_LIMIT``, or ``BUDGET`` where the time budget
ended the repair before its last round. Where the budget ended it, every other weakpoint that a later round would have
solved again is ``BUDGET`` as well. A weakpoint whose window was routed only in rounds that named it or were dropped
is ``TIMING``, and the detail also lists the states of the dropped rounds with the reason of each drop.

Time budget
~~~~~~~~~~~

``repair -minutes N`` gives the repair a time budget, 120 minutes by default, beside the round count of ``-rounds``.
The first round always starts. A later round starts only when the time spent so far, plus twice the longest judged
route of the repair so far (its ECO, extraction, timing and deck), fits in the budget, so that its route and one
re-route fit. A re-route starts only when one more judged route fits, and the round is dropped otherwise. The run
report gives every step's time, for each route of each round, under ``seconds``, and the note of each round gives
the budget left. The requirement's aim of 60 minutes for the full-size link controller is a figure for the run record,
not a limit of the tool.

Replay
------

``replay`` reads the change list, checks that the start database's SHA-256 equals the list's ``start_db`` and that
every line's start orientation and location, and every removed fill instance, match the database. It stops with an
error before any edit if one does not. It then applies the moves and fill with the same ECO, runs the router's rule
check and the deck, and fails (writing nothing) on a router violation or on a deck match that is not among the list's
``accept`` lines. Cell pairs are matched by their two instances, and markers on no cell boundary by their place.

The residual list of a replay holds, in the order of the ``accept`` lines, each accepted weakpoint that the deck
still flags, with the reason and detail of its line and the rule and place that the deck gives on the replayed layout.
For the repair's own change list on its own start it is the repair's residual list. An accepted weakpoint that the
deck no longer flags is left out and counted in ``accepted_cleared`` under ``final`` in the run report.

The start and the replayed database are timed at every scene with the repair's timing sessions (the start with the
configured ``spef`` where given, the replay with its own extraction), and ``slack`` under ``final`` gives each
scene's four figures and the start's, as a repair's rounds do. The replay's exit status then follows the residual
list as a repair's does.

Bad input
---------

Each of these stops the tool with exit status 2 before any edit, and nothing is written:

* a rotated cell (R90, R180, R270 and their mirrors) or an unplaced cell;
* a mode or corner that the configuration needs and does not give, or an SDC or Liberty file that is missing;
* a table for another kit, deck or site width, or one that does not parse;
* a database without routing (no signal net has wires);
* overlapping cells in the start;
* a change list whose start hash or start places do not match the database;
* a block too small for the pin access analysis, which has no row of the orientation and track offset class that a
  move needs, or whose rows of that class cannot hold one instance of the master with four free sites on either side.
  Rows that cannot hold every instance at once are analysed in several passes. The message starts with
  ``abutfix: error: pin access analysis:``.

Bars
----

Every bar is judged by signoff in a fresh process on the repaired database, against the same checks run on the start,
on the unedited reroute and on the baseline, each with its own output folder. ``tools/compare_bars.tcl`` reads their
``report.json`` files and the checks' violation lists, and prints one line for each bar.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Bar
     - Figure
     - Limit
   * - weakpoints
     - deck markers on the final GDS (signoff ``drc``, own deck)
     - zero, apart from residual lines with reason ``FIXED_PAIR`` or ``NO_LEGAL_MOVE``
   * - timing
     - worst and total setup and hold slack of each mode and corner, 5% derate (signoff ``timing``)
     - no worse than the start by more than the noise
   * - rules
     - individual DRC markers by rule and place, router markers by rule, layer and place, opens and shorts by net
       (signoff ``drc``, ``routing``, ``lvs``), stock-rule markers by rule and place on the whole die
       (``tools/compare_drc.tcl``), the kit's full deck on the redrawn layers by rule and place (``tools/full_drc.sh``),
       antenna violations by net (signoff ``antenna``)
     - no marker, open, short or antenna violation that the start does not have, even where the item already fails
       on the start
   * - netlist
     - connections, ports, clock tree (signoff ``frozen``, ``equiv``)
     - identical
   * - placement
     - legal placement and taps (signoff ``placement``)
     - passes
   * - wirelength
     - ``wire_length_um`` (signoff ``routing``)
     - at most 2% above the start, and below the baseline

Stock rules that stock blocks break are not judged by signoff's ``drc`` check, and it runs the deck on a sample of
windows. ``compare_bars.tcl -stock-drc REPORT`` reads the repair's whole-die comparison with the start from
``tools/compare_drc.tcl`` and counts each of its new markers. The report must cover the whole layout, hold its
verdict line and list as many ``NEW`` lines as its verdict counts. Rules that it does not cover (those of the cell
layers and ``V1`` after a run on the wire layers alone) are compared by count in signoff's sample, as they are when
no report is given. The antenna line reads signoff's ``antenna`` check of start and repair and its report net by net;
when signoff finds nothing to judge on both (a kit without antenna rules) the line reads ``N/A`` with that reason.

The rules of the cell layers, first metal and the first via are judged with each kit's full deck (the flow's
``asap7.lydrc`` with every rule, IHP's ``sg13g2_maximal.lydrc``) by ``tools/full_drc.sh``, whose report
``compare_bars.tcl -full-drc REPORT`` reads into its own line, ``rules/full_deck``. Clips are taken from a whole-die
XOR of the start and the repair on every layer below the second metal (and second metal near a first via), grown by
twice the largest margin of the rules run on them. Each rule's margin is its reach, derived from the deck, plus
0.1 um, and a marker counts only where its box lies inside the clips shrunk by its own rule's margin, so that a
marker cut by a clip border is never counted new or gone. Density rules and rules whose margin is above 5 um (the
latch-up rules among them) run on the whole die on their own layers, except a rule that cannot finish on a full-size
die on this machine (ASAP7's ``ACTIVE.LUP.1``), which the report names on a ``NOTRUN`` line with its reason and the
line names as not run. The line fails on any new marker, and where the report is missing, has no result line, lacks
a part, does not add up or names a rule not run without its reason. The method and its figures are in *Stock-rule
DRC comparison*, section "Full deck on the redrawn layers".

The noise of one slack figure is the loss, if any, from the start to the unedited reroute of the repair's own net set:
``noise = max(0, start - reroute)``. The repaired figure passes if ``repair >= start - noise``. The difference
``repair - reroute`` is printed beside it, since that is what the moves themselves cost. For wirelength the limit is
``repair <= 1.02 * start`` and ``repair < baseline``, and the unedited reroute's figure is printed beside them.

The baseline is the script an owner would write (``baseline/whitespace.tcl``): it inserts one site of whitespace at
each flagged abutment, legalizes again, refills with the stock filler step and reroutes with the same ECO recipe.
