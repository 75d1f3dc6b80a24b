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

