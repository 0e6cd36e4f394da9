Metal-only ECO of release 1.2
=============================

Release 1.2 changes the final layout of release 1.1 in its metal and via layers only. Its start
is the final database of release 1.1, which ``make release-1.1`` rebuilds from commit 51ab1f9 with
that commit's own flow. The rebuilt final DEF equals that of run S9 byte for byte. The stage is
``flow/metal_eco.tcl`` (``make metal_eco``), and ``make final`` and ``make gds`` take its database
on as before. The stage lists every cell with its master, place and orientation before and after,
and stops if one differs.

Grid
----

The grid patch of release 1.1 fed 54 of the 88 rail ends whose next strap of their own net runs in
an array's halo. It took the other 34 out again, because a clock wire with the trunk rule crosses
the place of the stack. The measure of rail ends added for R4-1 (run record Supply drop beside the
checkpoint array) also found 116 more ends between 32.5 and 35.9 um from their last stack, whose
next strap of their net lies over an array. ``flow/grid_patch.tcl`` now feeds both kinds:

- Where no strap of the net runs in the halo, it adds a short TopMetal1 strap of the mesh width in
  the middle of the halo for the rails that end side by side there, and ties it to the TopMetal2
  straps of its net that cross it. Four such straps were added, VDD at x = 2,020.88 um and VSS at
  x = 939.28 um, beside the way 1 arrays and the parity arrays.
- Where the checker finds a wire with the trunk rule at a new stack, the stack is laid again over
  the part of the strap that such wires leave free on every layer of the stack, at 0.47 um from
  them (the rule's spacing of 0.42 um and a margin), with as many cut columns as fit, centred on
  the 10 nm grid. Where a wire runs along the rail itself, the stack is raised off the rail by up
  to 1.68 um and joined to the rail's via on Metal2. A stack that finds no such place would be
  left out again, and none was.

The patch names the signal nets that the new shapes meet, and those are routed again.

Scan chains
-----------

Chain 1 held 1,392 registers against 1,320 to 1,329, because the functional ECO of release 1.1
put most of its new registers there. The four chains lie as bands across the core, north to
south, so the surplus of the chains up to each band boundary crosses that boundary. That gives
three moves: 23 registers from chain 1 into chain 0, 26 from chain 1 into chain 2 and 13 from
chain 2 into chain 3.

A move takes a run of registers out of one chain and puts it between two registers of the next,
where both chains pass within 60 um. Three scan inputs exchange their nets: the run's first
register takes the net that fed the receiving chain's next register, the register after the run
takes the net that fed the run, and the receiving chain's next register takes the run's last
net. Hold buffers stay on their nets, no chain changes its first or last register, and the
inversions on the moved nets must be even. Each candidate is timed at once on estimated wires in
the shift and capture modes and stands only if its three new scan paths keep 0.15 ns of hold and
meet setup. No move needs a cell. The stage writes the new order to ``build/metal_eco_chains.txt``,
which the scan shift check reads.

======================= ======================= ===================== =========== ============
Move                    From register           Longest new wire      Hold (est.) Setup (est.)
======================= ======================= ===================== =========== ============
13 from chain 2 into 3  ``u_regfile.words[12]`` 55 um                 0.203 ns    38.7 ns
23 from chain 1 into 0  ``u_mscratch.copy0_q``  38 um                 0.238 ns    38.4 ns
26 from chain 1 into 2  ``u_c3.copy0_q[40]``    40 um                 0.291 ns    38.3 ns
======================= ======================= ===================== =========== ============

The chains became 1,343, 1,343, 1,342 and 1,342 registers long.

Routing
-------

The first development runs showed three traps of routing on a released database:

- The incremental global router mends antenna violations by itself, and in run M2 it added a
  diode, a new cell, so the stage stopped. The diode's master is now barred for the stage, and
  jumpers alone mend them (9 jumpers on 8 nets since).
- The first fitted stacks were centred on the half-nanometre, and detailed routing left 497
  off-grid markers on them (M4). Stacks are now centred on the 10 nm grid.
- The loop that the flow's wiring check found in release 1.1 is Metal1 of ``eco_tree_net_22``
  laid along a bar of its driver's output pin (``eco_tree_buffer_22``, ``sg13g2_buf_4``), whose
  pin shapes form a frame. Routing it again with the rest gave the same loop (M4), and the
  router's own clean-up found no answer (M5). Routed alone with its vias kept inside the pins on
  Metal1 it has none (M6), but the neighbour that the router moved for it,
  ``u_regs.u_bus_error_addr.copy1_q[9]``, then had one. The stage now repeats this for every net
  with a loop, up to three rounds, and in M7 two rounds left none.

Of the clock nets with the trunk rule, the four tree nets that release 1.1 left with single-width
wire beyond a taper are left as they are, since routing them again did not widen them in release
1.1 (run record Functional ECO of release 1.1). A net that the ECO's routing narrows is routed again
on its own: in M7 one (``clknet_6_16__f__00476_``), which the second round widened.

Runs
----

Each development run is ``make metal_eco`` at 8 threads in the development build, from the rebuilt
database of release 1.1. Slacks are the stage's own, on its extraction at maximum RC (release 1.1:
setup +0.065 ns slow, hold +0.118 ns fast on the same extraction).

=== ============================================================== =========== ==========
Run Change and result                                              Setup, slow Hold, fast
=== ============================================================== =========== ==========
M1  34 stacks fitted beside trunks, chains balanced; one loop left +0.053 ns   +0.119 ns
M2  116 more rail ends and four halo straps; the global router's   stopped
    antenna repair added a diode, and the cell check stopped it
M4  diode barred, 9 jumpers; 497 off-grid markers, one loop        +0.060 ns   +0.117 ns
M5  the router's clean-up of markers: the loop stays               +0.060 ns   +0.117 ns
M6  loop net routed alone with vias in the pins: the loop moves    +0.063 ns   +0.118 ns
    to a neighbour
M7  loops repeated for each net found: none left, 0 markers,       +0.063 ns   +0.118 ns
    0 antenna nets, 0 wiring faults
=== ============================================================== =========== ==========

M3 repeated M2 to print the changed cell. M7's final layout passed the trunk rule (14 trunks) and
the rail-end measure (24.60 um at most, 0 of 1,194 ends beyond 30 um), and its sign-off checks of
frozen, structure, electrical, slack and routing gave the results that run S10 repeats (run record
Release 1.2 sign-off).
