Puffin-MCU release 1.1
======================

Release 1.1 removes the worst single-event effect that release 1.0 left: one upset in a reset
synchronizer reset the chip or the CPU, and one in a bus report flag reported an error that did
not happen or lost one. Each reset synchronizer is now three chains with a majority vote, and the
bus unit's report flags and address are triplicated. The change went into the routed layout of
release 1.0 as a functional ECO, and no released cell moved. The release also closes the review
findings on release 1.0 (R3-1 to R3-3), among them a gap in the supply grid at the arrays' halos.
It is **not signed off**, for the same one reason as release 1.0: the board load of the bus data
pads.

Contents
--------

The layout of release 1.1 is that of run S9, ``make signoff`` from a clean checkout of commit
51ab1f9. Later commits change only records, documents, pictures and the wording of the pending
list, none of them an input of a layout stage, so ``make signoff`` at any of them builds the same
layout in an empty build folder. Nothing built is committed.

A build takes three steps, each run by ``make``:

1. ``make release-1.0`` rebuilds the final database of release 1.0 in ``build/release-1.0``, from
   the files and flow of commit 28f365c at 8 threads. Its final DEF equals that of run S7.
2. ``make functional_eco`` synthesizes the current RTL and patches the new netlist into that
   database (``flow/functional_eco.tcl``, run record Functional ECO of release 1.1).
3. ``make final``, ``make gds`` and ``make signoff`` take the patched database to the GDS, the
   sign-off, the project's own checks and the hand-off views, as for release 1.0.

Release 1.0 stays buildable on its own: a checkout of commit 28f365c builds it with ``make
signoff``. ``FINAL_FROM=eco`` makes the current flow lay out the current RTL from the start
instead of patching release 1.0, which no release has used.

Changes since release 1.0
-------------------------

- ``puffin_reset_sync`` replaces the single two-flop chain of each reset synchronizer with three
  chains and a vote ahead of the reset mux. Assertion stays asynchronous, and the release takes
  the same two edges, so the Puffin-MCU interface is unchanged.
- ``u_memsys.u_bus.u_report`` and ``u_report_addr`` triplicate the corrected, uncorrectable and
  error flags and the 18-bit report address.
- The upset bench has 22 more runs, one for each synchronizer flop and one for each kind of report
  upset, and ``make upset-bench-release-1.0`` shows each of them failing on release 1.0's RTL.
- The supply rails that end in the arrays' halos are fed through new via stacks (R3-1).
- The README and both release notes name commits rather than a tag (R3-2), and the README names
  the tool that draws the layout picture (R3-3).

The ECO
-------

=================================== ===================================================
Figure, run S9                      Value
=================================== ===================================================
registers added, removed            81 (three copies), 27 (single flops)
cells copied from the new netlist   137
cells added in all                  398, the frozen check's count
cells removed                       160: the 27 registers, 131 cells that only they
                                    used and 2 tree buffers left without a load
cells resized, cells moved          0, 0
nets rerouted                       3,014
clock and shift enable leaf buffers 30 added
scan chains                         1,320, 1,392, 1,329 and 1,329 flops (5,370)
supply grid                         54 new via stacks at rail ends in the arrays' halos
=================================== ===================================================

The ECO's cells are highlighted below, from ``make eco-picture`` on the final DEF of run S9.

.. image:: images/puffin_eco.png
   :width: 600
   :alt: final layout of release 1.1 with the cells of the ECO highlighted

Verdict
-------

Run S9, ``make signoff`` from a clean checkout, gave SIGNOFF OPEN with 28 checks passed and
the bus pads' board load open, every one of the project's own checks passed, and every view was
built and read back. The release run on the same database gave SIGNOFF FAIL, 29 passed,
electrical failed, as a release allows no open item. Run S8 before it failed, and the run record
Release 1.1 sign-off gives its causes and their fixes.

=========================== ===================================== ======================
Figure                      Release 1.1 (run S9)                  Release 1.0 (run S7)
=========================== ===================================== ======================
setup slack, every mode     +0.102 ns (reset recovery), +0.175 ns +0.195 ns
                            (data, func, slow corner)
hold slack, every mode      +0.117 ns (fast corner)               +0.130 ns
DRC, LVS, antennas, routing 0 markers, clean, 0, 0                the same
clock skew, insertion delay 0.326 ns, 2.024 ns                    0.291 ns, 1.981 ns
clock trunks                all 14 at double width and spacing    the same
static IR drop, EM at peak  0.67 %, 6.7 % of the DC limit         1.61 %, 8.6 %
idle ratio                  2.6 %                                 2.3 %
coverage, mutants           99.6 % lines, 98.8 % branches,        99.6 %, 98.7 %, 30/30,
                            30/30, 19/20                          19/20
bus pads' board load        10.29 pF, open                        10.29 pF, open
=========================== ===================================== ======================

The power, IR-drop and EM figures are estimates at the typical corner that rest on the arrays'
abstract views. ``make bus-pin-timing`` on run S9's extraction gives the data outputs +1.311 ns of
setup at the slow corner and +6.942 ns of hold (release 1.0: +1.280 and +6.990 ns). The kit's extra
DRC rules, the stricter antenna deck and the late-upset window were not run on release 1.1.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0: the 39 bidirectional pads of ``bus_data`` and ``bus_ecc`` carry the
  specified 10 pF plus their own 0.27 pF, 10.29 pF at the slow corner, and the kit's
  bidirectional pads end their delay tables at 10 pF (run record Bus pads and the board load).

Rail ends beside trunks
  34 of the 88 rail ends in the arrays' halos keep the gap of release 1.0, because their via stack
  would have made a clock trunk be routed anew. The drop figure above is measured with them.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
