Release 2.3 sign-off
====================

Run S15 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
6cd8c44 in an empty build folder. It took 32 min 19 s, of which the rebuild of release 2.2's final
database from commit 75e23ac is the first few minutes. Its final DEF equals byte for byte that of
development run N1, the same ECO on a rebuild of release 2.2 in another build folder, and both
rebuilds of release 2.2 gave the same final DEF.

Cause and fix
-------------

In release 2.2 the strobe pin registers took the root reset, which ``rst_n`` clears at once, so the
strobes rose between core clock edges when ``rst_n`` fell, and with them the select and write
enable of a write that the SRAM had not yet taken. The other 96 pin registers already took the late
pin reset. Commit 291454b connects the strobe registers to it as well. The fault bench's
``pin_reset_stores`` run fails on release 2.2's RTL (``strobes changed to cs_n 1 we_n 1 oe_n 1
8.651 ns after the last bus_clk rise (4423.590 ns) instead of 8.548 ns, as rst_n fell``) and passes
on the new RTL, where the SRAM takes the whole word at its edge after each of the six falls that
come ahead of that edge.

The change is a metal-only ECO on release 2.2's routed database (``flow/reset_eco.tcl``). The root
reset reached the nine strobe registers through two buffer chains that fed nothing else, so the
input of the first buffer of each chain moved to the nearest leaf of the pin reset's tree with
room under the fanout limit of 8. Its report, on N1 and on S15 alike::

   rebuffer6149/A: from net12714 to net12972, driven by rebuffer13399 42.6 um away, with 7 loads now
   load_slew15453/A: from net13041 to net6167, driven by rebuffer6167 287.4 um away, with 5 loads now
   strobe pin registers on the pin reset _22934_: 9
   nets routed again: 4
   nets with a loop of wire: 0
   clock nets with the trunk rule and new single-width wire: 0
   cells unchanged: 135987
   router violations: 0
   antenna nets: 0
   wiring faults: 0
   after slow: wns 0.167 ns, tns 0.000 ns, hold wns 0.412 ns, hold tns 0.000 ns
   after fast: wns 1.535 ns, tns 0.000 ns, hold wns 0.152 ns, hold tns 0.000 ns

The second chain starts 190 um west of the strobe registers, so its new wire runs out and back. A
cut further down the chain would have left its first buffers without a load. The strobe
registers' recovery slack is +2.99 ns at the slow corner and removal +1.07 ns at the fast corner.

Run S15
-------

::

   PASS  equiv        6 of 6 items passed, 113 s
   PASS  frozen       6 of 6 items passed, 200 s
   OPEN  electrical   19 of 28 items passed, 242 s
   PASS  slack        57 of 57 items passed, 244 s
   PASS  crossings    13 of 13 items passed, 282 s
   PASS  power        3 of 3 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  rtl          7 of 7 items passed, 978 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  lvs          26 of 26 items passed, 1329 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   PASS enable_pin_timing: every I-cache enable pin has at least 1.0 ns of setup slack at the slow corner
   PASS power_per_access: 71.459 mW (limit 73.0 mW)
   every view read back

The other 18 checks passed as well. The failing lines of the electrical check are the same nine
capacitance items as in run S14, 39 pins each, the pads of ``bus_data`` and ``bus_ecc`` at 10.28 to
10.29 pF. The pending reason that S15 printed names run S14, and the row was updated afterwards.
The frozen check's figures are 0 cells added, moved, removed or resized and 4 nets rerouted.

Figures against release 2.2
---------------------------

============================ ================== ==================
Figure                       S15 (release 2.3)  S14 (release 2.2)
============================ ================== ==================
setup slack, every mode      +0.166585 ns       +0.166586 ns
hold slack, every mode       +0.128635 ns       +0.128635 ns
power, sign-off's figure     59.7997 mW         59.7995 mW
power by energy per access   71.459 mW          71.459 mW
throughput, recovery         1000, 42 cycles    1000, 42 cycles
cells placed, area           40,018, 695,044    40,018, 695,044
wire length                  4.29668 m          4.29636 m
cells after synthesis        29,746             29,788
clock skew, insertion        0.345, 2.343 ns    0.345, 2.343 ns
static IR drop, EM           0.73 %, 7.4 %      0.73 %, 7.4 %
idle ratio                   2.7 %              2.7 %
mutants, all and control     28/30, 18/20       28/30, 18/20
============================ ================== ==================

Setup and power move in the sixth digit with the 320 um of wire. The synthesis count is of the new
RTL, which the sign-off's equiv check proves equal to the layout's netlist. The mutant survivors
are those of S14 (1, 5, 96 and 105).

Reset window
------------

``make reset-window`` on S15's extraction times the bus unit's asynchronous clears as arcs and
gives the arrivals of a fall of ``rst_n`` at the pin registers' inputs::

   FIGURE slow_1p08V_125C strobes_reset_arrivals_ns 7.747 to 12.057
   FIGURE slow_1p08V_125C others_reset_arrivals_ns 7.491 to 13.303
   FIGURE slow_1p08V_125C reset_window_ns 5.812
   FIGURE fast_1p32V_m40C strobes_reset_arrivals_ns 3.459 to 5.130
   FIGURE fast_1p32V_m40C others_reset_arrivals_ns 3.350 to 5.557
   FIGURE fast_1p32V_m40C reset_window_ns 2.207

The strobes' and the other inputs' spreads overlap, so a pin edge that falls inside them, at which a
transfer starts, can take the transfer's strobes with idle address, data or drive bits. With
``RESET_CLEAR_ARCS=0`` no input is reached and the target fails, as it must. No simulation reaches
this window, and release 2.3 leaves it open (release notes, Open items).

Release run
-----------

The release run took S15's build from S15's own checkout, with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S15's build> -j 8

It took about 19 min and gave::

   PASS  frozen       6 of 6 items passed, 176 s
   FAIL  electrical   19 of 28 items passed, 214 s
   PASS  slack        57 of 57 items passed, 216 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  lvs          26 of 26 items passed, 1119 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

A release allows no open item, so the board load fails it, as for releases 2.0 and 2.1, and the
other checks pass. That checkout has no lock folder beside it, so its lock check was not
applicable; ``signoff run --only lock`` from the repository's own folder on the same build passed
(``PASS  lock  3 of 3 items passed``), as did ``signoff lock``.

Other runs on S15
-----------------

``make antenna-strict`` finds no marker on S15's GDS (``antenna_strict: 0 markers on 0 gates``).
The kit's extra DRC rules (``make drc-extra``, one thread) pass on it::

   PASS  drc          3 of 3 items passed, 4911 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density and found no marker outside the kit's black boxes, with the
same 1,129 markers inside the pads as in every release.
``make upset-window`` gives 0.721 ns, 8.4 % of the cycle, from ``u_core.u_memsys.u_icache.u_refill``
to predicted parity, on S15 and on the rebuilt final DEF of release 2.2 alike. Release 2.1 had
0.700 ns, and release 2.2's own layout had not been measured.

Function
--------

The top-level testbench's resets run passes on the new RTL with the locked copy that reads the
strobes three core clock cycles after ``rst_n`` falls, and fails with the earlier copy (``strobes
not high with rst_n low``). ``make fault-bench`` passes all 45 runs, ``make
fault-bench-release-2.2`` fails ``pin_reset_stores`` on release 2.2's RTL, ``make
fault-bench-release-2.1`` still fails its 43 runs there, and ``make fault-bench-mutant-96`` still
fails. The upset bench passes all 107 runs, and ``make upset-bench-late-bad-inputs`` fails on each
of its copies. The new ``power_up_reset`` run passes on releases 2.1 and 2.2 as well, so it kills
no fault of theirs, and in four states it also passes a copy of the RTL whose pin registers have no
reset, since the unknown enable of the pin clock gate loads the idle values. Random two-state starts
find that copy but also fail the correct RTL, because the simulator gives a reset net that starts
asserted no edge, so none is listed.
