Puffin-MCU release 2.3
======================

Release 2.3 is release 2.2 with the bus strobe pin registers on the late pin reset, so that every
bus pin, the strobes included, changes only at a pin edge when ``rst_n`` falls. It is a metal-only
ECO on the routed database of release 2.2: no cell is added, removed, moved or resized, and four
nets are routed again. Its pins, pads, die, cells, placement, clock tree and supply grid are those
of release 2.2. It is **not signed off**, for the same reason as the releases before it, the board
load of the bus data pads (Open items below).

Contents
--------

The layout of release 2.3 is that of run S15, ``make signoff`` from a clean checkout of commit
6cd8c44. ``make signoff`` synthesizes the RTL for the sign-off's comparisons, rebuilds release
2.2's final database from commit 75e23ac with that commit's own flow at eight threads (``make
release-2.2``), applies the ECO (``make reset_eco``, ``flow/reset_eco.tcl``), builds the GDS and
runs the sign-off, the project's own checks and the hand-off views. ``FINAL_FROM=eco`` lays the RTL
out afresh instead, and the scripts of the earlier ECOs stay in the tree for the releases that used
them (README, section Releases). Nothing built is committed.

Changes since release 2.2
-------------------------

- RTL. The strobe pin registers (``u_memsys.u_bus.u_strobe_pins``) take the late pin reset, as the
  other 96 pin registers do. When ``rst_n`` falls, every bus pin keeps its value until the next
  pin edge, loads the bus unit's idle values there, and is cleared three core edges after the
  fall. A write on the pins when ``rst_n`` falls is taken whole at the SRAM's next edge, and the
  bus is idle within three core clock cycles. The strobe reset port of the memory system and the
  bus unit is gone.
- Layout. Two buffer inputs that carried the root reset to the nine strobe registers alone are
  moved onto the nearest leaves of the pin reset's tree, 42.6 and 287.4 um from their drivers,
  which then have 7 and 5 loads. The strobe registers' recovery slack is +2.99 ns and removal
  +1.07 ns in the flow's own report.
- Testbench. The top-level testbench is the locked copy that reads the strobes three core clock
  cycles after ``rst_n`` falls. The fault bench's ``pin_reset_stores`` samples the pins between
  core clock edges after each fall and requires the whole word at the SRAM's edge, and a new run,
  ``power_up_reset``, holds ``rst_n`` low from power-up. ``make fault-bench-release-2.2`` runs the
  first on release 2.2's RTL, where it must fail.
- Documents. The interface, the specification and the integration notes state the new behaviour,
  the bus at power-up and the window that remains (Open items below).

Figures
-------

=========================== ================================== ==================================
Figure                      Release 2.3 (run S15)              Release 2.2 (run S14)
=========================== ================================== ==================================
setup slack, every mode     +0.166585 ns                       +0.166586 ns
hold slack, every mode      +0.128635 ns (fast corner)         +0.128635 ns
power, sign-off's figure    59.7997 mW                         59.7995 mW
power by energy per access  71.459 mW                          71.459 mW
throughput, recovery        1000 per mille, 42 cycles          1000 per mille, 42 cycles
cells placed, area          40,018, 695,044 um2                40,018, 695,044 um2
wire length                 4.29668 m                          4.29636 m
cells after synthesis       29,746 (not the layout's netlist)  29,788
clock skew, insertion delay 0.345 ns, 2.343 ns                 0.345 ns, 2.343 ns
static IR drop, EM at peak  0.73 %, 7.4 % of the DC limit      0.73 %, 7.4 % of the DC limit
idle ratio                  2.7 %                              2.7 %
scan chains                 1,391 to 1,392                     1,391 to 1,392
mutants, all and control    28/30, 18/20                       28/30, 18/20
bus pads' board load        10.29 pF, open                     10.29 pF, open
=========================== ================================== ==================================

The 320 um of wire that the moved reset inputs add change setup by 1 fs and power by 0.2 uW, both
in the sixth digit, and no figure changes at the precision that the documents give. The synthesis
count is that of the new RTL, which the sign-off proves equal to the layout's netlist. The run
record Release 2.3 sign-off gives the sign-off's lines.

Verdict
-------

Run S15 gave SIGNOFF OPEN, 28 checks passed and the board load open. The frozen check passed on
placement, base layers, clock tree, pins, pin order and outline against release 2.2's rebuilt
final layout, with no cell added, moved, removed or resized and four nets rerouted. Every one of
the project's own checks passed, the power by energy per access among them (71.459 mW), and every
view was built and read back. The release run on S15 gives SIGNOFF FAIL with 29 checks passed and
only the electrical check failed, on the board load, since a release allows no open item, as for
releases 2.0 and 2.1. The kit's extra DRC rules and the stricter antenna deck find no marker, and
the upset window is 0.721 ns (8.4 % of the cycle), as on the rebuilt layout of release 2.2.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load). In run S15 each of the nine
  capacitance items has 39 pins over the limit, the pads of ``bus_data[31:0]`` and
  ``bus_ecc[6:0]``, and no other pin.

A fall of ``rst_n`` ahead of a pin edge
  The pin registers take the idle values from the bus unit's registers, which ``rst_n`` clears at
  once. By ``make reset-window`` on S15 a fall reaches the strobe pin registers' inputs 7.75 to
  12.06 ns later at the slow corner and the other pin registers' inputs 7.49 to 13.30 ns later. A
  pin edge inside these spreads, at which a transfer starts, can leave the strobes with the
  transfer's values and some address, data or drive pins idle, and the SRAM can then write a word at
  a mixed address. Release 2.2, which raised the strobes at once, could not write a wrong address,
  but changed a select inside the SRAM's own window. No simulation reaches either window.

Bus at power-up
  With ``rst_n`` low from power-up, the pins and ``bus_clk`` are undefined until ``clk`` has run
  three cycles, and ``bus_clk`` can rise with the strobes low in that time. The fault bench's
  ``power_up_reset`` run sees the bus idle from the first ``clk`` edge in four states, and passes
  on releases 2.1 and 2.2 as well. Runs from random two-state starts are not listed, because the
  simulator gives a reset net that starts asserted no edge.

Survivors of the mutant draw
  Unchanged from release 2.2: survivors 1 and 105 fail ``make hold-probe-mutants``, control
  survivor 96 fails ``make fault-bench-mutant-96``, and survivor 5, a stored check bit of store
  buffer entry 1, has no killing run.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
