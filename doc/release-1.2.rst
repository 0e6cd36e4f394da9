Puffin-MCU release 1.2
======================

Release 1.2 is a metal-only ECO on the layout of release 1.1. Every cell, its place and size, the
filler cells and the device-layer fill of the GDS stay exactly as in release 1.1, as they would
once the base masks are made, and only metal and via layers change. The ECO feeds every supply
rail end in the core that lay beyond half a mesh pitch from a via stack, balances the four scan
chains and removes the loop of wire that the flow's wiring check found. The release also closes
the review findings on release 1.1 (R4-1 to R4-6). It is **not signed off**, for the same reason as
releases 1.0 and 1.1, the board load of the bus data pads (Open items below). The frozen check's
logic item, first held open, is corrected by run R5-1.

Contents
--------

The layout of release 1.2 is that of run S10, ``make signoff`` from a clean checkout of commit
75ee8f6. Later commits change no input of a layout stage, and of the sign-off only
``runs/signoff.csv``, which S10 wrote. Nothing built is committed. A build takes these steps, each run by ``make``:

1. ``make release-1.1`` rebuilds the final database and GDS of release 1.1 in
   ``build/release-1.1``, from the files and flow of commit 51ab1f9 at 8 threads, which in turn
   rebuild release 1.0 from commit 28f365c and patch it. The rebuilt final DEF equals that of run
   S9 byte for byte, and the rebuilt GDS equals S9's on every layer.
2. ``make metal_eco`` changes that database in its metal and via layers (``flow/metal_eco.tcl``,
   run record Metal-only ECO of release 1.2) and stops if any cell differs.
3. ``make final``, ``make gds`` and ``make signoff`` take it to the GDS, the sign-off, the
   project's own checks, the checks of the ECO against its start and the hand-off views.

Release 1.1 stays buildable: ``make release-1.1`` builds it from its commit, and a checkout of
commit 51ab1f9 builds it with ``make signoff``. ``FINAL_FROM=functional_eco`` builds this flow's
own functional ECO on release 1.0, and ``FINAL_FROM=eco`` lays out the RTL from the start, with
the grid fixed at its cause. No release has used either.

Changes since release 1.1
-------------------------

- Supply grid: the 150 rail ends that lay beyond half a mesh pitch (30 um) from a via stack are
  fed. 34 of them lie beside clock trunks, where release 1.1 left its stack out, and 116 end where
  the next strap of their net lies over an array, for which four short TopMetal1 straps were added
  in the halos and tied to the TopMetal2 mesh. 41 stacks are narrower than the mesh's, or raised
  off their rail, so that no clock wire with the trunk rule is routed anew around them.
- Scan chains (R4-4): runs of 23, 26 and 13 registers move between neighbouring chains, at three
  scan inputs each. The chains hold 1,343, 1,343, 1,342 and 1,342 registers, and a load takes
  53.7 us instead of 55.7 us.
- Wiring (R4-5): the loop on Metal1 of ``eco_tree_net_22`` is gone, and the flow's wiring check
  finds none.
- The grid script feeds such rail ends at their cause for every new layout, and the project's
  grid checks measure the farthest rail end from its stack, in continuous integration on the
  layout through placement and as an own check on the final layout (R4-1).
- ``make gds-compare`` compares the GDS with release 1.1's layer by layer, and ``make
  netlist-changes`` compares the netlists. ``make signoff`` runs both after the own checks.

No RTL, testbench, constraint or netlist changed. The sign-off's synthesized netlist is that of
release 1.1.

The ECO
-------

=================================== ===================================================
Figure, run S10                     Value
=================================== ===================================================
cells added, removed, resized,      0, 0, 0, 0 (the frozen check's counts, base layers,
moved                               placement and clock tree unchanged)
nets rerouted                       839
rail ends fed                       150, with 150 via stacks and 4 straps in the halos
rail end farthest from a stack      24.60 um (release 1.1: 54.60 um, 150 ends beyond 30 um)
scan inputs rewired                 9, on 3 moves between neighbouring chains
scan chains                         1,343, 1,343, 1,342 and 1,342 flops (5,370)
device layers of the GDS            20 of 20 equal to release 1.1's (XOR)
metal fill redrawn                  35 to 57 of the 200 um tiles on each metal layer,
                                    each one with a changed wire
=================================== ===================================================

The ECO draws on every metal and via layer but TopMetal2, whose shapes in the GDS are unchanged.
The frozen check still counts TopMetal2 as changed, since the TopVia2 ties have enclosures there,
so no layer is held by name.

Verdict
-------

Run S10, ``make signoff`` from a clean checkout, gave SIGNOFF OPEN with 27 checks passed and two
items open: the bus pads' board load and the frozen check's logic item. Every one of the
project's own checks passed, both checks of the ECO against release 1.1 passed, and every view was
built and read back. The release run on the same build gave SIGNOFF FAIL, 29 passed, with frozen
and electrical failed on those items alone, as a release allows no open item. The stricter antenna
deck found no marker, the late-upset window is 0.782 ns (9.2 % of the cycle, release 1.0: 0.79 ns),
and the kit's extra DRC rules (863 rules with density) found no marker outside the pads, as on
release 1.0.

=========================== ===================================== ======================
Figure                      Release 1.2 (run S10)                 Release 1.1 (run S9)
=========================== ===================================== ======================
setup slack, every mode     +0.099 ns (reset recovery), +0.176 ns +0.102 ns, +0.175 ns
                            (data, func, slow corner)
hold slack, every mode      +0.118 ns (fast corner)               +0.117 ns
DRC, LVS, antennas, routing 0 markers, clean, 0, 0                the same
wiring check of the flow    no fault                              one loop
clock skew, insertion delay 0.330 ns, 2.026 ns                    0.326 ns, 2.024 ns
clock trunks                all 14 at double width and spacing    the same
rail ends beyond 30 um      0                                     150
static IR drop, EM at peak  0.67 %, 6.7 % of the DC limit         0.67 %, 6.7 %
idle ratio                  2.6 %                                 2.6 %
scan chains, longest        1,343 flops, 53.7 us a load           1,392, 55.7 us
bus pads' board load        10.29 pF, open                        10.29 pF, open
=========================== ===================================== ======================

The power, IR-drop and EM figures are estimates at the typical corner that rest on the arrays'
abstract views. The run record Release 1.2 sign-off gives every mode and corner before and after,
and the cause of each figure that fell.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load).

Frozen logic (corrected)
  S10's frozen check failed its logic item on the 9 scan inputs that the chain balance rewired,
  and was right to: a rewired scan input is none of the changes that the item allows. The first
  record held it open with a ``tool:`` reason, which was wrong. The nine registers are now listed
  under the check's ``except`` with their reason, and run R5-1, the frozen check alone on S10's
  build, passes (``runs/release-1.2.rst``, section Correction of the frozen result). ``make
  netlist-changes`` shows every cell of release 1.2 on the same nets as in release 1.1 but those
  9 scan inputs.

Reset recovery into the commit stage (R4-3)
  The worst setup figure is the reset release from the CPU synchronizer's vote into the commit
  stage, +0.099 ns at the slow corner. A metal-only ECO cannot shorten it: the reset mux stands
  410 um from the synchronizer, and a chain of 36 repair buffers follows it, cells that only an
  all-layer layout can move or replace by a placed tree (run record Release 1.2 sign-off).

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
