Release 2.5 sign-off
====================

Run S17 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b67f403 in an empty build folder. It took 28 min 0 s with the project's own checks and views, the
rebuild of release 2.2's final layout for the frozen check among them. Its final DEF differs from
that of a rebuild of commit abcabf9 (release 2.4's flow) by two vias alone::

   <       NEW TopMetal1 0 + SHAPE STRIPE ( 1101000 2199000 ) via6_7_6000_6000_3_3_1960_1960
   <       NEW TopMetal1 0 + SHAPE STRIPE ( 1347000 289000 ) via6_7_6000_6000_3_3_1960_1960

Cause
-----

The supply grid links the outer VDD ring to the VDD rail of each north and south pad with a
TopMetal2 strap, and ended each strap in a 3 x 3 TopVia2 array (0.9 um cuts at a pitch of 1.96 um)
on the rail. The two ``sg13g2_IOPadVdd`` cells that the links reach, at x 1,081 to 1,161 um north
and x 1,327 to 1,407 um south, have a TopMetal2 plate of their ``vdd`` pin over that rail, tied to
it by the pad's own TopVia2 array at a pitch of 2.0 um. The LEF view shows the plate and not the
cuts, so neither the router nor the grid saw them. The grid's cuts lay 0.10 to 0.14 um from the
pad's, under the kit's TopVia2 space of 1.06 um (rule TV2.b): 36 edge pairs, found by a TopVia2
space check of release 2.4's GDS rebuilt at abcabf9. The sign-off's drc check takes the kit's pads
as black boxes and counts no marker inside their outlines, so it passed release 2.4 (run S16), and
so did the kit's extra rules (``make drc-extra``).

Fix
---

Commit b67f403 ends a link without a via where the pad's ``vdd`` pin has a TopMetal2 shape under
the link's end: the strap overlaps the plate, which the pad ties to its rail. The pdn stage
reports ``80 links from the ring to north and south pads, 2 of them ending on a pad's own
TopMetal2``. Placement, clock tree and routing are unchanged, and so is every figure that the
sign-off records.

Run S17
-------

::

   PASS  equiv        6 of 6 items passed, 91 s
   PASS  frozen       3 of 3 items passed, 124 s
   PASS  bench        15 of 15 items passed, 283 s
   OPEN  electrical   19 of 28 items passed, 301 s
   PASS  slack        57 of 57 items passed, 307 s
   PASS  crossings    13 of 13 items passed, 327 s
   PASS  power        3 of 3 items passed, 362 s
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  drc          3 of 3 items passed, 800 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  lvs          26 of 26 items passed, 1155 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   PASS ir_drop: VDD 0.52%, VSS 0.56% under the peak_hold_off run (peak, 80.44 mW), VDD 0.61%, VSS 0.69% under the peak run (62.54 mW), ...
   PASS em: worst VDD 6.9%, VSS 7.4% of the limit at 1.25 times the peak current, ...
   PASS power_per_access: 71.605 mW (limit 73.0 mW)
   every view read back

The other 17 checks passed as well, and every own check passed. The recorded figures
(``runs/signoff.csv``) came out equal to S16's, so the record left the file unchanged: setup
+0.228630 ns, hold +0.135613 ns, power 59.9459 mW, 29,416 cells after synthesis, 700,834 um2 of
cells, 4.36976 m of wire. The electrical check's failing items are the nine capacitance items of
S14 to S16, 39 pins each.

DRC around the kit's cells
--------------------------

``make drc-kit-cells`` (four deck runs side by side at one thread each, about 39 minutes, the
maximal deck the longest) on S17's GDS::

   windows: 30 rectangles; counted area 3.122 mm2 within 10 um of 2 RM_IHPSG13_1P_256x32_c2_bm_bist, 2 RM_IHPSG13_1P_512x16_c2_bm_bist, 4 RM_IHPSG13_1P_512x64_c2_bm_bist, 1 RM_IHPSG13_1P_64x64_c2_bm_bist, 89 bondpad, 4 sg13g2_Corner, 15 sg13g2_Filler1000, 35 sg13g2_Filler200, 81 sg13g2_Filler400, 4 sg13g2_IOPadIOVdd, 4 sg13g2_IOPadIOVss, 8 sg13g2_IOPadIn, 39 sg13g2_IOPadInOut16mA, 23 sg13g2_IOPadOut16mA, 1 sg13g2_IOPadOut30mA, 5 sg13g2_IOPadVdd, 5 sg13g2_IOPadVss
   main: 61088 markers, the kit's cells alone Pad.fR_M2 657, Pad.fR_M3 89, Pad.fR_M4 89, Pad.fR_M5 89, Pad.fR_TM1 89, Pad.fR_TM2 116, metal1_pin_Offgrid 68; 59891 in the margin
   maximal: 10138 markers, the kit's cells alone Pad.d1R 173, Pad.kR 576; 9389 in the margin
   PASS kit_cells_drc: no marker of the project's shapes near the kit's cells (main, maximal)

The margin's markers lie at the cut's outer edge, where wires end and cells stand half outside the
windows: 59,574 of the main deck's are Seal.l (structures outside the seal ring), none of them
within 15 um of the counted area, and the rest width and space markers of cut wires. The maximal
deck's are the width and end-cap rules of fill shapes cut at the edge (AFil.a1, GFil.b, GFil.j,
M1Fil.a1 to M5Fil.a1) and the area rules of cut wires (M1.d to M5.d). The kit's own markers are
the bond pads against their I/O cells in the main deck, as the sign-off notes them, off-grid
Metal1 pins in the pads' clamp cells and the arrays' bit-line drivers, and in the maximal deck two
recommended rules of the pads, TopVia2 under the pad opening (Pad.kR) and the pad's space to Activ
(Pad.d1R).

On release 2.4's GDS (rebuilt at abcabf9) the check fails::

   main: 61160 markers, the kit's cells alone ...; 59891 in the margin
     main TV2.b at (1346.450, 286.550; 1346.550, 287.490)
     ...
     main TV2.b at (17.450, 146.550; 17.590, 147.490) in cell sg13g2_IOPadVdd:m0
   FAIL kit_cells_drc: 72 markers of the project's shapes near the kit's cells: main TV2.b 72

Each of the 36 edge pairs is reported twice, in the top cell and in the pad cell's own
coordinates. The maximal deck's report is the same on both GDS files, marker for marker.

``make drc-kit-cells-case`` (38 min 42 s, with the check as committed in 3d10b49, on a GDS built from
b67f403 in another build folder, whose final DEF equals S17's)
adds a TopVia2 cut 0.1 um beside a cut of the supply pad at x 2,347 um east and a Metal4 square
0.1 um beside an array's Metal4, and the check fails on them, as it must::

   main M4.b at (1277.680, 1050.205; 1277.780, 1050.690)
   main TV2.b at (2346.950, 1366.550; 2347.050, 1367.450) in cell near_shapes
   maximal M4.d at (1277.780, 1050.205; 1278.080, 1050.505) in cell near_shapes
   FAIL kit_cells_drc: 7 markers of the project's shapes near the kit's cells: main M4.b 4, main TV2.b 2, maximal M4.d 1
   kit cells case: the added TopVia2 and Metal4 shapes fail

Release run
-----------

The release run took S17's build from S17's own checkout, with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S17's build> -j 8

It took 14 min 11 s and gave::

   PASS  frozen       3 of 3 items passed, 126 s
   FAIL  electrical   19 of 28 items passed, 210 s
   PASS  slack        57 of 57 items passed, 211 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  lvs          26 of 26 items passed, 846 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

A release allows no open item, so the board load fails it, as for releases 2.0 to 2.4. That
checkout has no lock folder beside it; ``signoff run --only lock`` from the repository's own folder
on the same build passed (``PASS  lock  3 of 3 items passed``).

Other runs on S17
-----------------

``make antenna-strict`` (two threads, 12 min 19 s) finds no marker on S17's GDS (``antenna_strict:
0 markers on 0 gates``). The kit's extra DRC rules (``make drc-extra``, two threads, 63 min 47 s)
pass on it::

   PASS  drc          3 of 3 items passed, 3825 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density. ``make upset-window``, ``make reset-window`` and ``make
bus-pin-timing`` were not run on S17; their figures are S16's.
