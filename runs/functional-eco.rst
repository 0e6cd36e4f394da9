Functional ECO of release 1.1
=============================

Release 1.1 triplicates the three reset synchronizers and the bus unit's report flags and address
(commit 71d260f, the Known limits entry "Single flops in the reset and clock control" of release
1.0). The change went into the routed database of release 1.0 as an ECO, not a new layout. Every
released cell keeps its place, and only the cells that the change reaches are added or removed.

Start
-----

``make release-1.0`` takes the files of commit 28f365c with ``git archive`` and runs that
commit's own Makefile to its final stage at 8 threads, in ``build/release-1.0``. Its final DEF,
database and scan chain list are byte for byte those of run S7 (SHA-256 of the DEF
``9af6b36a...2128e`` in both). The RTL of release 1.1 synthesizes to 31,614 cells with 5,370
flops, against 31,530 and 5,316 for release 1.0.

The stage
---------

``make functional_eco`` reads the new netlist in a session of its own (``flow/eco_netlist.tcl``)
and patches it into the released database in a second one (``flow/functional_eco.tcl``).

1. Registers are matched by name. The new netlist adds 81 (the three copies of each synchronizer
   chain and of the report) and drops 27 (the single chains and report flops).
2. The inputs of kept cells that the change reaches are found forward from the added registers
   in the new netlist and from the removed ones in the database, up to the next register or
   named cell: 62 pins, for example the reset muxes, the events unit and ``BUS_ERROR_ADDR``.
3. Each such input and each input of an added register takes its cone from the new netlist.
   A cone is copied only down to nets that the database already has: the outputs of registers,
   pads, arrays and the cells that the RTL places, nets of equal structure, and nets whose
   512-bit random simulation word (the same words on both sides' registers and ports, through the
   cells' Liberty functions) the database has. 137 cells were copied. The simulation found 32
   nets, among them the outputs of the check bit decoders, which would otherwise have been copied
   whole (519 cells).
4. The removed registers leave their scan chains in chain order, and 131 cells that only they or
   the replaced inputs used are removed.
5. Fill is taken out and every released cell is locked. Each new cell starts at the middle of
   what it connects to, a copy's register inside its copy's region. Any other cell that starts in
   a unit's block of copy regions (the three regions with the gaps between them), an array or its
   halo is moved to the nearest edge first. The buffers and clock gates on the clock trunks keep
   the tree stage's 4 sites of padding on either side. The detailed placer then moves only the
   new cells, and 53 of the 218 ended more than 40 um from their first place.
6. Each new register joins the nearest leaf of its own clock tree that has room under the fanout
   limit of 8 and lies within 100 um, or a new leaf buffer on the parent of the nearest leaf, and
   the nearest net of the shift enable tree. 30 leaf buffers were added, and 2 tree buffers that
   the removed registers had left without a load were removed. Each new register follows the
   nearest register of a chain that is not the chain's last, so no chain comes to end on a
   synchronizer, and it takes that register's successor's scan input net, behind any hold
   buffers. Chain 1, beside the bus unit, took the 63 report copies.
7. The supply grid patch of finding R3-1 (``flow/grid_patch.tcl``, run record Supply drop beside
   the checkpoint array) puts a via stack at each of the 88 rail ends in the arrays' halos. 34 of
   them lay in the way of a clock trunk and are taken out again, and the 134 signal nets in the
   way of the other 54 lose their wires.
8. Incremental global and detailed routing of every net whose pins changed. A repair round on
   extracted wires follows, with every released cell held: design repair, then setup and hold at
   0.05 and 0.08 ns of margin, below the release's own worst paths. Then routing again, antenna
   repair, a new route of any trunk left with single-width wire beyond a pin's taper, and fill.

The repairs' buffers and diodes take the prefix ``eco`` like the copied cells, so that the frozen
check's exceptions (``signoff/puffin.eco.toml``, written by ``make frozen-except``) name every
added cell by one pattern, the registers by their register, and the removed cells one by one.

Development runs
----------------

Each run took the released database through the whole stage to routed wires, at 8 threads. The
figures are the flow's own, on its extraction at maximum RC, after the last routing.

=== ================================================ ====== ===== ====== ========== ==========
Run Change                                           Copied Added Setup  Hold, fast Trunk rule
=== ================================================ ====== ===== ====== ========== ==========
E1  cones stop at equal structure and named nets,    519    631   -6.501 -0.327     not run
    fill cleared around each new cell, no repair
E2  all fill out, a repair round on extracted wires  519    1,249 -0.034 +0.149     not run
E3  cones also stop at nets of equal simulation      137    762   -0.085 +0.153     not run
E4  first places moved out of regions and halos      137    786   +0.182 +0.153     not run
E6  repair margins 0.05 and 0.08 ns, released cells  137    447   +0.026 +0.120     not run
    locked throughout, empty leaves removed
E7  new shift enable buffers of the buffer cell      137    473   +0.041 +0.123     fail (S8)
E8  E7 with repair margins 0.15 and 0.1 ns           137    583   -0.034 +0.127     not run
E10 design repair, scan hold buffers kept, trunk     137    404   -0.061 +0.121     fail
    cells padded
E11 copy regions joined into one block for each unit 137    415   +0.189 +0.127     fail
E12 trunks with long single-width wire rerouted      137    415   +0.189 +0.127     fail
E13 grid patch stacks in the way of trunks removed   137    399   +0.065 +0.118     pass
=== ================================================ ====== ===== ====== ========== ==========

E1 missed setup by 6.5 ns on the report address copies: the cone that it copied held a second
check bit decoder, and 318 of 600 new cells were placed over 40 um from their first place, on
long wires that no repair round buffered. Its hold miss of 0.716 ns was a first synchronizer stage
on a net that fed clock gates, 1.45 ns earlier in the tree than the second stage, so leaves now
count flop sinks only. The new cells placed over 40 um away fell from 306 of 600 in E2 to 101 of
218 in E4, once the first places left the copies' regions, and to 53 in E11, once they left the
gaps between them too. The margins of E8 buffered released paths, which rerouted worse. E5 and E9
were stopped. E7 and E10 to E13 were also judged by the sign-off, with ``--only
frozen,structure,electrical,slack`` or a wider set:

===== =============== =============== ============================================================
Run   Setup, sign-off Hold, sign-off  Other results
===== =============== =============== ============================================================
E6    +0.004          +0.074          structure failed: shift enable buffers built from the AND gate
E7    +0.170          +0.075          frozen, equiv, rtl, structure, crossings pass (S8 then failed
                                      electrical, the trunk rule and the SPEF view)
E10   +0.004          +0.074          electrical open on the board load alone, trunk rule failed
E11   +0.061          +0.049          trunk rule failed on one trunk that the grid patch unrouted
E13   +0.102          +0.117          frozen, structure pass, electrical open on the board load
                                      alone, trunk rule passes
===== =============== =============== ============================================================

The worst setup path of E6, E10 and E11 runs from the register file into the checkpoint array's
data pins, whose nets cross the array's halo where the grid patch adds via stacks. In E13 the
figure of +0.102 ns is the functional mode's recovery check at the slow corner, the release of the
CPU reset from ``u_sync_cpu.copy0_q[1]`` through the new vote into the commit stage's RESET_B pins,
as the sign-off report of run S9 (the same layout) gives it. The worst setup check proper is the WB
data group's parity check (+0.175 ns, as in release 1.0), and the shift and capture modes reach
+0.622 ns at worst. An earlier version of this record gave +0.102 ns as the test modes' figure,
which was wrong. The ECO of release 1.1 is E13's
settings, and run S9 repeated it from a clean checkout (run record Release 1.1 sign-off).
