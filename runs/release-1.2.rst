Release 1.2 sign-off
====================

Run S10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
75ee8f6 in an empty build folder. It rebuilds release 1.1 from its commit (which rebuilds release
1.0 and patches it), runs the metal-only ECO of development run M7 (run record Metal-only ECO of
release 1.2), and then the sign-off, the own checks, the checks of the ECO against release 1.1 and
the views. The release run on S10's build follows. The kit's extra DRC rules, the stricter antenna
deck and the upset window ran on M7's build, whose final DEF equals S10's byte for byte.

Correction of the frozen result
-------------------------------

S10's frozen check was right to fail its logic item, and the ``tool:`` row that held it open was
wrong. The logic item allows only sizes, buffers, inverter pairs, cloned gates and swaps of like
pins, and a register whose scan input moves to another register is none of these. The check's
``except`` takes such a listed change with its reason, so ``[frozen]`` now lists the nine registers
as the failure prints them, with the reason that the chain boundaries were rewired in metal to
balance the chains and that ``make netlist-changes`` shows no other connection changed. The row
``puffin:frozen:logic`` is gone from ``signoff/pending``.

Run R5-1 is ``signoff run signoff/puffin.toml --only frozen`` with its own output folder, on the
build of S10 and the rebuilt release 1.1 that S10 compared with::

   PASS  frozen       8 of 8 items passed, 132 s
           note: logic: frozen.except allows 9 changes

With this correction release 1.2's only open item is the bus pads' board load: S10's verdict stands
as SIGNOFF OPEN with that item alone, from S10 for every check but frozen and from R5-1 for frozen.
The release run on S10 still failed frozen, since it ran before the correction.

Run S10
-------

S10 ran commit 75ee8f6 and took 88 min 10 s: the rebuild of release 1.1 22 min (12 to its final
database, from the rebuild of release 1.0 on, and 10 for its GDS), synthesis and the metal ECO
2.5, the final stage and GDS 10, the sign-off command 37, the own checks 8, the checks of the ECO
against release 1.1 7 and the views 3. A CI run and development checks shared the machine for part of it::

   OPEN  frozen       6 of 7 items passed, 423 s
   OPEN  electrical   19 of 28 items passed, 701 s
   PASS  slack        57 of 57 items passed, 708 s
   PASS  lvs          26 of 26 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF OPEN puffin (not signed off): 27 passed; open: frozen, electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   checks of the ECO against its start passed
   every view read back

The open items are the capacitance items of the bus data and check bit pads, as in releases 1.0
and 1.1, and the frozen check's logic item (below), both listed in ``signoff/pending``. Equivalence
with the netlist of synthesis and the RTL check passed, as did DRC (591 rules with density, 0
markers), LVS, antennas and routing (0 opens, shorts or router violations on 44,221 nets). The
flow's own wiring check, in the final stage's report, finds no fault (S9: one loop).

Start and frozen check
~~~~~~~~~~~~~~~~~~~~~~

The rebuilt final DEF of release 1.1 equals that of run S9 byte for byte, and so does S10's final
DEF that of M7. The rebuilt GDS of release 1.1 first differed from S9's in one label: the kit's seal
ring script writes the commit of the repository that git finds, and the nested build had exported
``GIT_DIR`` for the archive of release 1.0, so the label named this repository's commit. The GDS of
the nested build is now made without it, and ``make gds-compare`` finds no difference from S9's
GDS on any layer, labels included.

The frozen check compared S10's final DEF with the rebuilt DEF of release 1.1::

   OPEN  frozen       6 of 7 items passed, 423 s
           fail logic: 9 changes: u_core.u_cpu.u_commit.u_c2.copy0_q[21] (its cell or an input differs), u_core.u_cpu.u_commit.u_c3.copy0_q[24] (its cell or an input differs), ... [open: tool: ...]

The check's figures: 0 cells added, 0 removed, 0 resized, 0 moved and 839 nets rerouted.

Base layers (every cell in its place, the filler cells too), placement, pins, pin order, outline
and clock tree are unchanged, with no exception. The logic item fails on the 9 scan inputs that
the chain balance rewired: the check compares every register's inputs, and holds no port at a
value as the equivalence checks do through ``[[inserted]]`` (``scan_en`` and ``test_mode`` at 0).
That is a limit of the check for an ECO that reorders scan chains in metal, so the item is in
``signoff/pending`` with a ``tool:`` reason, and two checks of the project stand in::

   PASS netlist_changes: 139732 cells, all on the same nets but 9 scan inputs of registers (\u_core.u_cpu.u_commit.u_c2.copy0_q[21]$_DFF_PN0_, ...)
   PASS gds_compare: 20 device layers equal, wires changed on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, fill changed on Metal1 (35 tiles), Metal2 (45 tiles), Metal3 (49 tiles), Metal4 (57 tiles), Metal5 (52 tiles), each tile beside a change of its wires (401 s)

``make netlist-changes`` (``checks/netlist_changes.py``) reads the final netlists of releases 1.1
and 1.2 and fails unless every cell is in both, of the same kind, with every pin on the same net,
scan inputs of registers aside; on a copy of the netlist with one data input moved it fails
(``case-netlist_changes_moved_data``). The equivalence checks of the sign-off prove the functional
logic against the netlist of synthesis and the RTL. ``make gds-compare`` (``checks/gds_compare.py``)
compares the GDS with release 1.1's layer by layer in KLayout. Every layer that is not a metal or
via layer must have no XOR shape and no differing label, the Activ and GatPoly fill included, and
metal fill may differ only in the 200 um tiles of ``flow/fill.py`` whose wires changed. It failed as
it must on a standard cell moved by one site (4 of 20 device layers differ), on the device fill
shifted by 0.2 um (Activ and GatPoly fill, 45,974 XOR shapes each) and on one Metal3 fill square
taken out (one fill change without a wire change), and passed on one Metal3 wire added and filled
again (fill changed in that tile only), each made from S10's GDS (section Checks not in the
sign-off run).

The ECO draws on every metal and via layer from Metal1 to TopVia2, so ``[frozen]`` holds no layer by
name. TopMetal2's shapes in the GDS are unchanged, but the frozen check counts the TopVia2 ties of
the new halo straps on it, whose via definitions carry a TopMetal2 enclosure.

Timing
~~~~~~

Worst slack of the sign-off's extraction (ns), setup and hold, with run S9 of release 1.1 in
brackets:

======== ================= ================= ================= ================= ================= =================
Mode     slow setup        slow hold         typ setup         typ hold          fast setup        fast hold
======== ================= ================= ================= ================= ================= =================
func     +0.099 (+0.102)   +0.378 (+0.375)   +1.039 (+1.039)   +0.215 (+0.213)   +1.539 (+1.538)   +0.118 (+0.117)
shift    +0.616 (+0.622)   +0.379 (+0.375)   +3.649 (+3.653)   +0.215 (+0.213)   +5.191 (+5.194)   +0.118 (+0.117)
capture  +0.616 (+0.622)   +0.378 (+0.375)   +3.649 (+3.653)   +0.215 (+0.213)   +5.191 (+5.194)   +0.118 (+0.117)
======== ================= ================= ================= ================= ================= =================

Setup here is the worst of the setup, recovery and output checks, and hold the worst of the hold,
removal and output hold checks, as the sign-off's slack items give them. The worst data path is the
WB data group's parity check at +0.176 ns (S9: +0.175 ns), and the worst hold path runs from a
bus synchronizer flop into the scan input behind it at +0.118 ns (S9: +0.117 ns).

Every figure that fell from S9, with its path:

===================================== ========== ========== ======= ==================================
Item                                  S9 (ns)    S10 (ns)   Change  Path
===================================== ========== ========== ======= ==================================
recovery, func, slow                  +0.1015    +0.0994    -2.2 ps ``u_sync_cpu.copy0_q[1]`` to
                                                                    ``u_c2.copy1_q[53]/RESET_B``
recovery, func, typ                   +3.3269    +3.3257    -1.2 ps the same
output setup, every mode, slow        +0.6220    +0.6155    -6.5 ps ``u_error_status.copy0_q[0]`` to
                                                                    ``err``
output setup, shift and capture, typ  +3.6533    +3.6494    -3.9 ps the same
output setup, shift and capture, fast +5.1939    +5.1914    -2.5 ps the same
output hold, func, slow               +6.0667    +6.0654    -1.3 ps ``u_spi.miso_n_q`` to ``spi_miso``
output hold, func, typ                +3.4775    +3.4768    -0.7 ps the same
===================================== ========== ========== ======= ==================================

None of these paths' own nets was routed again. Of the nets whose wiring differs between the final
DEF of the rebuilt release 1.1 and S10's (837 by a comparison of the DEF files, 839 by the frozen
check's count), none is driven by a cell of the recovery path, of the ``err`` output's path or of
the ``spi_miso`` output's path. The ECO routed again 183 nets that the new stacks and scan wires
met, and the router moved about 650 neighbours, 10 clock tree nets among them. The figures move with the
coupling to those neighbours and with the clock arrivals, which the own clock check reads 4 ps
wider in skew (0.330 against 0.326 ns) and 2 ps longer in insertion (2.026 against 2.024 ns).
The largest change is 6.5 ps on the ``err`` output's budget, which keeps +0.616 ns.

Reset recovery into the commit stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup figure of release 1.1 (R4-3) is the release of the CPU reset into the commit
stage, a recovery check at the slow corner. In S10 it reads +0.099 ns (S9: +0.102 ns)::

   recovery/func/slow_1p08V_125C 0.099374 ns, u_core.u_resets.u_sync_cpu.copy0_q[1]$_DFF_PN0_/Q to u_core.u_cpu.u_commit.u_c2.copy1_q[53]$_DFF_PN0_/RESET_B

The path starts at a copy of the CPU synchronizer at (1,065.6, 1,417.5) um, passes the vote of
the functional ECO (two NAND gates and two buffers), and reaches the reset mux
``u_resets.u_mux_cpu_rst_n`` at (1,475.0, 1,459.1) um, 410 um east, where release 1.0 had placed
it. Behind the mux the reset net is a chain of 36 repair buffers, from the placement's and the
routed repairs' design repair, down to the commit stage's copy at (1,178.9, 1,213.4) um. Of its
9.78 ns of arrival, 2.09 ns are the clock's insertion, 0.62 ns the flop, 0.78 ns the vote and the
mux and 6.28 ns the buffer chain. No net of the path was routed again in release 1.2, and its
cells cannot move in a metal-only ECO, so the figure stays within 2.2 ps of release 1.1's.

An all-layer layout would place the synchronizer's three copies, the vote and the reset mux
together, near the commit stage, and rebuild the reset net below the mux as a placed buffer tree,
as the flow builds the shift enable tree, instead of the chain that repair leaves. At the fanout
limit of 8 such a tree over the commit stage and the other loads of the CPU reset takes about five
levels. At the 0.17 ns that a buffer of this chain takes on average, that is under 1 ns in place
of 6.3 ns, an estimate that no run has measured.

Trunk rule
~~~~~~~~~~

The trunk rule (``checks/trunk_rule.tcl``) covers the clock nets from the ``clk`` pad down to the
clock gates' outputs: each clock gate's output net, and every net between the pad and a gate, which
is the specification's "trunks down to the last gating level". In S10 these are 14 nets, and all
are wide on every layer that they use::

   PASS trunk_rule: 14 trunk nets at double width and spacing on every layer they use

The tree builder gives its own non-default rule to the upper levels of each gated tree too. Four
such nets keep single-width wire beyond a pin's taper from release 1.1:
``clknet_2_0__f__00474_``, ``clknet_6_8__f__00476_``, ``clknet_6_22__f__00476_`` and
``clknet_4_2__f__00485_``. None of them has a clock gate below it: each drives only tree buffers
toward registers, three below the gates of ``_00474_`` and ``_00476_`` and one on a branch of the
free-running clock. They are not trunks by the specification, and the rule does not judge them.
The ECO leaves them as they are, since routing them again in release 1.1 did not widen them. The
ECO's routing narrowed one such net, ``clknet_6_16__f__00476_``, which its second round of
rerouting widened again.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

============================ ==================================================== ============
Check, run S10               Figure                                               Result
============================ ==================================================== ============
scan shift                   4 chains of 1,343, 1,343, 1,342 and 1,342 flops      pass
four-state control outputs   none unknown after reset, RTL and netlist            pass
BIST on the netlist          result 0 on clean arrays, 20 with a stuck bit        pass
clock tree                   skew 0.330 ns, insertion 2.026 ns (core_clk)         pass
trunk rule                   14 trunk nets at double width and spacing            pass
rail ends                    24.60 um at most, 0 of 1,194 beyond 30 um            pass
idle ratio                   0.817 mW in WFI, 2.6 % of 31.85 mW                   pass
static IR drop, peak         0.67 % (VSS, BIST scaled to the peak)                pass
supply EM, peak              6.7 % of the DC limit (VDD)                          pass
netlist changes              every cell on its nets but 9 scan inputs             pass
GDS against release 1.1      20 device layers equal, fill changed only with wires pass
views                        GDS, LEF, Liberty and SPEF at three corners,         pass
                             netlists, SDC of three modes, each read back
============================ ==================================================== ============

The layout has 43,713 cells at 54.36 % utilization and 703,031 um2 of standard cells, as in S9.
The sign-off's own power figure is 79.5 mW at the workload, 13.5 mW of it in the pads. The
supply drop on each group of rail ends beside the arrays, before and after, is in the run record
Supply drop beside the checkpoint array, section In release 1.2, with the pictures of the areas.

Checks not in the sign-off run
------------------------------

The three checks that release 1.1 did not run (R4-2) ran on the build of M7, whose final DEF
equals S10's byte for byte, and whose GDS equals S10's on every layer but for the files' time
stamps.

The kit's extra DRC rules (``make drc-extra``, the sign-off's DRC with ``extra_rules = true`` in a
run-time copy of the configuration)::

   PASS  drc          3 of 3 items passed, 8496 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density and found no marker outside the kit's black boxes, with the
same 1,129 markers inside the pads as on release 1.0. It took 2 h 22 min, most of it in the extra
deck on one thread.

The stricter antenna deck (``make antenna-strict``), the same result as on release 1.0::

   antenna_strict: 0 markers on 0 gates
   PASS antenna_strict: every marker is a metal ratio of at most 220 against the limit of 200, which the closing notes let stand

The late-upset window (``make upset-window``), a measurement with no limit::

   unit u_core.u_memsys.u_icache: 5 registers, 5 with a window, widest 0.782 ns (9.2%) from u_refill to predicted parity, bound 1.021 ns
   unit u_core.u_memsys.u_dcache: 6 registers, 6 with a window, widest 0.668 ns (7.8%) from u_refill to predicted parity, bound 0.993 ns
   widest window 0.782 ns, 9.2% of the cycle, u_core.u_memsys.u_icache.u_refill to predicted parity, 0.686 ns with library delays alone

Release 1.0 (S7) measured 0.79 ns (9.3 %) between the same registers (run record Upset window).

The layer comparison of the rebuilt GDS of release 1.1 with S9's own GDS passed with no difference
on any layer (``PASS gds_compare: 20 device layers equal, no wire changed, no fill changed``), so
the base of the comparison is the released layout. ``make gds-compare-cases`` on S10's GDS:

   self: PASS gds_compare: 20 device layers equal, no wire changed, no fill changed (271 s)
   wire: PASS gds_compare: 20 device layers equal, wires changed on Metal3, fill changed on Metal3 (1 tile), each tile beside a change of its wires (259 s)
   moved_cell: FAIL gds_compare: 4 of 20 device layers differ, 0 fill changes without a wire change (Activ.drawing 4 polygons, 0 labels; GatPoly.drawing 3 polygons, 0 labels; Cont.drawing 28 polygons, 0 labels; pSD.drawing 1 polygons, 0 labels) (275 s)
   device_fill: FAIL gds_compare: 2 of 20 device layers differ, 0 fill changes without a wire change (Activ.filler 45974 polygons, 0 labels; GatPoly.filler 45974 polygons, 0 labels) (269 s)
   metal_fill: FAIL gds_compare: 0 of 20 device layers differ, 1 fill change without a wire change (Metal3 tile at (1241, 1241) um) (212 s)
   gds compare cases: the file itself and the added wire pass, every bad input fails

The same cases made from S9's GDS gave the same verdicts, and the comparison of release 1.0's GDS
with S9's failed with 7 device layers different, since release 1.1 added cells.

Release run
-----------

The release run took S10's build, from the repository's own folder at the commit of S10's
record (which adds only ``runs/signoff.csv`` to 75ee8f6), with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S10's build> -j 8

It took 36 min 47 s and gave::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  frozen       6 of 7 items passed, 482 s
           fail logic: 9 changes: u_core.u_cpu.u_commit.u_c2.copy0_q[21] (its cell or an input differs), ...
   FAIL  electrical   19 of 28 items passed, 694 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 29 passed; failed: frozen, electrical; not applicable: rebuilt, levels, faults

A release allows no open item, so the nine capacitance items of the bus pads and the frozen check's
logic item fail, and nothing else fails. The lock check, which the clean checkouts of S10 and the
release runs before could not reach, compared the locked limits and passed. The record check
compared the figures with ``runs/signoff.csv`` as S10 had written it, and passed.
