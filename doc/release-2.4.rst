Puffin-MCU release 2.4
======================

Release 2.4 is release 2.3 with the chip reset taken on clock edges. ``rst_n`` clears only the
root synchronizer and the SPI port at once. A timed chain behind the synchronizer stops every bus
pin at one pin edge and then clears the rest of the chip, so a transfer on the bus is always whole
when ``rst_n`` falls. The RTL change is laid out anew, with the pins, pin order, pads and die of
release 2.2. It is **not signed off**, for the same reason as the releases before it, the board
load of the bus data pads (Open items below).

Contents
--------

The layout of release 2.4 is that of run S16, ``make signoff`` from a clean checkout of commit
510d1f9. ``make signoff`` synthesizes the RTL, lays it out, rebuilds release 2.2's final layout
from commit 75e23ac for the frozen check, builds the GDS and runs the sign-off, the project's own
checks and the hand-off views. Release 2.3's metal-only ECO (``flow/reset_eco.tcl``) stays in the
tree outside the default build (README, section Releases). Nothing built is committed.

Changes since release 2.3
-------------------------

- RTL. The chain ``u_resets.u_root_late`` has five stages behind the root synchronizer. From the
  edge after its second stage falls, ``bus_stop`` makes every bus pin register load its idle value,
  so the pins go idle together at the first pin edge from the third core edge after the fall
  reaches the chain. The fifth stage clears every other register of the core, bus and CPU domains,
  the clock divider and the pin registers, which already hold their reset values. A transfer that
  reached the pins before the stop holds until the next pin edge and is written whole. The bus is
  idle within six core clock cycles of the fall, ``rst_n`` needs ``clk``, the pins and ``bus_clk``
  are defined five ``clk`` cycles after power-up with ``rst_n`` low, and the release takes five
  core edges more than before.
- Layout. The RTL is laid out from the floorplan on with this flow. The routed repair keeps a hold
  margin of 0.18 ns in place of 0.15 ns, which adds about 490 hold buffers.
- Testbench. The top-level testbench is the locked copy that reads the strobes six core clock
  cycles after ``rst_n`` falls. The fault bench runs chip resets on copies of the RTL whose clears
  carry the layout's delays (``make fault-bench-delays``, and ``make
  fault-bench-delays-release-2.3``, where every run must fail), and its reset runs follow the new
  bounds. The upset bench upsets each bit of each copy of the chain while the chip runs and in
  reset.
- Checks. ``make reset-window`` lists every register that a fall of ``rst_n`` reaches between
  clock edges and fails on any outside the root synchronizer, the chain's first stage and the SPI
  port with the registers that load its received word. The unknown-output check judges from six
  cycles into reset.
- Documents. The interface, the specification and the integration notes state the new behaviour
  and its bounds, and the known limit of a fall of ``rst_n`` ahead of a pin edge is gone.

Figures
-------

=========================== ================================== ==================================
Figure                      Release 2.4 (run S16)              Release 2.3 (run S15)
=========================== ================================== ==================================
setup slack, every mode     +0.229 ns                          +0.167 ns
hold slack, every mode      +0.136 ns (fast corner)            +0.129 ns
power, sign-off's figure    59.946 mW                          59.800 mW
power by energy per access  71.605 mW                          71.459 mW
throughput, recovery        1000 per mille, 42 cycles          1000 per mille, 42 cycles
cells placed, area          40,548, 700,834 um2                40,018, 695,044 um2
wire length                 4.370 m                            4.297 m
cells after synthesis       29,416                             29,746
clock skew, insertion delay 0.348 ns, 2.345 ns                 0.345 ns, 2.343 ns
static IR drop, EM at peak  0.69 %, 7.4 % of the DC limit      0.73 %, 7.4 % of the DC limit
idle ratio                  3.3 %                              2.7 %
scan chains                 1,392 to 1,393                     1,391 to 1,392
mutants, all and control    28/30, 18/20                       28/30, 18/20
late-upset window           0.655 ns                           0.721 ns
bus pads' board load        10.29 pF, open                     10.29 pF, open
=========================== ================================== ==================================

Power rises by 0.15 mW with the chain, the stop gates and the hold buffers, and the idle ratio by
0.6 points, both inside their limits. The bus pins' setup at the SRAM is smaller than in release
2.3 for the address (2.404 ns) and the data outputs (1.079 ns), and the read data's hold is
3.275 ns (integration notes, section External memory bus). The run record Release 2.4 sign-off
gives the sign-off's lines.

Verdict
-------

Run S16 gave SIGNOFF OPEN, 28 checks passed and the board load open. The frozen check passed on
pins, pin order and outline against release 2.2's rebuilt final layout. Every one of the
project's own checks passed, the power by energy per access among them (71.605 mW), and every
view was built and read back. The release run on S16 gives SIGNOFF FAIL with 29 checks passed and
only the electrical check failed, on the board load, since a release allows no open item, as for
releases 2.0 to 2.3. The stricter antenna deck finds no marker, the upset window is 0.655 ns (7.7 %
of the cycle), and ``make reset-window`` passes: the fall reaches the chain's first stage 5.31 ns
after it at the slow corner and no register behind the bus pins between clock edges. The kit's extra DRC rules pass on S16, 863 rules with no marker outside the kit's black boxes.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load). In run S16 each of the nine
  capacitance items has 39 pins over the limit, the pads of ``bus_data[31:0]`` and
  ``bus_ecc[6:0]``, and no other pin.

Double upsets of the reset chain
  An upset of the same stage in two copies of ``u_resets.u_root_late`` stops the bus pins and
  resets the chip while it runs. Before, only an upset of two copies of the root synchronizer did
  that, and the chain of release 2.3 could only shorten the pin reset.

Release timing of the chain
  A copy of the RTL that releases the chip on the root synchronizer alone, without the chain's five
  edges, passes every upset run, since the bus and CPU synchronizers still release after the stop
  ends. The release is checked by the sign-off's recovery timing only.

TopVia2 space at two supply pads
  Release 2.4's GDS breaks the kit's rule TV2.b (TopVia2 space, 1.06 um): the supply grid's
  TopVia2 arrays on the VDD rail of the supply pads at x 1,100 um north and x 1,346 um south lie
  0.10 to 0.14 um from the pads' own cuts. The sign-off's drc check, which takes the pads as black
  boxes, and ``make drc-extra`` passed it; ``make drc-kit-cells`` fails on it. Release 2.5 mends it.

Survivors of the mutant draw
  Unchanged: survivors 1 and 105 fail ``make hold-probe-mutants``, control survivor 96 fails
  ``make fault-bench-mutant-96``, and survivor 5, a stored check bit of store buffer entry 1, has no
  killing run.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
