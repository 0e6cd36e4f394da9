Closure sign-off, runs S6 and S7
================================

Run S7 is the layout of release 1.0. It differs from S6 only in the clock tree's placement padding,
which S6's trunk check called for (section Run S7). Run S6 is the whole sign-off of the design
after the closure changes, built from a clean checkout of commit 546a9d5 with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in an empty build folder. The RTL changed after freeze for three
review findings (R2-5, R2-7 and the refill window of M-4), each named in its commit, so the whole
flow and sign-off ran again.

Changes since S5
----------------

RTL
  The bus pin registers launch one core cycle after each ``bus_clk`` edge (R2-7, run record Bus
  output hold). The control state that no recovery flushes is triplicated (R2-5): the CPU reset,
  BIST start and busy bits, the error status, the bus error address and pulse, the CPU reset hold,
  the clock divider, the pin phase and the sleep state. The caches' refill registers load only
  when a field changes (run record Upset window). Synthesis grew from 30,674 to 31,530 cells.

Flow
  The route stage no longer runs the router's own repair on extracted wires. Its incremental
  global routes gave up the clock trunks' non-default rule on 21 nets in S4 and S5, and
  on this RTL it also left setup at -1.2 ns, which the eco stage then repaired. The eco stage's
  plain round is now the only repair after detailed routing, and no stage reports a dropped rule.
  The repairs before detailed routing keep 0.3 ns of setup margin instead of 0.05 ns.

Checks
  The trunk check measures width and spacing on the routed wires. The IR-drop and EM checks take
  the peak-load loop or BIST, whichever draws more, at 1.25 times (R2-6). The bench gained the
  register-injection sweep that catches control mutant 107, and the upset bench the control,
  late-refill and pipeline cases.

Timing closure runs
-------------------

Run B2 was the first layout of the protected RTL, with the route stage's repair removed. Its
final stage missed setup by 0.04 ns, and the sign-off's slack check (``--only slack``) failed one
endpoint of 11,983::

   fail setup/func/slow_1p08V_125C: -0.021622 ns (at least 0), u_core.u_cpu.u_memory.u_wb_data.q[42]$_DFFE_PN0P_/Q to u_core.u_cpu.u_memory.u_wb_data.error$_DFF_PN0_/D

The path is the WB data group's parity check, bounded to 2.5 ns. A second eco round on the
first one's extracted wires moved it by 1 ps, so it was not kept. The global routes had read the
worst paths 0.5 to 1.3 ns faster than the extracted wires (B2: +0.109 ns after the global-route
repair, -1.206 ns extracted), so the repairs before detailed routing were given 0.3 ns of setup
margin. Run B3 then met setup in the flow (+0.058 ns) with 0.6 % less standard-cell area, and
the slack check passed at +0.061 ns setup and +0.114 ns hold. S6 is B3's flow without the second
eco round.

============ ============== ============== ============= =========== ==============
Run          setup margin   flow setup     sign-off      sign-off    cells, area
             before route   (slow, ns)     setup (ns)    hold (ns)   (um2)
============ ============== ============== ============= =========== ==============
B2           0.05 ns        -0.042         -0.022        +0.125      42,665, 695,832
B3           0.3 ns         +0.058         +0.061        +0.114      42,930, 692,682
============ ============== ============== ============= =========== ==============

Verdict
-------

The sign-off command gave SIGNOFF OPEN with 27 checks passed and one open item, the bus pads'
board load (run record Bus pads and the board load), which ``signoff/pending`` lists. Lock,
frozen, rebuilt, levels, faults and record were not applicable: the clean checkout has no locked
copy beside it to compare, nothing is frozen or rebuilt, the chip is one level, no fault is
listed, and ``--record`` wrote the figures rather than comparing them. The make target failed,
because one of the project's own checks failed (trunk rule, below)::

   SIGNOFF OPEN puffin (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks failed: trunk-rule

Worst slack of the sign-off's extraction (ns):

======== ============ ============ ============ ============ ============ ============
Mode     slow setup   slow hold    typ setup    typ hold     fast setup   fast hold
======== ============ ============ ============ ============ ============ ============
func     +0.062       +0.447       +0.979       +0.253       +1.510       +0.110
shift    +0.978       +0.447       +3.853       +0.253       +5.306       +0.110
capture  +0.978       +0.447       +3.852       +0.253       +5.306       +0.110
======== ============ ============ ============ ============ ============ ============

The worst setup path at the slow corner is the WB data group's parity check, bounded to 2.5 ns
(``u_wb_data.q[*]`` to ``u_wb_data.error``). DRC ran 591 rules with density and found no marker,
LVS compared 139,924 instances, 43,374 nets and 75 ports and matched, no net breaks an antenna
rule, and the router left no violation, open or short. Equivalence, the RTL check (3,579 of 5,321
registers proved, the rest with no difference in 64 random runs of 20,000 cycles), the gate-level
runs and crossings passed. Coverage was 99.64 % of lines and 98.67 % of branches, and the mutants
30 of 30 overall and 19 of 20 in control logic. The one survivor (102) leaves the fetch clock gate
open in WFI, which changes no port (section Control mutants). Synthesis gave 31,503
cells, the layout 42,860 at 53.97 % utilization on the frozen outline (die 6.190 mm2 against the
goal of 6.2 mm2).

Control mutants
---------------

The control survivor drawn as ``inject[19] stuck at 0`` in the register file (107 in S6 and S7,
106 in S5) did not drop the injection in a write cycle, as the earlier records read it. In the
mutated netlist it drops the parity injection into x15 in a cycle in which x15 is not written, and
no run injected into x15. ``recovery_timing`` now injects into 24 registers while each is held,
in its write cycle and one cycle before it, after a sweep that finds the write cycle of x19 over
SPI, and the mutant is caught. Hand-made mutants of the x19 and x5 write paths and of the x15
toggle on a copy of the RTL each failed the run.

The other survivor (102) holds ``fetch_busy`` at 1 in the fetch gate's enable, so the fetch clock
runs during WFI. The fetch unit and the I-cache then reload their own values, and no port can
change, since the core sleeps only with no refill or bus transfer in flight. No port-visible test
can catch it, and the sign-off's proof of equivalence did not finish within its time. The idle
ratio check is the one that sees it: an exploratory case on the S5 layout, with every clock pin
below the fetch gate toggling in WFI and not kept in the project, raised idle standard-cell power
from 0.416 to 1.861 mW, 6.1 % of the workload, which still passes the 15 % limit. So the check
would show the mutant only against the recorded figure, not as a failure.

Project checks
--------------

============================ ==================================================== ============
Check                        Figure                                               Result
============================ ==================================================== ============
scan shift                   4 chains of 1,329 flops shift intact                 pass
four-state control outputs   none unknown after reset, RTL and netlist            pass
BIST on the netlist          result 0 on clean arrays, 20 with a stuck bit        pass
clock tree                   skew 0.262 ns, insertion 1.957 ns (core_clk)         pass
trunk rule                   1 of 14 trunk nets with a 10.28 um narrow wire       fail
idle ratio                   0.716 mW in WFI, 2.3 % of 31.44 mW                   pass
static IR drop, peak         0.75 % (VSS, BIST scaled to the peak)                pass
supply EM, peak              6.7 % of the DC limit (VDD)                          pass
============================ ==================================================== ============

The trunk check now measures the routed wires. Every trunk wire on Metal3 to Metal5 is at double
width and spacing, but on ``clknet_leaf_2__00485_``, the trunk to the BIST gate, the router
reached the input pin of ``clkbuf_leaf_3__00485_`` with 10.28 um of single-width Metal2, which it
marks as taper (the router reported 38.3 um of wire on 8 nets that could not keep the rule up to
their pins). The check allows tapers of up to 4 um, so it fails::

   FAIL trunk_rule: 1 of 14 trunk nets below double width and spacing: clknet_leaf_2__00485_ (1 narrow wire, such as 0.200 x 10.280 um on Metal2)

The item stood open in ``signoff/pending`` until run S7 (below) closed it.

Peak load. The grid checks took the peak-load loop (``+test=peak``: 8,128 loads hitting the
D-cache in 8,175 cycles from the I-cache, each writing a register and so the checkpoint) and
BIST on all nine arrays, each from a simulation of the final netlist with its activity read onto
every pin, at the typical corner (1.2 V, 25 C). The loop drew 83.74 mW in the core and BIST
66.12 mW, so 1.25 times 83.74 mW is the peak, and the BIST run is scaled to it as well. The
figures rest on the arrays' abstract views and are estimates::

   peak: 83.74 mW in the core, activity read for 100.0% of the pins
   bist: 66.12 mW in the core, activity read for 100.0% of the pins
   VDD under peak: worst drop 5.31 mV at clkbuf_0__00476_ (1498.3200, 1123.1670), 0.55% of 1.2 V scaled by 1.250
   VSS under peak: worst drop 6.13 mV at FILLER_176_893 (830.8800, 1065.9600), 0.64% of 1.2 V scaled by 1.250
   VDD under bist: worst drop 5.14 mV at clkbuf_0__00477_ (1375.9200, 1297.0470), 0.68% of 1.2 V scaled by 1.583
   VSS under bist: worst drop 5.66 mV at FILLER_176_893 (830.8800, 1065.9600), 0.75% of 1.2 V scaled by 1.583
   VDD: 6.7% of the DC limit on Metal5 (2 um wide) at (1588.44, 1043.31), 0.17 mA under the bist run, scaled by 1.583
   VSS: 6.4% of the DC limit on Metal5 (2 um wide) at (1258.44, 404.68), 0.16 mA under the bist run, scaled by 1.583

The sign-off's own drop, at the workload's power as it measures it, was 0.25 % on VDD and 0.23 %
on VSS against its bar of 1.6 %.

Other measurements on S6: the upset window is 0.775 ns, 9.1 % of the cycle (run record Upset
window), and the bus pins' slacks are in the run record Bus output hold.

Hand-off views
--------------

``make signoff`` then built the views from the final database and read each one back, all
passing::

   PASS views_gds: puffin_top spans 2488.000 by 2488.000 um, 24 seal ring and 1004135 fill shapes
   PASS views_abstract: macro puffin_top 2488 um square with 71 signal and 4 supply pins on 89 pads, models at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C link with latest outputs at 9.560 / 7.276 / 6.196 ns
   PASS views_netlist: puffin_top.v links with 139924 instances (139700 timed), 43372 nets and 71 ports
   PASS views_supplies: puffin_top_supplies.v links with 139924 instances and 75 ports, all 280127 supply pins on IOVDD, IOVSS, VDD, VSS
   PASS views_spef: slow_1p08V_125C: puffin_top_slow_1p08V_125C.spef annotates every driver, 43370 nets
   PASS views_sdc: func: puffin_top_func.sdc reads with no warning, clocks bus_clk, bus_fwd_clk, core_clk, spi_clk

(the typical and fast SPEF and the shift and capture SDC gave the same lines). The timing models
leave out the exceptions that are given with ``-through`` or ``-to`` (the bound on ``err``, the
parity-check bounds and the cut from ``bus_data[3:0]`` to the scan data pins), and the fast SPEF
takes the nominal capacitance divided by 1.12, as the flow's own minimum, not the kit's minimum
rules. No top level has placed the abstract.

The whole target took 60 min 32 s on 8 threads, of which the flow to the final database took
about 4 min, the GDS about 7, the sign-off command 36, the own checks about 10 and the views about
3.

Run S7
------

S6 failed the trunk check on one taper of 10.28 um at a trunk buffer's input pin. The router had
written 38.3 um of wire on 8 clock nets as taper because it could not keep the rule's width and
spacing up to their pins, where the neighbouring cells' pins and wires left no room. Every buffer
on a net of the trunk rule (900 of them) now keeps four sites free on either side from the tree's
detailed placement on (commit f032a5c). Run B4, the flow alone at 8 threads, cut the taper at
pins to 17.0 um on 6 nets, passed the trunk check on all 14 trunk nets and met setup in the flow
at +0.174 ns. Run S7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of that commit in an empty build folder, and its final stage equals B4's.

The sign-off command again gave SIGNOFF OPEN with 27 checks passed and the bus pads' board load
open, and this time every own check and every view passed, so ``make signoff`` ended with exit 0
after 64 min 48 s (flow 7, GDS 9, sign-off command 36, own checks 10, views 3, on a machine
shared with other runs)::

   SIGNOFF OPEN puffin (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks passed

======== ============ ============ ============ ============ ============ ============
Mode     slow setup   slow hold    typ setup    typ hold     fast setup   fast hold
======== ============ ============ ============ ============ ============ ============
func     +0.195       +0.455       +1.058       +0.259       +1.556       +0.130
shift    +0.628       +0.455       +3.657       +0.259       +5.198       +0.130
capture  +0.628       +0.455       +3.657       +0.259       +5.198       +0.130
======== ============ ============ ============ ============ ============ ============

DRC found no marker in 591 rules with density, LVS matched 140,090 instances, 43,987 nets and 75
ports, no net breaks an antenna rule and the router left no violation, open or short. Coverage,
mutants (30 of 30, 19 of 20 in control), equivalence, the RTL check, gate-level runs and crossings
passed as in S6. The layout has 43,474 cells at 54.15 % utilization, 697,178 um2 of standard
cells, 614 more cells than S6 for the padding's legalization. The sign-off's own power figure is
79.1 mW at the workload, 13.5 mW of it in the pads.

============================ ==================================================== ============
Check, run S7                Figure                                               Result
============================ ==================================================== ============
scan shift                   4 chains of 1,329 flops shift intact                 pass
four-state control outputs   none unknown after reset, RTL and netlist            pass
BIST on the netlist          result 0 on clean arrays, 20 with a stuck bit        pass
clock tree                   skew 0.291 ns, insertion 1.981 ns (core_clk)         pass
trunk rule                   14 trunk nets at double width and spacing            pass
idle ratio                   0.727 mW in WFI, 2.3 % of 31.47 mW                   pass
static IR drop, peak         1.61 % (VSS, BIST scaled to the peak)                pass
supply EM, peak              8.6 % of the DC limit (VSS)                          pass
============================ ==================================================== ============

The scan shift and BIST simulations ran on S7's final netlist with the kit's cell models::

   PASS scan_shift: 4 chains of 1329, 1329, 1329, 1329 flops shift intact
   PASS bist_fault: BIST_RESULT 00000020 as expected, done within 5624 cycles of the start
   PASS bist_clean: BIST_RESULT 00000000 as expected, done within 5624 cycles of the start
   PASS bist_netlist: BIST_RESULT 0 on clean arrays, 20 (hexadecimal) with the fault of tests/cases/bist_stuck_bit.sv

Peak load, S7. The loop drew 83.84 mW and BIST 66.12 mW, at the typical corner, with the
activity of the final netlist's simulations read onto every pin, and the figures are estimates
that rest on the arrays' abstract views::

   VDD under peak: worst drop 5.59 mV at clkbuf_0__00476_ (1498.3200, 1123.1670), 0.58% of 1.2 V scaled by 1.250
   VSS under peak: worst drop 13.29 mV at clkbuf_5_7__f__00475_ (828.4370, 1065.6570), 1.38% of 1.2 V scaled by 1.250
   VDD under bist: worst drop 4.81 mV at clkbuf_0__00477_ (1377.8400, 1303.5920), 0.64% of 1.2 V scaled by 1.585
   VSS under bist: worst drop 12.21 mV at clkbuf_5_7__f__00475_ (828.4370, 1065.6570), 1.61% of 1.2 V scaled by 1.585
   VDD: 6.7% of the DC limit on Metal5 (2 um wide) at (1588.44, 1043.31), 0.17 mA under the bist run, scaled by 1.585
   VSS: 8.6% of the DC limit on Metal1 (0.44 um wide) at (776.965, 1065.96), 0.02 mA under the bist run, scaled by 1.585

The worst VSS drop doubled from S6 (6.1 mV) at the same place, a Metal1 rail at y = 1066 um just
west of the checkpoint array, beside the clock buffer ``clkbuf_5_7__f__00475_`` (``sg13g2_buf_8``),
which stands at the same spot in both layouts. The worst EM piece lies on the same rail. The cause
of the rise was not analysed. The figure stays within the 2 % limit, and the grid was not changed
for it. The sign-off's own drop at the
workload's power was 0.25 % (VDD) and 0.22 % (VSS).

The views were built and read back as in S6, every read-back passing (``views_netlist``: 140,090
instances, 43,985 nets and 71 ports; every SPEF annotates 43,983 nets). On S7 the upset window
was 0.793 ns, 9.3 % of the cycle (run record Upset window), and the bus pins' slacks are in the
run record Bus output hold.
