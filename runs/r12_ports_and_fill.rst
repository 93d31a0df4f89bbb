R12: ports on Metal5 and metal fill between the rails
=====================================================

The whole sign-off run on R11 (see R11) failed the routing check on the ports
alone::

   FAIL  routing      5 of 6 items passed, 943 s
     fail top_layer: 68 nets above Metal5: core_clk on TopMetal2 at 1378.000 105.000 um, disp_clk on TopMetal2 at 2775.000 1389.000 um, ...

The pad ring leaves each signal port as a 70 x 70 um TopMetal2 square on its
bond pad, and the check counts ports as nets. Stage 11 now moves each of the
68 signal ports onto the Metal5 shape of its pad cell's ``pad`` pin, a
70 x 3 um rectangle on the same net at the outer edge of the pad. The four
supply ports stay on TopMetal2, which the limits allow for supplies.

The kit's density deck (``run_drc.py --density_only``) was also run on the
R11 GDS, whose fill came from the platform's rules. It failed on four global
and two local rules::

   Violated rules are : {'M2Fil.h', 'M1.j', 'M2.j', 'AFil.g', 'GFil.g', 'M1Fil.h'}

The platform's Metal1 fill is 2 um wide with 1 um to other metal, which needs
4 um between two rails. A row has 3.34 um there, so no fill went over the
filler cells, which take 1.84 mm2 of the rows. Metal2 fill had the same 1 um
spacing between routed wires. For R12 the Metal1 and Metal2 fill uses the
kit's own limits with some margin (0.5 and 0.45 um spacing, 1 um least width),
and fill covers the band between the pads and the core as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Signal ports above Metal5
     - 68
     - 0
   * - Sign-off routing items
     - 5 of 6
     - 6 of 6
   * - Metal1 / Metal2 global density
     - 29.69 / 27.89%
     - 42.85 / 38.83%
   * - Metal3 / Metal4 / Metal5 global density
     - 44.00 / 44.30 / 48.10%
     - 45.29 / 45.28 / 49.19%
   * - 800 um windows under 25% (M1Fil.h, M2Fil.h)
     - 2, 6
     - 0, 0
   * - Activ / GatPoly global density
     - 30.96 / 13.85%
     - 30.96 / 13.85%
   * - Sign-off setup / hold WNS (ns)
     - +0.270 / +0.041
     - +0.270 / +0.041

The R12 layout passed sign-off's routing, slack and electrical checks
(``--only routing,slack,electrical``) and the density deck except for::

   Activ      Density % = 30.96%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 13.85%  [Min = 15.00%]
   Violated rules are : {'GFil.g', 'AFil.g'}

These two remain open. Sign-off accepts fill only in the top cell and no
device layer over a cell, so Activ and GatPoly fill may go only where no cell
stands. Inside the seal ring that leaves 0.257 mm2, against 0.335 mm2 of
Activ that 35% needs. The die is set by the pads and the core is half
empty, so the shortfall follows from the floorplan. The kit's ``sg13g2_fill_8``
already carries 5.3 um2 each of Activ and GatPoly. Closing the gap needs fill
over cells, which sign-off does not accept as it stands, or more Activ and
GatPoly in the rows. Neither was tried.

The whole sign-off run was not repeated on R12. Its drc and lvs checks are
therefore unchecked for the moved ports and the new fill, apart from the
density deck above.
