# Full kit decks on the redrawn layers of the release 2.0 chains

These runs check the cell layers, first metal and the first via of both release 2.0 repairs with each kit's full
deck, which no earlier run had compared at full size. The layouts are copies of the kept release chains: the link
controller's drop (`rel2`: start `build/linkctl/.../6_final`, baseline `build/baseline/linkctl/.../6_final`, repair
`build/repair/linkctl/final`) and the engine (`rel2b`: `build/aead`, `build/baseline/aead`, `build/repair/aead`).
The method is *Stock-rule DRC comparison*, section "Full deck on the redrawn layers". The engine ran from commit
`d41cc26` and the link controller from `5924ae9` (the same tool with clip bands added), on a machine shared with
other runs, with at most six threads in all.

## Rules and margins

Each deck's rules were put in classes from their reach and from the layers that the start and the repair hold. The
rule table with each rule's reach, margin and layers is `rules.tsv` in the run folder, and every report repeats it
in its `RULE` lines.

| Deck | Rules | clips | whole die | wires (second metal and up) | absent layers |
|---|---|---|---|---|---|
| ASAP7 `asap7.lydrc` (SHA-256 `dc78ccd8…7765d`) | 258 | 123 | 3 | 89 | 43 |
| IHP `sg13g2_maximal.lydrc` (SHA-256 `46f21123…d608a`) | 491 | 148 | 55 | 152 | 136 |

On ASAP7 the clip rules' margins run from 0.100 um (12 rules of the plain spacing kind) to 0.492 um
(`ACTIVE.S.2A`); the 58 clip rules that select whole polygons carry the row height of 0.27 um in their margin. The three
whole-die rules are `ACTIVE.LUP.1` (margin 60.37 um, the 30 um latch-up sizing both ways), `GATE.AUX.2` and
`ACTIVE.AUX.3` (1 mm, a vertical sizing and a notch of the deck's own 1 mm). The `OFFGRID` block, which the deck
sets false, is never run. On IHP the clip margins run from 0.100 to 4.910 um, and the whole-die rules are the four
density rules of Activ, GatPoly and Metal1 (`AFil.g/g1`, `AFil.g2/g3`, `GFil.g`, `M1.j/k`, `M1Fil.h/k`), the
latch-up rules `LU.a` and `LU.b` (25.24 um) and `LU.c` to `LU.d1` (9.88 to 11.24 um), the wide-metal rules `M1.e`
and `M1.f` (5.70 and 34.48 um), and 40 rules whose reach with the row height of 3.78 um lies between 5 and 13.3 um
(`CntB.b1`, `NW.c1`, `PWB.e`, `nmosi.b`, `Sdiod.a` and the like). The density rules of Metal2 and up are wire rules,
which the flow deck's whole-die comparison (`make drc-aead`) already judges, and which the whole maximal deck below
judges too.

## Clips

| Block | Changed polygons below the second metal | Clip margin, growth | Clips | Area | Time |
|---|---|---|---|---|---|
| link controller drop | 58,856 | 0.492 um, 0.984 um | 117 boxes of 5 um tiles | 11,600 of 15,157 um2 (76.5%) | 190 s |
| engine | 42,130 | 4.910 um, 9.820 um | 77 boxes of 10 um tiles | 528,200 of 551,091 um2 (95.8%) | 74 s |

The changes lie in every layer that a move or a reroute redraws: on the link controller 9,360 changed Activ
polygons, 36,327 of `V0`, 18,954 of `M1` and 27,800 of `V1`, with 60,441 second-metal changes within 0.492 um of a
first via. As the design review expected, the clips merge into most of the die, so on the engine the clip run is
nearly a whole-die run.

## Engine

The kit's maximal deck finished on the engine's whole die, so it ran whole as well (`-die`).

| Part | Start | Repair | New | Gone | Deck time (start, repair) |
|---|---|---|---|---|---|
| clips, 148 rules, deep mode, 3 threads | 0 | 0 | 0 | 0 | 273 s, 315 s (1.1 GB) |
| whole die, 55 rules, flat | 0 | 0 | 0 | 0 | 845 s, 867 s (2.0 GB) |
| whole deck on the whole die, deep mode | 7 | 7 | 0 | 0 | 1,091 s on 4 threads, 1,393 s on 3 threads (1.5 GB) |

    PART clips PASS 0 new 0 gone
    PART whole PASS 0 new 0 gone
    PART die PASS 0 new 0 gone
    RESULT PASS full deck of repair: 0 new, 0 gone in 3 parts (clips whole die)

The seven markers of the whole deck are the density rules `M2.j/k` to `M5.j/k` and `M2Fil.h/k` to `M4Fil.h/k`,
one over the whole die each, the same seven that the flow deck gives. No rule of the cell layers, Metal1 or Via1
fires on the start or on the repair. With the report given, the rules bar of the release chain's judges prints

    PASS  rules/full_deck          no marker of the kit's full deck that the start lacks (clips, whole, die; 0 gone)

and the other lines as before (26 of 27, the miss being setup WNS at slow by 0.2 ps, known issue 1).

## Link controller drop

The flow's ASAP7 deck with every rule ran on the drop's clips in deep mode. One run on all clips (the 18 layers of
the clip rules, 421,785 instances) with three threads kept to about 1.2 cores and was stopped unfinished after 40
minutes. The clips were then split into three bands of tile rows (own rows 0 to 45, 45 to 90 and 90 to 125 um, each
widened by one 5 um row), run at once on one thread each (`FULL_DRC_BANDS=3`).

| Band | Instances in the cut (start) | Start deck time | Repair deck time | Judged markers (start, repair) |
|---|---|---|---|---|
| 0 | 185,750 | 2,080 s (1.6 GB) | not finished at the time of this record | 8,223, not finished |
| 1 | 304,885 | not finished after 60 minutes | not finished | not finished |
| 2 | 86,863 | 497 s (1.0 GB) | 378 s (1.0 GB) | 3,147, 3,167 |

The band of rows 90 to 125 um, the only band finished on both layouts, compares as follows (markers whose centre
lies in the band's own rows, `tools/compare_drc.tcl` with the instance tables and the repair's nets):

| Rule | Start | Repair | New | Gone |
|---|---|---|---|---|
| `LIG.LISD.S.7` | 198 | 198 | 0 | 0 |
| `LIG.S.4-5` | 837 | 837 | 0 | 0 |
| `LIG.SDT.S.8` | 45 | 45 | 0 | 0 |
| `M1.S.2` | 36 | 42 | 11 | 5 |
| `M1.S.6` | 6 | 6 | 0 | 0 |
| `V0.S.1` | 95 | 95 | 0 | 0 |
| `V1.S.4` | 939 | 942 | 8 | 5 |
| total | 2,156 | 2,165 | 19 | 10 |

    NEW  M1.S.2 100.5570 100.4960 100.5810 100.5160  in _39582_ (AND3x1_ASAP7_75t_SL), nets: _17760_ _17760_(_39582_/Y)
    NEW  M1.S.2 24.8553 94.3187 24.8788 94.3393  in _44030_ (AOI21x1_ASAP7_75t_R), nets: _21642_ net6065
    NEW  V1.S.4 100.9620 96.0460 100.9800 96.0680  in _57629_ (NOR2x1_ASAP7_75t_R), nets: _31064_ net6223
    FAIL  stock DRC of repair: 19 new, 10 gone

Every new marker lies inside a cell at a pin that the router reached again: the first-metal spacing `M1.S.2` at the
output pins of `AND3x1` and `OR3x1` cells, and the via spacing `V1.S.4` at the inputs of `NOR2x1` and `NAND2x1`
cells. The start holds the same two rules at other pins of the same masters (36 and 939 markers in this band), so
they come from the router's pin access, which the flow deck judges more strictly than the technology LEF, and the
repair moves them from pin to pin. No rule of the device layers, `LIG`, `LISD` or `V0` changed. The rules bar of
the drop therefore fails its `rules/full_deck` line on this band alone. The unedited reroute was not run through
the full deck, so how many of the 19 are the noise of rerouting the same nets is not known.

Each band's border rows are left out by rule margin as intended: 59 markers of the start's band 2 and 59 of the
repair's lay within their rule's margin of a clip border and were not judged, the same rules and counts on both.

## Planted faults

`tests/unit/full_drc.test` writes a row of ten library cells of each kit with `tests/cases/full_drc/make_case.py`
and plants a cell shifted into its left neighbour (4 nm on ASAP7, 10 nm on IHP SG13G2) and a first via moved off
its first-metal landing (36 nm and 0.3 um). The check reports them new on both kits: on ASAP7 36 new markers
(`FIN.S.1` 12, `GATE.S.1` 12, `ACTIVE.S.2A` 4, `GATE.S.3`, `LIG.S.4-5` and `WELL.S.2` 2 each, `V1.AUX.1` and
`V1.M2.AUX.2` 1 each), on IHP SG13G2 16 (`Act.b` 4, `M1.b` 4, `V1.c` 3, `V1.c1` 1 and 4 `OffGrid.Via1` of the moved
via), and the start against itself passes. The four tests take 36 s together and fail on their broken inputs
(`make test-broken`).

## Not run or not judged

* The link controller's bands 0 and 1 and its whole-die rules (`ACTIVE.LUP.1`, `GATE.AUX.2`, `ACTIVE.AUX.3` in flat
  mode) had not finished when this record was written: the whole-die slice had run 24 minutes on the repair. So
  `build/fulldrc/linkctl/repair.start.txt` did not exist, and the drop's `rules/full_deck` line fails as missing.
  The runs were left going into `build/fulldrc/linkctl`.
* The link controller's baseline was not run. The engine's baseline ran on the repair's clips and the whole-die
  rules (`build/fulldrc/aead_baseline`): 0 new and 0 gone (deck 243 s on the clips and 751 s on the whole die). The
  whole deck on its whole die was not run.
* 43 ASAP7 rules and 136 IHP rules read no layer that the layouts hold, and 89 and 152 rules read only layers
  from the second metal up. Those are judged by the flow deck's whole-die comparisons (`make drc-linkctl`,
  `make drc-aead`), and on the engine by the whole maximal deck as well.
* No rule of either deck failed to run on this machine.
