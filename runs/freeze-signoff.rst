RTL freeze and sign-off runs S4 and S5
======================================

Runs S4 and S5 are whole sign-offs of the frozen RTL, each built from a clean build folder with
``make signoff SIGNOFF_FLAGS=--record`` and run on all three modes at the slow, typical and fast
corners. S5 differs from S4 only in its constraints and one repair margin, which bound the parity
groups' check paths (section Run S5). Both verdicts are SIGNOFF OPEN: 28 checks pass, and the only
open item is the bus pads' board load, which ``signoff/pending`` lists. The project's own checks
all pass on both layouts. S5 is the current layout.

Changes since S3
----------------

RTL
  Both caches keep the set and way of the last fill word they wrote in a triplicated record, and a
  recovery within three cycles of that write invalidates that way and set first. A triplicated
  in-flight bit ends a drain when the burst is over. This closes model counterexample 9 (review
  finding M-5), whose bench cases failed on the RTL of S3. Synthesis grew from 30,546 to 30,768
  cells. This is the RTL at freeze.

Four-state check
  The bus memory of the xprop bench drove read data one bus cycle late, so word 0 of every burst
  floated when the chip sampled it, and the unknown word reached ``err`` through the I-cache's
  parity check. That was the netlist's unknown ``err`` of S2 and S3, and the RTL run had passed on
  its optimistic ``if`` statements. The memory now drives in the next cycle, and the check also
  fails on floating read data or when no store reaches the bus.

Own layout checks
  The layout checks extracted the wires without handing them to the timer or the power analysis,
  so the clock tree, idle ratio, IR drop and EM figures of S3 had no wires. On the S3 layout the
  insertion delay then read 1.980 ns instead of 1.301 ns, and the IR drop 0.62 % instead of 0.33 %.

Clock gates
  A first whole run on the frozen RTL (S4a) failed setup by 0.301 ns at 15 endpoints, from registers
  under the commit gate to registers under the BIST gate. The placer had put each of the seven clock
  gates near its registers, up to 740 um from the root buffer that drives them, and the wire to the
  commit gate added 0.9 ns of latency::

     0.2053    0.5032 ^ clkbuf_leaf_0__00475_/X (sg13g2_buf_16)
     0.9110    1.4141 ^ u_core.u_clocks.u_gate_commit.u_cell/GCLK (sg13g2_slgcp_1)
    -0.3012   slack (VIOLATED)

  The gates now stand side by side at the core centre through the first placement, as the
  specification places them near the root. Setup then passed with +0.078 ns, and the own check's
  skew fell from 0.453 to 0.299 ns.

Outline
  The core is frozen at 1,684.32 x 1,685.88 um, from 53 % utilization of the netlist's cell area
  with the growth allowance and the arrays, inside the 2,488 um die.

Results
-------

=========================== ================================================================
Check                       S4
=========================== ================================================================
verdict                     SIGNOFF OPEN, 28 passed, electrical open
DRC with density            0 markers (591 rules; the kit's extra rules not run)
LVS                         clean, 139,049 instances and 39,989 nets compared
router violations           0, and no antenna violation
equivalence, rtl, gatesim   pass (the rtl check rests 1,846 of 16,659 compare points on random
                            cycles, as its note says)
coverage                    99.65 % of lines, 98.70 % of branches
mutants                     30 of 30, and 18 of 20 in control logic
size                        30,768 cells after synthesis, 39,477 placed
utilization                 52.33 %
static IR drop (sign-off)   0.23 % on VDD, 0.21 % on VSS
power, workload             77.9 mW at the typical corner, pads included
=========================== ================================================================

The sign-off command's summary (44 minutes with eight threads, own checks included)::

   PASS  slack        57 of 57 items passed, 500 s
   OPEN  electrical   19 of 28 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  lvs          26 of 26 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  rtl          7 of 7 items passed, 2082 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Worst slack in nanoseconds, by mode and corner:

========= ============= ============= ============= ============= ============= =============
Mode      Setup slow    Hold slow     Setup typ     Hold typ      Setup fast    Hold fast
========= ============= ============= ============= ============= ============= =============
func      +0.078        +0.476        +3.227        +0.269        +5.031        +0.069
shift     +0.820        +0.476        +3.826        +0.269        +5.357        +0.140
capture   +0.820        +0.476        +3.826        +0.269        +5.357        +0.140
========= ============= ============= ============= ============= ============= =============

The worst setup path runs from the I-cache tag register to the predicted parity of the execute
stage's first operand. The array read paths have +0.113 ns (D-cache way 1) to +0.919 ns (I-cache
tags) at the slow corner on extracted wires, by the router's timer on the final database.

The project's own checks on the S4 layout:

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
clock skew, insertion delay     0.299 ns and 2.044 ns for ``core_clk`` (limits 0.6, 3.5)
trunk rule                      met on all 15 trunk nets
static IR drop, 1.25 x peak     0.61 % on VDD, 0.48 % on VSS (limit 2 %), estimate
supply EM, 1.25 x peak          5.3 % of the DC limit on VDD, 5.4 % on VSS (limit 50 %)
idle ratio                      1.5 % (0.449 of 30.7 mW, typical corner), estimate
scan shift                      four chains of 1,239 and 1,240 flops intact
xprop                           RTL and netlist pass, 3,599 cycles, 291 reads, 282 writes
BIST on the netlist             pass
upset window                    3.275 ns widest (38 % of the cycle), a measurement
=============================== ==========================================================

Run S5
------

The upset window measured on S4 (``runs/``, upset window) was 3.275 ns, 38 % of the cycle, because
nothing kept the parity groups' check trees short. The functional constraints now bound each
group's path from its data and parity flops to its error flop to 2.5 ns, clock latency aside.
With the routed repair's setup margin at 0.05 ns, sign-off then missed setup by 0.018 ns at one
endpoint, and by 0.013 ns with 0.1 ns, on a path from the I-cache tag register to the predicted
parity of the first operand, where sign-off's extraction read an ``o21ai_1`` on a 71 fF net at
1.04 ns, about 0.14 ns slower than the router's. With a margin of 0.2 ns the repair sized that
path up and sign-off passed.

============================ ============== ==============
Figure                       S4             S5
============================ ============== ==============
setup, func slow             +0.078 ns      +0.126 ns
hold, worst (func fast)      +0.069 ns      +0.043 ns
setup, func fast             +5.031 ns      +1.565 ns
widest upset window          3.275 ns       0.830 ns
longest check path           4.280 ns       1.531 ns
cells after synthesis        30,768         30,674
cells placed                 39,477         39,533
utilization                  52.33 %        52.49 %
============================ ============== ==============

The fast corner's setup slack falls to +1.565 ns because the 2.5 ns bound does not scale with the
corner. The sign-off summary of S5 (38 minutes, own checks included) matches that of S4 above,
with LVS comparing 137,615 instances and 40,044 nets. On S5 the own checks give a skew of 0.304 ns
and an insertion delay of 2.053 ns, the trunk rule met on 12 trunk nets, a static IR drop of
0.50 % on VDD and 0.57 % on VSS, EM at 5.4 % of the limit and an idle ratio of 1.4 % (0.416 of
30.6 mW), and scan shift, xprop and BIST on the netlist pass. The array read paths have +0.268 ns
to +1.363 ns, by the router's timer on the final database.

Open and not checked
--------------------

- electrical: the 39 bidirectional bus pads carry 10.29 pF against their 10 pF table range, at
  every mode and corner (``signoff/pending``).
- The kit's extra DRC rules are left out of the whole runs (``decks.extra_rules = false``). They
  were run once on the S4 layout, with a copy of the configuration that turned them on and
  ``--only drc``, and passed in 60 minutes; sign-off did not count 1,129 markers inside the pads'
  black boxes, where a bond pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``). They were not
  run on S5.
- The stricter antenna deck for nets across the arrays' edges was not run. The arrays' inputs are
  driven from standard cells on Metal2 to Metal5, and sign-off's antenna check passed.
- The upset window is a static measurement; no upset was simulated for it.
- Weaknesses of the new bench cases: the M-3 sweep cannot catch a design that resets the write
  buffer only at the flush edge, because EX issues no D-cache request while the flag is set and
  the buffer always writes in the flag cycle (it does catch one that clears the buffer before it
  writes). The sweeps' offsets are tied to the present cycle timing, so a change of timing makes
  recovery_timing fail with "no flush fell", never pass. The carried-parity cases cover the
  D-cache and I-cache registers only, not the CPU pipeline's carried fields, and the I-cache's
  branch from START with a recovery is not reached.
- Global routing left 483 tracks over the adjusted capacity on 476 gcell edges, each with free
  tracks, and detailed routing cleared them (317 tracks on 311 edges in S5). In the routing
  stage's incremental round of both runs the global router reported that it had dropped the
  non-default rule of 21 clock nets to relieve congestion.
  The trunk check found every trunk wire at twice the minimum width and the rule still on each
  trunk net, but it reads spacing from the rule and does not measure it.
