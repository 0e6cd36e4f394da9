Bus output hold
===============

In run S5 the bus outputs launched on the same ``bus_clk`` edge that leaves the chip as the
forwarded clock, so output hold at the external SRAM compared two pad delays with each other. The
forwarded clock's pad (30 mA) rises in 1.91 ns at the fast corner with 10 pF, and the data pads
(16 mA) fall in 1.52 to 1.61 ns, so the data path had to be slower than the clock path by that
much plus the derates. The flow met it by putting delay cells before the bus pads: 129 after the
clock tree and 26 more after routing, 155 in the final layout, and the fast corner's output hold
slack was still only 0.043 ns.

Fix
---

The pin registers now load one core cycle after each ``bus_clk`` edge, from a pin stage on a
clock gate of their own whose enable is the bus gate's one cycle late (Puffin-MCU specification,
section Bus unit). Every output changes a core period after the forwarded edge at which the SRAM
sampled the value before, and two core periods before the edge that samples it. The functional
constraints state that with a two-cycle setup and hold from ``core_clk`` to the bus outputs. The
SRAM model of the bench fails on any strobe or address change while ``bus_clk`` is high, and on
the RTL before the change it fails at the first transfer::

   BENCH FAIL bus protocol at 2372.1 ns: strobe or address changed while bus_clk is high, inside the hold time of the edge

Run B1 is a layout of the change alone (commit 7b01523, ``make final``), timed by
``signoff run --only slack,clocks,sdc,constrained,exceptions``. The figures below come from
``make bus-pin-timing`` on that run's database and extraction, and on S5's for the column before.
No delay cell went before a bus pad, and the slack check passed all 57 items.

Slack at the bus pins (ns), worst of each group, in S5, B1 and the whole sign-off run S7, whose
database is that of release 1.0:

==================== ========= ========= ========= ========= ========= =========
Corner, group        S5 setup  S5 hold   B1 setup  B1 hold   S7 setup  S7 hold
==================== ========= ========= ========= ========= ========= =========
slow, strobes        10.744    1.729     3.378     9.368     3.175     9.265
slow, address        9.287     1.699     3.415     8.736     2.883     8.739
slow, data and check 8.016     0.789     0.872     6.921     1.280     6.990
slow, read data      1.998     7.949     2.531     6.765     2.718     7.036
typical, strobes     12.238    0.828     4.413     8.757     4.216     8.720
typical, address     11.363    0.756     4.428     8.388     4.076     8.396
typical, data        10.654    0.339     3.262     7.371     3.481     7.415
typical, read data   6.048     4.907     6.363     4.110     6.461     4.356
fast, strobes        13.058    0.372     4.986     8.477     4.794     8.470
fast, address        12.537    0.298     4.981     8.239     4.737     8.246
fast, data           12.130    0.043     4.387     7.606     4.361     7.631
fast, read data      8.152     3.395     8.345     2.796     8.403     3.034
==================== ========= ========= ========= ========= ========= =========

The outputs trade setup for hold, as derived in the specification. The tightest is now the setup
of the data and check bits at the slow corner, 1.28 ns in S7 (0.92 ns in S6). The flows of S6
and S7 put no delay cell before a bus pad, against 155 in S5.
Read data is taken as before and keeps its margins.
