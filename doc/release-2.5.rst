Puffin-MCU release 2.5
======================

Release 2.5 is release 2.4 with a fault of the supply grid mended. At the two supply pads that the
grid's links reach on the north and south sides, release 2.4 put a TopVia2 array on the pad's VDD
rail beside the pad's own TopVia2 cuts, under the kit's TopVia2 spacing. The RTL, constraints,
netlist, placement, clock tree and signal routing are those of release 2.4. It is **not signed
off**, for the same reason as the releases before it, the board load of the bus data pads (Open
items below).

Contents
--------

The layout of release 2.5 is that of run S17, ``make signoff`` from a clean checkout of commit
b67f403. ``make signoff`` synthesizes the RTL, lays it out, rebuilds release 2.2's final layout
from commit 75e23ac for the frozen check, builds the GDS and runs the sign-off, the project's own
checks and the hand-off views. Nothing built is committed.

Changes since release 2.4
-------------------------

- Layout. The supply grid's link from the outer ring to a north or south pad's VDD rail ends on
  the pad's own TopMetal2 plate without a via, where the pad's ``vdd`` pin has such a plate over
  the rail. The plate is tied to the rail by the pad's own TopVia2 array, which the pad's LEF view
  does not show. Of the 80 links, 2 end so, at the ``sg13g2_IOPadVdd`` cells at x 1,100 um north
  and x 1,346 um south. The final DEF differs from release 2.4's by those two 3 x 3 TopVia2 arrays
  alone.
- Checks. ``make drc-kit-cells`` runs the kit's main and maximal DRC decks on the areas around the
  kit's pads and arrays, whose inner shapes the sign-off's drc check takes as black boxes, and
  fails on any marker that the kit's cells do not give alone (README, section DRC around the
  kit's cells). ``make signoff`` runs it. ``make drc-kit-cells-case`` holds it to a copy with
  shapes too near a pad's and an array's own.

Figures
-------

Every figure that the sign-off records equals release 2.4's (run S16): setup slack +0.229 ns,
hold slack +0.136 ns, power 59.946 mW, 40,548 cells placed on 700,834 um2, wire length 4.370 m,
29,416 cells after synthesis. The project's own checks give release 2.4's figures as well: clock
skew 0.348 ns and insertion delay 2.345 ns, static IR drop 0.69 %, EM 7.4 % of the DC limit, idle
ratio 3.3 %, power by energy per access 71.605 mW, scan chains of 1,392 to 1,393 flops. The run
record Release 2.5 sign-off gives the lines.

Verdict
-------

Run S17 gave SIGNOFF OPEN, 28 checks passed and the board load open. Every one of the project's
own checks passed, and every view was built and read back. ``make drc-kit-cells`` passes on S17's
GDS and fails on release 2.4's, rebuilt at commit abcabf9, with the 36 TopVia2 edge pairs. The
release run on S17 gives SIGNOFF FAIL with 29 checks passed and only the electrical check failed,
on the board load, since a release allows no open item, as for releases 2.0 to 2.4. The stricter
antenna deck finds no marker on S17's GDS. The kit's extra DRC rules (``make drc-extra``) pass on it, 863 rules with
no marker outside the kit's black boxes.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load). In run S17 each of the nine
  capacitance items has 39 pins over the limit, the pads of ``bus_data[31:0]`` and
  ``bus_ecc[6:0]``, and no other pin.

DRC inside the kit's cells at sign-off
  The sign-off's drc check counts no marker inside a kit cell's outline. ``make drc-kit-cells``
  stands in for it there. No pending row is kept, since nothing fails under the drc check.

Not run on S17
  ``make upset-window``, ``make reset-window`` and ``make bus-pin-timing`` ran on S16 (release
  2.4) and not on S17, whose layout differs by two supply vias and whose sign-off timing figures
  are equal. Their figures in the README and the integration notes are S16's.

Double upsets of the reset chain, release timing of the chain, survivors of the mutant draw
  Unchanged from release 2.4 (its notes, section Open items).

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
