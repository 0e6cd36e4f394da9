Puffin-MCU release 2.0
======================

Release 2.0 is release 1.2 with less power. Its function, pins and pin order, die and core
outline, pads, array places, supply grid, clocks and every target of the specification stay as
they were, and it is laid out afresh on every layer. At the sign-off's workload it draws
62.32 mW against 79.47 mW for release 1.2, under the specification's limit of 73.0 mW. It is
**not signed off**, for the same reason as the releases before it, the board load of the bus data
pads (Open items below).

Contents
--------

The layout of release 2.0 is that of run S11, ``make signoff`` from a clean checkout of commit
4b661a9. Release 2.1 changes the RTL and the flow, and later commits rebuild release 2.0's final
layout with ``make release-2.0`` from commit 4b661a9's own files and flow, which gives S11's final
DEF byte for byte. Nothing built is committed. ``make signoff`` synthesizes
the RTL, lays it out from the floorplan on (``FINAL_FROM=eco``), builds the GDS, and rebuilds the
final layout of release 1.2 from its commit (``make release-1.2``), which the frozen check compares
with on pins, pin order and outline. It then runs the sign-off, the project's own checks and the
hand-off views.

Releases 1.0, 1.1 and 1.2 stay buildable. ``make release-1.0``, ``make release-1.1`` and ``make
release-1.2`` rebuild their final layouts from their commits, and a checkout of each release
commit builds it with ``make signoff``.

Changes since release 1.2
-------------------------

Each RTL change answers a figure of the power analysis of release 1.2 (run record Power of release
1.2).

- Fetch hold (specification, section Fetch hold). The I-cache read all four arrays in 88 % of the
  workload's cycles, 17.2 mW as reported, and every second read returned the entry that the read
  before it had returned. A fetch from the entry read last now leaves the arrays idle, and the
  ID-stage registers reload from the arrays' held outputs. The held index and its valid flag are
  a new pipeline register with its own parity group (number 663).
- ``FETCH_CONTROL`` at SPI address 0x15 turns the hold off. It is triplicated with a vote and is
  cleared by ``rst_n``, so the hold is on after reset.
- A clock gate for each register file word, opened by a write of that word. The register file's
  1,023 flops drew 4.91 mW and their leaf buffers 1.38 mW in release 1.2 while holding between
  writes. The parity flops stay on the ungated clock.
- The CPU reset is a designed network (R4-3). The vote and the reset mux are placed at the centre
  of the reset's 3,746 loads and the synchronizer's three copies as near it as their own regions
  allow, and the net below the mux is a placed tree of 585 buffers in four levels, in place of a
  chain of 36 repair buffers.
- Scan chains are balanced where they are stitched, and the chain order is a hand-off view that
  ``make views`` writes and reads back (R5-2).
- The routed repair round routes again any clock trunk that the router laid at single width
  beyond a pin's taper.

No parity group, voter, copy or SEC-DED bit was removed, and G stays 8. The locked testbench
passes unchanged with a throughput of 1000 per mille and a recovery of 42 cycles. Way prediction
and a hold for the D-cache were not made, since the goal was met without them.

Figures
-------

=========================== ================================== ==========================
Figure                      Release 2.0 (run S11)              Release 1.2 (run S10)
=========================== ================================== ==========================
power at the workload       62.32 mW                           79.47 mW
I-cache reads a cycle       0.449                              0.881
setup slack, every mode     +0.224 ns (data path)              +0.099 ns (reset recovery)
hold slack, every mode      +0.126 ns (fast corner)            +0.118 ns (fast corner)
CPU reset release, slow     +4.108 ns                          +0.099 ns
I-cache enable pins, slow   1.051 ns at least (budget 1.0 ns)  no budget
cells after synthesis       29,052                             31,587
clock skew, insertion delay 0.334 ns, 2.204 ns                 0.330 ns, 2.026 ns
clock trunks                all 55 at double width and spacing all 14
static IR drop, EM at peak  0.69 %, 7.2 % of the DC limit      0.67 %, 6.7 %
idle ratio                  2.7 %                              2.6 %
scan chains                 1,346, 1,347, 1,346, 1,347 flops   1,343, 1,343, 1,342, 1,342
late-upset window           0.731 ns, 8.5 %                    0.782 ns, 9.2 %
bus pads' board load        10.29 pF, open                     10.29 pF, open
=========================== ================================== ==========================

The power figures and the IR-drop and EM figures are at the typical corner and rest on the arrays'
abstract views. The sign-off weighs the arrays' enable states as if they were independent, which
understates the arrays in both releases alike (specification, section Known limits). The run
record Release 2.0 sign-off gives power by unit and by kind for both releases, timing in every
mode and corner, and the development runs.

Verdict
-------

Run S11 gave SIGNOFF OPEN, 28 checks passed and the board load open. The frozen check passed on
pins, pin order and outline against release 1.2, every one of the project's own checks passed,
and every view was built and read back. The release run on the same build gave SIGNOFF FAIL, 30
checks passed and only the electrical check failed on the board load, because a release allows no
open item. On a build of the same commit whose final DEF and GDS equal S11's (development run L3),
the kit's extra DRC rules found no marker outside the pads in 863 rules, the stricter antenna deck
found no marker, and the late-upset window is 0.731 ns, 8.5 % of the cycle.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load).

Power by energy per access
  By the energies of the kit's Liberty for each read and write, the arrays' clock pins draw
  25.61 mW at the workload, not the 13.56 mW that the sign-off gives them, and the chip 74.37 mW
  (``make power-per-access`` on run S11's sign-off). By energy per access release 2.0 misses the
  limit of 73.0 mW, which only the sign-off's figure of 62.32 mW meets (run record Release 2.0
  sign-off, section Power). Release 1.2 drew about 87.9 mW by the estimate that took the arrays'
  whole reported power out. The sign-off weighs each of the eight states of an array's enable pins by the
  product of their duty cycles, where the design never raises ``A_REN`` and ``A_WEN`` together
  nor either without ``A_MEN``. For these arrays the sign-off's figure therefore does not serve
  the design, and from release 2.1 on the limit is judged by both figures.

Enable pin margin
  The I-cache's tag array receives ``A_MEN`` 1.051 ns before the clock edge at the slow corner,
  51 ps inside the budget of 1.0 ns, on a path from a register file word through its read parity
  check.

Survivor in the hold's logic
  Mutant 17 of the sign-off's draw stops the hold from being requested outside a redirect. No pin
  shows it, since the hold changes only power, and only the probe of ``make hold-bench`` catches
  it.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
