ASAP7 abutment pattern deck
===========================

The deck (``deck/asap7_abutment.drc``) is a KLayout DRC script that flags clusters of contacts (V0) and first-metal
(M1) shapes which two abutting cells of one row form across their shared boundary. Neither cell was verified with
such a cluster, because it exists only once the two cells are placed side by side.

The deck reads only the layouts of the placed cells. A cell counts when it is a leaf cell with a shape on the
boundary layer, and its outline is the bounding box of its merged boundary shapes. Six masters of each library
(ICGx8DC, NAND4xp75, NOR4xp75, OA333x1, OA333x2 and OR5x2) draw their outline as two overlapping boxes, whose union
matches the LEF size in the R library. Shapes of the top cell, routing vias and any other cell never enter the
check. In each master the supply rails are removed first: they are the M1 polygons that
touch the top or bottom edge of the outline, and the contacts that touch a rail or a row edge go with them. Every
contact must also lie wholly inside the outline.

Two cells abut when they share a vertical outline edge and have the same outline bottom and height. For each such
boundary the deck takes the contacts of the left cell whose centres lie within ``reach_um`` of its right edge, and
those of the right cell within ``reach_um`` of its left edge, and the M1 line ends of both cells that face the
boundary within the same reach. A third cell, or a cell of the row above or below, is never looked at, so the verdict
on a boundary depends only on the two cells, their flips and the row orientation. A pair table built from edge
profiles is therefore exact.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Layer
     - GDS
     - Use
   * - boundary
     - 100/0
     - cell outline, which marks a cell as a master
   * - V0
     - 18/0
     - contacts, rail contacts removed
   * - M1
     - 19/0
     - line ends, rails removed

The numbers are those of the platform's layer map and of the library GDS (``asap7sc7p5t_28_*_220121a.gds``). A layout
without the boundary, V0 or M1 layer is an error.

Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 18 20 22

   * - Rule
     - Shapes
     - Numbers
     - Design rule manual
     - Rationale
   * - ``v0_cluster``
     - Contacts of both cells chained at centre distances of ``cluster_um`` or less, at least ``cluster_contacts``
       of them, and not all on one line. The marker is the bounding box of the cluster's contacts.
     - 68 nm, 3 contacts
     - GATE.S.1 (54 nm gate pitch), V0.W.1, Table 2.2.1 (V0 by single EUV exposure)
     - a cross-boundary contact cluster whose pattern no cell verified
   * - ``m1_tip``
     - An M1 line end of the left cell facing right and one of the right cell facing left, overlapping in height
       and less than ``tip_um`` apart. A line end is a vertical polygon edge of ``tip_edge_um`` or less. The marker
       spans both line ends.
     - 90 nm gap, 36 nm edge
     - M1.S.2 to M1.S.5, M1.W.1, M1.A.1
     - facing line ends across the boundary, the bridging case of an abutment

The constants are set near the top of the deck (``reach_um``, ``cluster_um``, ``cluster_contacts``, ``tip_um`` and
``tip_edge_um``), and the characterization reads ``reach_um`` from there.

Derivation
----------

**Cluster distance.** *Defect Probability of Directed Self-Assembly Lithography: Fast Identification and
Post-Placement Optimization* (Section II-C) clusters contacts that lie within 57 nm of each other in a library with a
45 nm contacted gate pitch, so contacts on neighbouring gate pitches join and contacts two pitches apart do not. The
deck keeps that distance in units of the gate pitch. ASAP7 has an exact gate pitch of 54 nm (GATE.S.1 in the *ASAP7
PDK Design Rule Manual*, Section 3.4), which gives 57 x 54 / 45 = 68.4 nm, used as 68 nm. The paper also notes (Section I) that
one gate pitch of whitespace keeps a cluster from forming, which this distance reproduces in ASAP7 (see below).

**Contact count and collinearity.** The same section reports zero defect probability for clusters of two contacts
and for three contacts in one line, and high probability for three or more contacts without that symmetry. The deck
therefore flags a cluster of three or more contacts with contacts from both cells, unless every contact lies on one
line. Longer straight clusters are left unflagged as well, since they keep the symmetry that the paper credits.

**Line ends.** The manual's M1 spacing rules (Section 3.12, Table 3.12.1) treat an edge of 36 nm or less as a line
end and ask more space between line ends than between sides: 18 nm side to side (M1.S.1), 25 nm tip to side (M1.S.2)
and 31 nm between two narrow tips (M1.S.4). The shortest legal M1 piece of minimum width is 504 nm² / 18 nm = 28 nm
(M1.A.1, M1.W.1). Two facing line ends closer than 31 + 28 + 31 = 90 nm therefore leave a gap that no legal M1 piece
can occupy, and they print as one tip-to-tip space that was drawn by neither cell. *Advanced In-Design Auto-Fixing
Flow for Cell Abutment Pattern Matching Weakpoints* (Section 2, Figure 2) shows metal bridging at exactly such an
abutment. The tip distance is built from the manual's values and this reasoning. No lithography simulation was run.

**Reach.** A flagged cluster has one contact of each cell within 68 nm of each other, so both lie within 68 nm of the
boundary, and its third contact lies within 68 nm of one of them. A reach of 2 x 68 = 136 nm (``reach_um`` 0.136),
measured to contact centres and line-end edges, holds every contact that can decide a verdict. The tip rule needs only 90 nm. Because the rules are defined on the shapes within the reach,
a chain that continues deeper into a cell does not change the verdict.

**One site clears every match.** In the library, signal contacts lie at least 27 nm (centre) and line ends at least
36 nm from the cell edges (edge survey of ``make deck-sample``). One site of fill (54 nm, FILLERxp5, which carries no
shape besides its rails) moves two contacts at least 108 nm apart and two line ends at least 126 nm apart, both
beyond the rules. The whitespace baseline can therefore always clear a match, and so can a one-site shift.

Running the deck
----------------

Inside signoff the deck is an own deck:

.. code-block:: toml

   [decks]
   own = ["deck/asap7_abutment.drc"]

signoff passes ``$input``, ``$top_cell`` and ``$report``. The item ``own/asap7_abutment`` passes when the deck ran
with its two rules, and each rule with markers fails as ``own/asap7_abutment/v0_cluster`` or
``own/asap7_abutment/m1_tip``. Markers are written in the top cell's coordinates.

From abutfix, and by hand, you run:

.. code-block:: shell

   deck/run_deck.sh GDS TOP OUT.tsv [DECK]

The runner starts KLayout in batch mode and writes the marker list of the specification (section *Pattern deck and
marker list*), with the deck's SHA-256 in its header. It exits with 1, and writes no list, when the layout or deck is
missing, KLayout stops with an error, or the report does not parse. The deck itself stops with an error on a rotated
or magnified cell, on a layout without the boundary, V0 or M1 layer, and on a top cell that places no master.

Share of library pairs
----------------------

The figures below come from a sample, not from the whole library. ``make deck-sample`` draws 4,000 ordered pairs
(seed 20220121) from the 848 single-row masters of all four threshold-voltage libraries, each cell flipped or not
at random and each pair in an N or FS row at random, places every pair in a row of its own with an empty row above
it, and runs the deck once. Deck SHA-256 ``c607621549da034b7fdabd60e9cf38cb6c57c3bd85df94c2882526ecb7dd385c``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Rule
     - Pairs flagged
     - Share
     - 95% interval
   * - ``v0_cluster``
     - 0
     - 0.00%
     - 0.00% to 0.10%
   * - ``m1_tip``
     - 232
     - 5.80%
     - 5.12% to 6.57%
   * - either
     - 232
     - 5.80%
     - 5.12% to 6.57%

By row orientation, 122 of 2,045 pairs in N rows and 110 of 1,955 in FS rows are flagged. The full table of every
ordered pair is made by ``abutfix characterize``.

The characterization of the whole library (run record *ASAP7 pair table*, ``make table-asap7``, deck
SHA-256 as above) then gave the exact shares over all 2,876,416 ordered master pairs of each row orientation. The
sample's interval holds them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Flips (left, right)
     - ``m1_tip``, N and FS rows
     - ``v0_cluster``
   * - N, N and FS, FS
     - 4.604%
     - 0
   * - N, FN and FS, S
     - 2.312%
     - 0
   * - FN, N and S, FS
     - 9.013%
     - 0
   * - FN, FN and S, S
     - 4.604%
     - 0
   * - all
     - 5.133%
     - 0

The row template is clean. INVx1 beside INVx1 in every flip and in both row orientations has no marker, and neither
have tap, filler and decap cells beside each other (deck tests ``inv_inv``, ``inv_inv_fs`` and ``fill_and_tap``).

``v0_cluster`` flags no pair of the sample, because the library's cell edges keep contacts apart. Only 32 of the
1,696 master edges have a signal contact centre nearer than 54 nm to the edge, all of them at 27 nm or more, so a
cluster across a boundary needs such a contact on both sides and a third contact within 68 nm. The rule stays in the
deck because it is the paper's rule and flags any master that places contacts at its edge. ``m1_tip`` is driven by
the short horizontal M1 stubs that many masters end 36 to 49 nm from an edge (40 nm for most) at one of two heights
above the rail. Two such masters can face each other with a gap of 72 to 89 nm. Of the 1,696 master edges, 660 have a
facing line end nearer than 90 nm and 480 one nearer than 45 nm.

Run time
--------

``make deck-timing`` runs the deck on the stock gcd design of the flow (ORFS with the ASAP7 platform, built under
``build/deck/gcd``) and on a copy of it tiled 12 x 12, which holds about as many cells as a routed 45,000-cell block
with fill. The deck runs on one core.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 12 12 14 14

   * - Layout
     - Cells
     - Boundaries
     - ``m1_tip``
     - Deck
     - Wall clock
     - Peak memory
   * - gcd
     - 694
     - 667
     - 18
     - 0.2 s
     - 4 s
     - not measured
   * - gcd tiled 12 x 12
     - 99,936
     - 96,048
     - 2,592
     - 11.0 s
     - 15.9 s
     - 471 MB

Neither layout has a ``v0_cluster`` marker. The wall clock includes the start of KLayout and the reading of the GDS.
A real block of that size was not run. Its time is extrapolated from the tiled copy, which has only the masters of
gcd. The sample layout, which places all 848 masters, runs in 10 s, so profiling more masters adds seconds, and a
full block is expected to take well under a minute against the four minutes that the run budget allows. On gcd
2.7% of the boundaries (18 of 667, cells beside fill included) are flagged.

Tests
-----

``make deck-test`` builds small layouts from the library GDS and a few constructed masters with KLayout's Python
module, runs the deck on each through the runner, maps every marker to its boundary by the specification's rule and
compares the result with ``tests/cases/deck/cases.tsv``. It prints one line for each case and ends with the number
passed and failed. Generated layouts stay in ``build/deck/cases``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cases
     - What they show
   * - ``bad_pair``, ``bad_pair_fs``, ``bad_pair_flipped``, ``tip_pair``
     - facing line ends are flagged at the right boundary, in N and FS rows and in both flips
   * - ``tip_pair_flip_clears``, ``tip_pair_fs_flip_clears``, ``tip_pair_site_clears``, ``clean_pair``
     - a flip, one site of fill or a different neighbour clears the pair
   * - ``inv_inv``, ``inv_inv_fs``, ``fill_and_tap``
     - the row template and the physical cells are clean
   * - ``rail_contacts``, ``near_rail_contacts``
     - extra contacts on both rails are ignored, while the same contacts 10 nm above the rail are flagged
   * - ``two_contacts``, ``three_in_line``, ``three_bent``, ``three_bent_fs``, ``fill_clears_cluster``
     - the contact count, the collinearity exception and a one-site gap
   * - ``third_cell``
     - three cells whose contacts would cluster together are clean, because every pair alone is
   * - ``row_flip_a`` to ``row_flip_d``
     - flipping the cells of one row changes no verdict in the rows above and below it
   * - ``bad_pair_wrapped``, ``bad_pair_nested``, ``bad_pair_nested_fs``, ``bad_pair_nested_inner_fs``,
       ``bad_pair_nested_s``, ``bad_pair_three_levels``, ``clean_pair_nested_fs``
     - a pair placed one to three cell levels below the top, each level at its own offset and some mirrored or
       rotated, keeps its verdict and is flagged where it lands in the top cell
   * - ``row_flip_nested_a``, ``row_flip_nested_b``
     - a flip in one row two levels down, under a mirrored level, leaves the marker of the other row in place
   * - ``signoff_own_deck``
     - signoff's own reader, called as signoff calls an own deck, fails ``bad_pair`` with one
       ``own/asap7_abutment/m1_tip`` item and finds nothing on ``clean_pair``
   * - ``missing_layout``, ``wrong_top``, ``empty_top``, ``no_boundary``, ``rotated``, ``unparsable_report``
     - each stops the runner with an error and leaves no marker list

``bad_pair`` is the deck failing on a bad input: the pair of NAND2x1 cells is flagged by ``m1_tip``.
``make deck-faults`` plants six faults in copies of the deck (rail contacts kept, collinear clusters flagged, all
rows merged into one, the parent's transform dropped, parent and instance transforms composed in the wrong order, and
the transform above the parent dropped) and fails unless ``deck-test`` catches each of them.

In ``tests/cases/deck/cases.tsv`` a prefix ``wrapper DX DY |`` places the rows in a cell without a boundary, which its
parent places at (DX, DY) in nm. You nest levels by repeating the prefix, outermost first, and you mirror or rotate a
level about its own origin by adding N, FS, FN or S after the offset. Expected markers still name the rows and cells
as written in the case. Before the deck runs, the expected boundaries are compared with the cell
outlines that KLayout flattens from the top cell, and a case whose boundaries do not match stops as not built.

Limits
------

* The rules are built from manual values and the two papers' reasoning, not from lithography simulation.
* The statistics are a sample of 4,000 pairs. The characterization covers every pair.
* Only cells placed in rows without rotation are checked. A rotated or magnified master stops the deck.
* A master's outline is the bounding box of its boundary shapes. For the six masters with two boundary shapes it was
  compared with the LEF size in the R library only.
* Two cells of different height that touch (a macro beside a row) are not a boundary of the deck.
