R13: decap cells in the rows and Activ and GatPoly fill
======================================================

R12 left two density rules open. The kit's density deck
(``run_drc.py --density_only``) on the current layout, before this change,
gave::

   Activ      Density % = 30.95%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 13.87%  [Min = 15.00%]
   Violated rules are : {'GFil.g', 'AFil.g'}

The deck measures both layers over the seal ring's boundary, the whole die of
8.294 mm2, so 0.336 mm2 of Activ and 0.094 mm2 of GatPoly were missing.
Sign-off takes this fill only where no cell stands. R12 put that room at
0.257 mm2. Counted from the footprints of every placed cell in the final DEF,
the area inside the pad ring that no cell covers is 0.746 mm2, of which
0.473 mm2 lies in the macro halos, where the rows are cut, and the rest in
the band between the core and the pads. Two sources were worked out from the
cells' GDS and from the row gaps in the final DEF before either was built:

.. list-table::
   :header-rows: 1

   * - Source
     - Activ (mm2)
     - GatPoly (mm2)
   * - decap cells in place of plain fillers, before detailed routing
     - +0.242
     - +0.073
   * - 5 um tiles in the halos and the band, 1.5 um clear of every cell
     - +0.368
     - +0.259
   * - expected total
     - 38.30%
     - 17.87%

Either source alone falls short or leaves little margin. Decap cells alone
would reach 33.9% Activ and 14.8% GatPoly, and the tiles alone 35.4% and
17.0%, so both were used. The deck then measured exactly the expected totals.

Stage 10 now closes the rows before detailed routing with ``sg13g2_decap_8``,
``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, in one call of
the filler placer. A first try placed the decap cells on their own, and the
placer stopped with an error at the first gap of three sites, which no decap
cell fits. The placer put in 137,627 ``sg13g2_decap_8``, 7,151
``sg13g2_decap_4``, 9,022 ``sg13g2_fill_2`` and 9,479 ``sg13g2_fill_1``,
exactly the counts worked out from the row gaps. The new ``flow/device_fill.py`` then adds the
tiles to the top cell of the merged GDS, before the seal ring is drawn::

   build/pnr/filled.gds: 22024 tiles, Activ fill 0.3682 mm2, GatPoly fill 0.2590 mm2, room 0.6488 mm2

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - R13
   * - Activ / GatPoly global density
     - 30.95 / 13.87%
     - 38.30 / 17.87%
   * - Metal1 / Metal2 global density
     - 42.89 / 38.87%
     - 40.25 / 38.87%
   * - Metal3 / Metal4 / Metal5 global density
     - 45.34 / 45.32 / 49.03%
     - 45.34 / 45.32 / 49.03%
   * - Density rules broken
     - AFil.g, GFil.g
     - none
   * - Metal1 fill shapes
     - 144,735
     - 57,132
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Setup WNS func slow / hold WNS func fast, stage 10 report (ns)
     - +0.413 / +0.044
     - +0.412 / +0.046
   * - Density deck run time (4 threads)
     - 2,579 s
     - 2,350 s
   * - Activ, GatPoly, Cont, pSD, NWell and Metal1 tables (``--mp=4``)
     - 1,078 s
     - 1,251 s
   * - Metal1 table alone, both layouts side by side on one core each
     - 407 s
     - 926 s

No scene misses setup or hold in the stage reports (the worst hold is
+0.046 ns in func and shift at the fast corner). The GDS merge and the seal
ring ran as before. Metal1 fill lost most of its room in the rows to the
decap cells' own Metal1, which keeps the layer above its 35% minimum.

The kit's main deck (``--disable_extra_rules``) on the tables ``activ``,
``activfiller``, ``gatpoly``, ``gatpolyfiller``, ``metal1``, ``cont``,
``psd`` and ``nwell`` found no M1.b marker and none in the Activ, GatPoly or
their filler rules. It did find 123 Cnt.b markers, at the same 123 places in
the layout before this change, where the west and north pad cells abut, so
they are not caused by the fill. The filler rules that only the extra deck
holds (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a, GFil.b, GFil.c, GFil.f,
GFil.j) were checked by the kit's ``sg13g2_maximal.drc`` on a copy of the
final GDS that keeps only the layers they read (1/22, 5/22, 46/21, 26/0). It
found no marker in 408 s. On a small layout with one fault each against
AFil.a, AFil.a1, AFil.b, GFil.b, GFil.c and GFil.j, it reported all six, and
nothing on 16 of the R13 tiles set side by side.

The density deck took about the same time, and it was run while other jobs
loaded the machine, so the 10% difference says little. The Metal1 table,
run on both layouts at the same time, took 2.3 times as long with the decap
cells. M1.b alone went from 114 s to 256 s and M1.e from 58 s to 323 s.

The density deck was run by hand for these figures. It is not a make target,
because the density rules are part of sign-off's drc check. The run times above
were measured with other jobs on the machine, and the decap cells add about
28 uW of leakage at the slow corner by their Liberty values.

Unchecked: the whole sign-off run, LVS with the decap cells, and the rest of
the kit's main and extra decks on the full GDS.
