First routed layouts
====================

``make gds`` takes the placed design through the clock tree, routing, one repair round on the
routed wires and the final database, and streams the GDS with seal ring and fill. Slacks below
are the router's own, on extracted wires, unless a line says that sign-off gave them.

Run R0 (first tree and route)
-----------------------------

The tree closed at once: 832 buffers in 11 levels, core_clk latency 1.58 to 1.90 ns at the slow
corner, derates included. Hold at the bus pads did not: the forwarded clock reaches the
``bus_clk`` pin about 4 ns after it leaves the gate, since its pad drives the board's 10 pF, while
the data enable of ``bus_data`` reaches its pin earlier. The worst of these paths read

::

   bus_data[4] (bidirect)   6.09   4.48   -1.61 (VIOLATED)

at the slow corner and -0.96 ns at the fast one. Hold repair mends none of them (RSZ-0066), so each
pad input that misses hold now gets delay cells in rounds, after the tree, on the global routes
and in the repair round.

A tree with a root buffer distance of 160 um grew to 28 levels and 3.95 ns of insertion delay,
so the distance is left to the tree builder.

Global routing read 2.06 ns short at the slow corner, on long nets that placement had estimated
short: one NAND2 drove 0.24 pF with a 2.25 ns edge. Repair on the global routes (buffers for
slew and load, then setup and hold) brought the slack to +0.30 ns before detailed routing. The
detailed route then ended with 59 markers, all in the supply grid: each VSS link from the ring
to a north or south pad lay 0.36 um beside a mesh stripe of its own net, whose via array the
link's own overlapped, and eleven of them crossed a VDD stripe on TopMetal1. A link now continues
the VSS stripe that crosses the ring under its pad, and is left out where it would come near the
other net. The grid then had no marker.

The repair on extracted wires stopped the run with an internal error of the router in its slew
repair. No limit off the output pads was broken at that point, so that repair is left out.

Run R1 (first GDS)
------------------

================================ ===================== =====================
Figure                           Router                Sign-off
================================ ===================== =====================
Setup, slow corner               +0.201 ns             +0.005 ns
Hold, slow and fast corner       +0.394 and +0.103 ns  fast +0.033 ns
Global route overflow (tracks)   521                   --
Router markers, antenna nets     0, 0                  routing and antenna pass
Cells, standard-cell area        37,896, 626,013 um2   626,010 um2
Utilization                      51.88 %               --
Clock skew, insertion            0.233 ns, 1.301 ns    clocks pass
================================ ===================== =====================

The overflow is against the capacity that the layer adjustments leave. No gcell edge is over
its real capacity, and detailed routing closed in 67 s.

Sign-off (``--only placement,macros,grid,routing,antenna,slack,clocks,electrical``) passed
everything but ``electrical``, which fails on the 39 ``bus_data`` and ``bus_ecc`` pads in every
mode and corner:

::

   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04)

These are ``sg13g2_IOPadInOut16mA``, whose delay tables end at 10 pF, and the board's 10 pF comes
on top of the bond pad's own 0.29 pF. The layout cannot mend this, and the kit's 30 mA
bidirectional pad is characterized no further.

The project's trunk check failed on six nets of the root tree that feed clock gates and also
registers, which had no rule. Every net into or out of a clock gate now gets the rule.

The first fill left Activ at exactly 35.0 % and Metal2 at 20 % in the 800 um windows over the
logic, where the wires leave gaps too narrow for squares. Activ squares stand closer now, and
narrow bars along the routing direction fill each gap on a grid of its own. The kit's density
deck then passed (Activ 36.2 %, GatPoly 16.2 %, Metal1 to Metal5 42 to 52 %, TopMetal1 and 2
37.1 and 32.6 %).

Run R2
------

With the trunk rule fixed and the newer RTL, the router read +0.007 ns at the slow corner after
routing, and sign-off -0.363 ns on the same layout (run S1). Sign-off times the slow corner at
the maximum RC, with 1.12 times the capacitance of the kit's nominal rules, and the flow had
extracted nominal RC. The flow now extracts routed wires with a copy of the rules scaled the same
way, and aims 0.05 ns above the target on them.

Run S3
------

Run S2 left two faults of the flow: hold of the tester's inputs in shift and capture, and fill
shapes off the 5 nm grid. The first DRC of R1, with the kit's extra rules, had also found the
fill too narrow (bars of 0.3 um against the least fill width of 1.0 um), bars of later rounds
closer than 0.42 um or merged past the widest fill of 5 um, and GatPoly bars that ended on Activ
squares (GFil.j).

- The repair round now times the shift and capture modes as scenes of their own, at both
  corners, beside the functional ones. Before it the 43 tester inputs read -1.457 ns at the slow
  corner, as sign-off had found. Hold repair added 872 buffers and took every scene to at least
  +0.107 ns, with the functional setup slack unchanged.
- Each round of bars keeps the fill spacing from the rounds before, each tile keeps half of it
  from its edges, and every fill shape is snapped to the grid at the end, after which a bar that
  still stands too close is taken out (12 to 40 on each layer). Bars are 1.0 um wide. Each Activ
  square carries its own GatPoly bar, 0.2 um past it at both ends.

================================ ===================== =====================
Figure                           Router                Sign-off
================================ ===================== =====================
Setup, slow corner               +0.120 ns             +0.118 ns
Hold, fast corner                +0.107 ns             +0.059 ns
Hold, shift and capture          +0.164 ns             passes
Global route overflow (tracks)   277                   --
Router markers, antenna nets     0, 0                  routing and antenna pass
Cells, standard-cell area        38,580, 631,703 um2   631,700 um2
Utilization                      52.08 %               --
================================ ===================== =====================

The whole sign-off of S3 (``make signoff``, 44 minutes on 8 cores) gave

::

   SIGNOFF FAIL puffin (not signed off): 28 passed; failed: record; open: electrical

drc (the kit's main and density rules), lvs, slack, clocks, routing and antenna among the 28.
record failed only because the hold figure moved from -1.442 ns to +0.059 ns, and the record
was renewed from the slack check. electrical stays open on the bidirectional pads. Of the
project's own checks, all but xprop passed (skew 0.233 ns, insertion 1.301 ns, the trunk rule on
18 nets, IR drop 0.33 %, EM 5.3 % of the limit); xprop fails on the netlist's four-state run, as
in S2.

The fill measured 35.6 % Activ, 15.8 % GatPoly and 41.8 to 53.3 % on Metal1 to Metal5 over the
die, and at least 26.3 % of Metal2 in every 800 um window. The kit's extra rules were not run
on S3.

A second repair round on sign-off's own parasitics (``make eco ECO_PARASITICS=FOLDER``) read
+0.116 ns of setup where sign-off had read +0.118 ns, and ran in 45 s.
