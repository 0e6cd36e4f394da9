Puffin-MCU release 1.0
======================

Release 1.0 hands Puffin-MCU to chip integration as one flat level, ``puffin_top``, from the
routed database of run S7. It is **not signed off**. The sign-off command's release run gives
SIGNOFF FAIL with 28 checks passed and one failed, the board load of the bus data pads, which
stays open (below).

Contents
--------

The release is the repository at commit 28f365c, from which ``make signoff`` rebuilds every result
in an empty build folder, the views included. Nothing built is committed. The release's database
is that of run S7, built from commit f032a5c. The later commits up to 28f365c change only records,
documents and scripts that build no part of the layout. Release 1.1 and later commits rebuild this
database with ``make release-1.0``, which takes the files and flow of commit 28f365c. The final
DEF that it builds equals that of run S7.

============================= ================================================================
Part                          Where
============================= ================================================================
RTL and testbench             ``rtl/``, ``tb/``, ``tests/``, ``model/``
constraints, by mode          ``constraints/`` (func, shift, capture)
flow                          ``flow/`` (synthesis settings in ``tools/``), ``make final``
sign-off configuration        ``signoff/``, with the open items in ``signoff/pending``
own checks                    ``checks/``, run by ``make signoff``
hand-off views                ``make views``, into ``build/views``: GDS with seal ring and fill,
                              LEF abstract, Liberty at three corners, netlist with and without
                              supplies, SPEF at three corners, SDC of each mode
documents                     ``doc/spec.rst``, ``doc/interface.rst``, ``doc/integration.rst``,
                              ``doc/design_review.rst``
run records                   ``runs/``, S6 and S7 in ``runs/closure-signoff.rst``, the release
                              runs in ``runs/release-1.0.rst``
============================= ================================================================

Changes since the RTL freeze
----------------------------

- The bus outputs launch one core cycle after each ``bus_clk`` edge from a pin stage on a clock
  gate of its own, which gives the external SRAM a core period of hold with no delay cell (R2-7).
- The control state that no recovery can flush is triplicated: the CPU reset, BIST start and busy,
  the error status, the bus error address and pulse, the CPU reset hold, the clock divider, the bus
  pin phase and the sleep state (R2-5).
- The caches' refill registers load only when a field changes, so an idle one keeps its parity.
- The grid is judged at the specified peak load, a cache-resident loop or BIST, whichever draws
  more (R2-6).
- The flow repairs setup with 0.3 ns of margin before detailed routing and no longer runs the
  router's own repair after it, which gave up the clock trunks' non-default rule, and the buffers
  on trunk nets keep room beside them so that the router reaches their pins at trunk width.

Verdict
-------

Run S7, ``make signoff`` from a clean checkout, gave SIGNOFF OPEN with 27 checks passed and the
bus pads' board load open, every one of the project's own checks passed, and every view was built
and read back. The release run on the same database gave SIGNOFF FAIL, 28 passed, electrical
failed, as a release allows no open item. The kit's extra DRC rules and the stricter antenna deck
passed on the release GDS.

=============================== ======================================= =====================
Figure                          Release 1.0 (run S7)                    Limit
=============================== ======================================= =====================
setup slack, every mode         +0.195 ns (func, slow corner)           0
hold slack, every mode          +0.130 ns (fast corner)                 0
DRC, LVS, antennas, routing     0 markers, clean, 0, 0                  none
DRC, the kit's extra rules      0 markers counted                       none
clock skew, insertion delay     0.291 ns, 1.981 ns                      0.6 ns, 3.5 ns
clock trunks                    all 14 at double width and spacing      double
static IR drop, EM at peak      1.61 %, 8.6 % of the DC limit           2 %, 50 %
idle ratio                      2.3 %                                   15 %
coverage, mutants               99.6 % lines, 98.7 % branches; 30/30,   90 %; 26/30, 14/20
                                19/20
bus pads' board load            10.29 pF                                10 pF, open
=============================== ======================================= =====================

The power, IR-drop and EM figures are estimates at the typical corner that rest on the arrays'
abstract views.

Open items
----------

Board load on the bus data pads
  The 39 bidirectional pads of ``bus_data`` and ``bus_ecc`` carry the specified 10 pF plus their
  own 0.27 pF, 10.29 pF at the slow corner, and the kit's bidirectional pads end their delay
  tables at 10 pF. Three pads were tried, and none can reach the load (run record Bus pads and the
  board load).

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
