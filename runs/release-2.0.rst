Release 2.0 sign-off
====================

Run S11 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
4b661a9 in an empty build folder. It synthesizes the RTL of release 2.0, lays it out from the
floorplan on, builds the GDS, rebuilds the final layout of release 1.2 from its commit for the
frozen check (``-j2`` lets that rebuild run beside the layout), and runs the sign-off, the own
checks and the views. The release run on S11's build follows. The kit's extra DRC rules, the
stricter antenna deck and the upset window ran on the build of development run L3, whose final
DEF and GDS equal S11's (section Checks not in the sign-off run).

Run S11
-------

S11 ran commit 4b661a9 and took 74 min 32 s: synthesis, the layout and the GDS 15 min, beside the
rebuild of release 1.2 from its commit (which rebuilds releases 1.1 and 1.0 in turn) in 25 min, the
sign-off command 39, the own checks and the enable pin check 8 and the views 2. The drc-extra run of
L3 shared the machine for its first 35 min::

   PASS  equiv        6 of 6 items passed, 252 s
   PASS  frozen       3 of 3 items passed, 396 s
   PASS  bench        15 of 15 items passed, 710 s
   OPEN  electrical   19 of 28 items passed, 835 s
   PASS  slack        57 of 57 items passed, 997 s
   PASS  power        3 of 3 items passed, 1102 s
   PASS  coverage     3 of 3 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1877 s
   PASS  lvs          26 of 26 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   PASS enable_pin_timing: every I-cache enable pin has at least 1.0 ns of setup slack at the slow corner
   every view read back

The open items are the capacitance items of the bus data and check bit pads, as in every release,
listed in ``signoff/pending``. Equivalence with the netlist of synthesis and the RTL check passed,
as did DRC (591 rules with density, 0 markers), LVS, antennas and routing (0 opens, shorts or
router violations on 40,190 signal nets). The goals item judged the power at 62.319 mW against the
limit of 73.0 mW, with the throughput of 1000 per mille and the recovery of 42 cycles. The lock
check has nothing to compare in a clean checkout, as in S10. The layout has 39,683 cells at 53.52 %
utilization and 679,359 um2 of standard cells (S10: 43,713 cells and 703,031 um2), and synthesis
gave 29,052 cells (S10: 31,587). The word gates of the register file take the place of the enable
logic of its 992 data flops: the netlist of synthesis has 1,479 fewer ``a22oi`` cells and 1,023
fewer inverters than release 1.2's, 2,502 of the 2,535 cells.

S11's final DEF equals L3's byte for byte, and its GDS equals L3's on every layer, labels included
(``make gds-compare``, ``PASS gds_compare: 20 device layers equal, no wire changed, no fill
changed``).

The frozen check compared S11's final DEF with the final DEF of release 1.2, rebuilt from commit
9731c41 by ``make release-1.2``::

   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes

so the package and the board see the chip of release 1.2.

Development runs
----------------

L1 to L3 were laid out on the floorplan of release 1.2 and judged by the sign-off's own slack,
electrical, structure, power, routing and clock checks (``signoff run --only``), before a clean
run. L1 ran on an earlier machine of the same kind, and L2 ran there and again on this one, with
the same final report.

==== ======================================= ========= ========= ======================================
Run  Change                                  Setup     Hold      Result
==== ======================================= ========= ========= ======================================
L1   RTL of 2.0, every layer laid out anew   +0.154    +0.121    62.48 mW; worst setup a D-cache BIST
                                                                 compare; the CPU reset still behind
                                                                 repair buffers
L2   L1 with the designed CPU reset network  +0.224    +0.125    62.32 mW; the own trunk check failed
                                                                 on one clock gate's output net
L3   L2 with trunks routed again             +0.224    +0.126    62.32 mW; every check passes
==== ======================================= ========= ========= ======================================

Setup is the worst of every mode at the slow corner and hold the worst at the fast corner. In L2
the own trunk check found ``_00498_``, the 6.7 um net from the clock gate of register file word 18
to the first buffer of its tree, laid at single width on Metal2 along its whole length, which the
router had taken as a pin's taper::

   FAIL trunk_rule: 1 of 55 trunk nets below double width and spacing: _00498_ (1 narrow wire, such as 0.200 x 6.920 um on Metal2)

The routed repair round now routes such nets again on their own, as the functional ECO of release
1.1 did. In L3 it took two rounds, which also widened five tree nets below the gates that the
check does not judge::

   trunks with single-width wire beyond a taper: 6 _00498_, clknet_5_11__f__00476_, clknet_5_15__f__00476_, clknet_5_16__f__00476_, clknet_5_22__f__00476_, clknet_4_2__f__00474_
   trunks with single-width wire beyond a taper: 1 _00498_
   trunks with single-width wire beyond a taper: 0
   PASS trunk_rule: 55 trunk nets at double width and spacing on every layer they use

The re-route moved the sign-off's slacks by at most 4 ps from L2's.

Power
-----

The sign-off measures 62.319 mW at the workload (79.465 mW in S10), split by ``make
power-breakdown`` as in the run record Power of release 1.2, with the same classification:

===========================  ========  ========  ========
row (mW)                     1.2 S10   2.0 S11   change
===========================  ========  ========  ========
I-cache way 0 array             6.536     1.846    -4.690
I-cache way 1 array             6.303     1.692    -4.611
I-cache tag array               2.498     0.715    -1.783
I-cache parity array            1.848     0.521    -1.327
D-cache way 0 array             2.618     2.616    -0.002
D-cache way 1 array             2.515     2.515     0.000
D-cache tag array               1.050     1.050     0.000
D-cache parity array            0.743     0.743     0.000
checkpoint array                2.301     2.301     0.000
I-cache                         1.934     2.111    +0.177
D-cache                         3.218     3.187    -0.031
register file                   6.463     2.325    -4.138
commit stage                    7.392     7.599    +0.207
CSR                             6.048     6.040    -0.008
execute and multiply/divide     2.544     2.482    -0.062
fetch and decode                1.114     1.080    -0.034
memory stage                    1.326     1.321    -0.005
recovery                        1.271     0.788    -0.483
bus unit and store buffer       2.610     2.623    +0.013
SPI and registers               1.863     1.921    +0.058
BIST and scan                   0.003     0.001    -0.002
resets and clocks               3.723     3.297    -0.426
top-level pads                 13.545    13.545     0.000
total                          79.465    62.319   -17.146
===========================  ========  ========  ========

==============================  ========  ========  ========
row (mW)                        1.2 S10   2.0 S11   change
==============================  ========  ========  ========
arrays                            26.412    13.999   -12.413
clock tree (buffers and gates)    10.326     8.954    -1.372
array-output registers             1.237     1.235    -0.002
pipeline and other registers      23.359    20.281    -3.078
parity trees and voters            0.315     0.308    -0.007
repair buffers                     2.564     2.272    -0.292
other logic                        1.708     1.725    +0.017
pads other than bus_clk            7.376     7.376     0.000
bus_clk pad                        6.169     6.169     0.000
total                             79.465    62.319   -17.146
==============================  ========  ========  ========

The fetch hold halves the I-cache's reads, from 0.881 to 0.449 a cycle, and its four arrays fall
from 17.19 to 4.77 mW as reported. The I-cache unit's own logic, which now holds the hold
register and its match, gains 0.18 mW. The register file falls by 4.14 mW, since its word flops and their leaf
buffers are clocked only on a write of the word. The clock tree falls by 1.37 mW although it has
953 buffers, 772 of them leaves, against 898 and 726 in release 1.2 (counted in the final DEFs),
since each of the 31 word gates drives a tree of its own. The buffers behind the word gates
switch only on writes. The recovery unit and the resets and clocks fall by 0.48 and
0.43 mW, and the commit stage rises by 0.21 mW. The layout is new on every layer, and these
smaller changes were not traced to their cells.

====================  ===========  ===========  ============  ============
array                 reads/cycle  reads/cycle  per cycle mW  per cycle mW
                      1.2          2.0          1.2           2.0
====================  ===========  ===========  ============  ============
I-cache way 0 array        0.8808       0.4493         7.303         3.826
I-cache way 1 array        0.8808       0.4493         7.099         3.622
I-cache tag array          0.8808       0.4493         2.804         1.491
I-cache parity array       0.8808       0.4493         2.076         1.088
D-cache way 0 array        0.5546       0.5546         4.580         4.580
D-cache way 1 array        0.5546       0.5546         4.470         4.470
D-cache tag array          0.5628       0.5628         1.807         1.807
D-cache parity array       0.5546       0.5546         1.302         1.302
checkpoint array           0.0000       0.0000         3.422         3.422
====================  ===========  ===========  ============  ============

Writes are unchanged (checkpoint 0.579 a cycle, I-cache way 0 0.022). By the per-cycle energies
of the kit's Liberty, the arrays draw 25.61 mW in release 2.0 against 34.86 mW in release 1.2,
and the sign-off reports 14.00 and 26.41 mW. The sign-off weighs the enable states as if they were
independent, which understates an array most where its enables are high about half the time, as
the I-cache's now are. Taken by the per-cycle figures in place of the arrays' whole reported power,
the chip draws about 73.9 mW in release 2.0 against 87.9 mW in release 1.2, a saving of 14.0 mW.
The own check of the power by energy per access, which replaces only the clock pins' 13.556 mW and
keeps the arrays' other pins, switching and leakage (0.443 mW), gives 74.371 mW on S11's sign-off.
By energy per access release 2.0 misses the limit of 73.0 mW. Only the sign-off's figure of 62.32 mW meets it.

What was seen: the typical Liberty of each array gives ``A_CLK`` eight internal-power states over
``A_MEN``, ``A_WEN`` and ``A_REN`` (for the 512x64 arrays a read is 68.90 pJ, a write 80.02 pJ, and
a write with ``A_REN`` also high 91.42 pJ). S11's activity gives I-cache way 0 duties of 0.471167
(``A_MEN``), 0.449341 (``A_REN``) and 0.021826 (``A_WEN``). Weighed as independent pins, the read
state has a probability of about 0.21, where the design reads in 0.449 of the cycles, since it
never raises ``A_REN`` without ``A_MEN`` nor together with ``A_WEN``. The sign-off reports
1.846 mW for that array and the per-cycle figure is 3.826 mW, and over all nine arrays 14.00 mW
against 25.61 mW. For these arrays the sign-off's power figure does not serve the design. Its goal
item passes, so no pending row is kept for it, and from release 2.1 on the limit is judged by both
figures, with an own check of the power by energy per access beside the sign-off's goal.

In the workload no fill writes way 1 of either cache, since a refill takes an invalid way first
and the workload's code and data fit into way 0 of their sets. Way 1's reads can therefore never
hit there, and a way prediction would save most of the 3.6 mW that I-cache way 1 still draws by
the per-cycle figure. It was not made, as the goal was met without it.

Timing
~~~~~~

Worst slack of the sign-off's extraction (ns), setup and hold, with run S10 of release 1.2 in
brackets:

======== ================= ================= ================= ================= ================= =================
Mode     slow setup        slow hold         typ setup         typ hold          fast setup        fast hold
======== ================= ================= ================= ================= ================= =================
func     +0.224 (+0.099)   +0.476 (+0.378)   +1.147 (+1.039)   +0.271 (+0.215)   +1.645 (+1.539)   +0.126 (+0.118)
shift    +0.684 (+0.616)   +0.476 (+0.379)   +3.697 (+3.649)   +0.272 (+0.215)   +5.216 (+5.191)   +0.126 (+0.118)
capture  +0.684 (+0.616)   +0.476 (+0.378)   +3.697 (+3.649)   +0.271 (+0.215)   +5.216 (+5.191)   +0.126 (+0.118)
======== ================= ================= ================= ================= ================= =================

Setup here is the worst of the setup, recovery and output checks, and hold the worst of the hold,
removal and output hold checks. The worst setup path is now a data path, from the I-cache's tag
output register to the predicted parity of an EX operand register (``u_icache.tag_q[0]`` to
``u_operand_b.q_parity[3]``, +0.224 ns). The worst hold path runs from
the D-cache write buffer into a data pin of D-cache way 1 (+0.126 ns at the fast corner). The
worst recovery check is the root reset's release into the D-cache, +0.697 ns. The specification's
floor for the worst slow-corner setup, S10's +0.099 ns, is met with 0.125 ns to spare.

Reset release
~~~~~~~~~~~~~

The placement stage puts the three copies of the CPU synchronizer at the points of their own
regions nearest the centre of the CPU reset's 3,746 loads, at (1,226.9, 1,124.7) um, the vote and
the reset mux at that centre, and builds the net below the mux as a tree for a fanout of eight::

   reset: u_core.u_resets.u_mux_cpu_rst_n.u_cell, 3746 loads at (1226.9, 1124.7) um, tree of 4 levels, 585 buffers (sg13g2_buf_4 464 sg13g2_buf_8 94 sg13g2_buf_16 27)

On S11's sign-off database and slow-corner extraction, read as ``make enable-pin-timing`` reads
them, ``report_checks -through u_core.u_resets.u_mux_cpu_rst_n.u_cell/X`` gives the CPU reset's
worst recovery check as +4.108 ns, against +0.099 ns in S10::

   u_core.u_resets.u_sync_cpu.copy2_q[1]/Q    3.208  (clock 2.283, flop 0.925)
   vote, two NAND gates and two buffers       3.811
   u_core.u_resets.u_mux_cpu_rst_n.u_cell/X   4.049
   four tree buffers                          5.876
   u_core.u_cpu.u_commit.u_c1.copy1_q[2]/RESET_B   arrival 5.879, required 9.987, slack 4.108

The mux now stands beside its loads and the tree takes 1.83 ns where the repair chain took
6.28 ns. Every recovery check of the sign-off passes with at least +0.697 ns, which bounds every
reset release, so the requirement of +0.30 ns holds for each reset net.

I-cache enable pins
~~~~~~~~~~~~~~~~~~~

``make enable-pin-timing`` on the sign-off's database and slow-corner extraction::

   FIGURE u_core.u_memsys.u_icache.u_parity.g_512x16.u_macro enable setup 1.183 u_core.u_memsys.u_icache.u_parity.g_512x16.u_macro/A_MEN from u_core.u_cpu.u_regfile.words[29][11]$_DFF_PN0_/Q
   FIGURE u_core.u_memsys.u_icache.u_tag.g_256x32.u_macro enable setup 1.051 u_core.u_memsys.u_icache.u_tag.g_256x32.u_macro/A_MEN from u_core.u_cpu.u_regfile.words[29][11]$_DFF_PN0_/Q
   FIGURE u_core.u_memsys.u_icache.u_way0.g_512x64.u_macro enable setup 1.366 u_core.u_memsys.u_icache.u_way0.g_512x64.u_macro/A_MEN from u_core.u_cpu.u_regfile.words[29][11]$_DFF_PN0_/Q
   FIGURE u_core.u_memsys.u_icache.u_way1.g_512x64.u_macro enable setup 1.091 u_core.u_memsys.u_icache.u_way1.g_512x64.u_macro/A_MEN from u_core.u_cpu.u_regfile.words[29][11]$_DFF_PN0_/Q
   PASS enable_pin_timing: every I-cache enable pin has at least 1.0 ns of setup slack at the slow corner

The worst path into each array's ``A_MEN`` starts at a register file word, passes its read parity
check (five XOR levels), ID's stall term and the next-PC selects, and reaches the tag array's pin
at 8.585 ns, with the array's setup of 0.532 ns at that transition. It keeps 1.051 ns against the
budget of 1.0 ns, a margin of 51 ps. The address pins keep 0.348 to 0.810 ns of setup, which they
do not need. With ``ENABLE_BUDGET=9`` the check fails on the same layout
(``case-enable_pin_timing_over_budget``).

Supply grid
~~~~~~~~~~~

``make ir-drop`` and ``make em`` take the peak from three runs of the power analysis's own
wrapper, with activity on every pin of the final layout::

   PASS ir_drop: VDD 0.58%, VSS 0.56% under the peak_hold_off run (peak, 80.94 mW), VDD 0.69%, VSS 0.67% under the peak run (65.04 mW), VDD 0.57%, VSS 0.57% under the bist run (62.52 mW), at 1.25 times the peak power at the typical corner (1.2 V, 25 C); worst 0.69% on VDD under the peak run; limit 2%; estimate, from the arrays' abstract views
   PASS em: worst VDD 6.8%, VSS 7.2% of the limit at 1.25 times the peak current, the peak_hold_off run at 80.94 mW at the typical corner (1.2 V, 25 C), with the currents of every run scaled to it; limit 50%; estimate, from the arrays' abstract views

The peak_hold_off run, the peak loop with ``FETCH_CONTROL.HOLD_OFF`` set over SPI, sets the peak
at 80.94 mW. With the hold on the same loop draws 65.04 mW, and BIST 62.52 mW. Each run's drop is
scaled to 1.25 times the peak, and the worst, 0.69 % on VDD, comes from the peak run's pattern of
current. The rail end farthest from a via stack
lies 24.60 um from it (``make rail-ends``, limit 30 um).

Clock tree
~~~~~~~~~~

The own clock check reads a worst skew of 0.334 ns and an insertion delay of 2.204 ns from the
``clk`` pad (core_clk), against 0.330 and 2.026 ns in S10. The word gates of the register file add
a gate level below the commit gate. The 55 trunk
nets, from the pad to the 39 clock gates and each gate's output net, are at double width and
spacing on every layer. In WFI the standard cells draw 0.764 mW, 2.7 % of the workload's
28.780 mW (S10: 2.6 %).

Scan chains
~~~~~~~~~~~

The chains hold 1,346, 1,347, 1,346 and 1,347 of the 5,386 scan flops, the longest 0.07 % longer
than the shortest, and a load takes 1,347 x 40 ns = 53.9 us. The scan shift check found all four
intact on the final netlist, and the chain view of ``make views`` reads back::

   PASS views_scan: 4 chains of 1346 / 1347 / 1346 / 1347 registers, every one of 5386 scan flops linked once, the longest 0.07 % longer than the shortest

Function
--------

The locked testbench passed unchanged in S11, all 12 runs, with a throughput of 1000 per mille
and a recovery of 42 cycles. The fetch hold's own bench (``tb/puffin_hold_tb.sv``, programs in
``tests/hold``) is an extra bench of the sign-off. The sign-off's bench item counts only the locked
runs, and the extra runs take part in coverage and mutants, where all six ended in BENCH PASS.
``make hold-bench`` runs them with a probe bound inside the design (``tb/puffin_hold_probe.sv``),
which checks every held fetch against the arrays' contents and counts the fetches that read:

============================ ======== ==================================================================
Run                          Result   Probe
============================ ======== ==================================================================
hold_pairs                   pass     10,521 fetches, 5,100 held, 159 clears followed by a read
hold_pairs, ``+hold_off=1``  pass     10,821 fetches, 170 held, all of them before the SPI write
hold_stalls                  pass     12,173 fetches, 7,183 held, across multiply, divide, load
                                      misses, store bursts and four external interrupts
hold_clears                  pass     11,023 fetches, 5,420 held, 149 clears followed by a read, among
                                      them 556 fill writes, 5,124 BIST cycles, 2 flushes and 4 held
                                      words with a parity error
hold_control                 pass     ``FETCH_CONTROL`` written 7 times in a running loop: 72 of 72
                                      fetches of the loop read with the hold off, 36 of 72 with it on
hold_group                   pass     4 injections into register 663, each recovered in 10 cycles
============================ ======== ==================================================================

``make hold-bench-bad-input`` runs hold_pairs on a copy of the RTL in which ID takes the second
word of an entry only after a read of the arrays, never after a held fetch, and it fails::

   BENCH FAIL hold_pairs: write of 01000000 to word 3ffff, expected 01000028 (store at pc 00000018) (at 2987.5 ns, cycle 350, 0 writes checked, reference pc 0000001c)

Coverage and mutants, with the sign-off's own draw of 30 mutants:

============================================= ========== ========== ======== ================
Run                                           Lines      Branches   Mutants  Control mutants
============================================= ========== ========== ======== ================
S11, locked bench and extra bench             99.646 %   98.837 %   29 of 30 19 of 20
locked bench alone, run C1                    99.557 %   98.505 %   29 of 30 19 of 20
release run, locked bench alone               99.557 %   98.505 %   29 of 30 19 of 20
============================================= ========== ========== ======== ================

Run C1 is ``signoff run --only coverage,mutants`` on the same RTL without the extra bench, with an
output folder of its own. The bars are 90 % of lines and branches, 85 % of mutants and 70 % of control mutants, and the
locked bench meets them alone. Two mutants survive in both runs. Mutant 17 holds the redirect
select of ``fetch_req`` at 0 in ``rtl/puffin_cpu_fetch.sv``, so the hold is never requested
outside a redirect. No pin shows the difference, since the hold changes power alone, so no bench
of the sign-off can catch it. The probe of ``make hold-bench`` does (``no fetch was held with the
hold on``), and the mutant stays as a listed survivor. Mutant 104 holds the fetch clock gate's
busy term at 1, which also changes power alone. With the probe, hand-made changes of the hold's
clear were also tried: taking the invalidation, BIST or parity error term out of the valid flag's
clear was caught by no run, since each such event also leaves lookup or flushes the register, so
the other terms clear the flag as well.

The upset bench (``make upset-bench``) passes its 12 runs of the fetch hold (``tb/puffin_tb_upset_hold.sv``,
program ``tests/upset/hold_upset.s``): an upset of each copy of ``FETCH_CONTROL`` with the hold off
and on, and of the hold register's valid flag, index bits and parity bits, each in a running loop
that stores its results. None changes a result. ``make upset-bench-hold-unguarded`` upsets every
copy at once or holds the hold register's check quiet, and all 12 fail as they must.

Checks not in the sign-off run
------------------------------

The kit's extra DRC rules, the stricter antenna deck and the upset window ran on the build of L3,
whose final DEF equals S11's byte for byte and whose GDS equals S11's on every layer.

The kit's extra DRC rules (``make drc-extra``)::

   PASS  drc          3 of 3 items passed, 4620 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density and found no marker outside the kit's black boxes, with the
same 1,129 markers inside the pads as on releases 1.0 and 1.2.

The stricter antenna deck (``make antenna-strict``)::

   antenna_strict: 0 markers on 0 gates
   PASS antenna_strict: every marker is a metal ratio of at most 220 against the limit of 200, which the closing notes let stand

The late-upset window (``make upset-window``), a measurement with no limit::

   unit u_core.u_memsys.u_icache: 6 registers, 5 with a window, widest 0.731 ns (8.5%) from u_control to predicted parity, bound 0.940 ns
   unit u_core.u_memsys.u_dcache: 6 registers, 6 with a window, widest 0.569 ns (6.7%) from u_refill to predicted parity, bound 1.003 ns
   widest window 0.731 ns, 8.5% of the cycle, u_core.u_memsys.u_icache.u_control to predicted parity, 0.657 ns with library delays alone

Release 1.2 (S10) measured 0.782 ns (9.2 %), from the I-cache refill register. The I-cache has a
sixth grouped register, the hold register, and its control register now sets the widest window.

``make bus-pin-timing`` on S11's sign-off extraction gives the bus data outputs +1.266 ns of setup
at the slow corner (S10: +1.312 ns), and every bus pin's hold at least +3.440 ns (read data, fast
corner). L3's extraction gave the same figures.

Release run
-----------

The release run took S11's build, from the repository's own folder at the commit of S11's record
(``ffc8f9e``, which adds only ``runs/signoff.csv`` and the table of tool steps to 4b661a9), with an
output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S11's build> -j 8

It took 34 min 43 s and gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 401 s
   PASS  bench        15 of 15 items passed, 795 s
   FAIL  electrical   19 of 28 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1684 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

A release allows no open item, so the nine capacitance items of the bus pads fail, and nothing else
fails. The lock check compared the locked limits and passed. The record check compared the figures
with ``runs/signoff.csv`` as S11 had written it, and passed. Coverage and mutants counted the locked
bench alone and met the bars: 99.557 % of lines, 98.505 % of branches, 29 of 30 mutants and 19 of
20 control mutants. A first start of the release run from the clean checkout was stopped after a
minute, since the lock check has nothing to compare there.

What was not run or not met
---------------------------

- The protocol models abstract the fetch into an instruction stream, and the hold changes no rule
  of the refill or store ordering that they cover, so they were not extended and do not model the
  hold.
- The enable pins keep 51 ps beyond their budget of 1.0 ns.
- By energy per access the chip draws 74.37 mW and misses the limit of 73.0 mW, which only
  the sign-off's figure meets (section Power).
- The CPU reset tree is built by location alone, its slews are not balanced, and the root and bus
  resets keep the repairs' buffering (specification, section Known limits).
- Mutants 17 and 104 survive. Both change power alone, and no pin shows them.
- Taking the invalidation, BIST or parity error term out of the hold's clear is caught by no run.
- The interface defines no timer interrupt, so hold_stalls takes the external ``irq`` alone.
- Way prediction for the I-cache and a hold for the D-cache were not made.
