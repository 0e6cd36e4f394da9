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
on top of the bond pad's own 0.29 pF. The layout cannot mend this. A pad whose tables reach
further (``sg13g2_IOPadInOut30mA``) would.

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
routing, where sign-off had read 0.2 ns less on R1. Repairs on routed wires now aim 0.3 ns
higher than the target. One repair round alone took the same layout to +0.196 ns.
