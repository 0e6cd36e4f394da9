Supply drop beside the checkpoint array
=======================================

The supply drop check of run S7, the layout of release 1.0, passed with 80% of its budget used on
VSS, against 37% in run S6. The worst drop of both runs is at the same place, on a Metal1 rail
just west of the checkpoint array, and in S7 the check printed::

   VSS under peak: worst drop 13.29 mV at clkbuf_5_7__f__00475_ (828.4370, 1065.6570), 1.38% of 1.2 V scaled by 1.250
   VSS under bist: worst drop 12.21 mV at clkbuf_5_7__f__00475_ (828.4370, 1065.6570), 1.61% of 1.2 V scaled by 1.585
   PASS ir_drop: VDD 0.58%, VSS 1.38% under the peak run (peak, 83.84 mW), VDD 0.64%, VSS 1.61% under the bist run, ...

The judged 1.61% is the BIST run's 12.21 mV scaled to 1.25 times the peak power. The 13.29 mV of
the peak run is the larger drop before scaling. In S6 the same spot gave 6.13 mV (peak run) at the
fill cell beside the buffer.

Cause
-----

The drop comes from a gap in the grid, and the placement of S7 put more current on it. The rows
beside the checkpoint array stop at x = 831.36 um, the edge of the array's 20 um halo. The VSS
TopMetal1 strap of the mesh at x = 833.76 to 839.76 um runs inside the halo, 2.4 um past the rail
ends, so the grid has no crossing there and no via stack. The 14 VSS rails from y = 1013.04 to
1111.32 um are fed only from the stack under the strap at x = 776.76 um, and each runs on 54.6 um
past it. A rail that has vias at both ends of a 60 um span is never more than 30 um from one.
The supply shapes of S6 and S7 are identical, so the gap was already in S6.

The same gap is found at three more array edges, where a strap of the rail's net lies in the halo
beyond the rail ends. The other rail ends of the core are at most 35.9 um from a via, because the
next strap lies over an array or beyond the halo.

=============================== ===== ===== ============= ==================== ===============
Place                           Net   Rails Rail end (um) Strap beyond (um)    Unfed rail (um)
=============================== ===== ===== ============= ==================== ===============
west of the checkpoint array    VSS   14    831.36        833.76 to 839.76     54.6
east of the checkpoint array    VDD   14    1,656.00      1,643.76 to 1,649.76 50.8
east of the parity arrays       VSS   18    1,206.24      1,193.76 to 1,199.76 50.5
east of the tag arrays          VDD   42    1,663.20      1,643.76 to 1,649.76 43.6
=============================== ===== ===== ============= ==================== ===============

The current through the stack at x = 776.76 um shows what changed. The 14 rails draw about the
same current in both runs (307 uA in S6, 312 uA in S7, peak run), but the rail at y = 1065.96 um
took 58 uA in S6 and 108 uA in S7. The root buffer of the clock net ``_00478_``
(``clkbuf_0__00478_``, ``sg13g2_buf_16``) moved from (795.36, 1050.84) on another rail to
(819.36, 1065.96), 12 um from the rail's end. It now stands there with ``clkbuf_5_7__f__00475_``
(``sg13g2_buf_8``, in the same place in both runs) and a repair buffer that S6 did not have
(``load_slew27629``, ``sg13g2_buf_8``). Both clock buffers are on nets with the trunk rule, so
both have carried the trunk padding since S7. The rail that the root buffer left fell from 49 uA
to 3 uA. No run of S7's netlist without the padding was made, so the move is not proven
to come from the padding alone.

.. figure:: ../doc/images/ir_hotspot_s6.png

   Drop on VSS at every logic cell under the peak run in S6, with the VSS rails, via stacks and straps.

.. figure:: ../doc/images/ir_hotspot_s7.png

   The same area in S7. No stack joins the rails to the strap in the halo (second strap from the
   left), and the hot rail ends at the array's halo.

Fix
---

The fix is a step on the routed database, ``flow/grid_patch.tcl``. The step finds every rail end
that lies more than half the mesh pitch beyond its last via and has a strap of its net within the
halo beyond it, clear of the arrays. It runs the rail on under the strap and copies there the via
stack of the rail's nearest crossing, moved by a whole mesh pitch. On S7 it fed the 88 rail ends of
the table. It moves no cell.

The new stacks cross signal wires. Routed wires pass the halo on Metal2 to Metal5, and the router's
checker, run on a box around each new stack, found shorts and spacing faults at 86 of the 88. The
step therefore takes the wires off the 208 signal nets that the checker names there and leaves
them to detailed routing. A fault that involves no signal net stops the step, as a piece of VDD
on Metal2 under the first new VSS stack did::

   grid patch: 1 faults with no signal net to move, the first net:VDD net:VSS in 829.36 1063.96 841.76 1067.96

The copy of S7's final database was taken through the steps of the routed ECO without its repairs:
fill removed, incremental global routing started, the patch, incremental global routing ended,
detailed routing, and fill placed again::

   grid patch: 88 rail ends fed through a new via stack
   grid patch: 208 signal nets to route again
   router violations: 0
   antenna nets: 0
   wiring faults: 0

Detailed routing started with about 1,600 faults around the new stacks and cleared them in its
second pass. Its antenna repair added one diode (``ANTENNA_26`` at (2018.88, 612.36)), and no other
cell moved. Seven rerouted nets with the trunk rule were left with 85 um of single-width taper at
their pins, against 17 um on six nets before. The trunk check still passes, with 204 wires measured
and 50 tapers left out (114 and 48 in S7).

Drops in millivolts are as analyzed, before scaling, and percentages are the check's judged
figures, scaled to 1.25 times the peak power.

=========================================== ========= ========= =============
Figure                                      S6        S7        S7 with patch
=========================================== ========= ========= =============
worst VSS drop, peak run                    6.13 mV   13.29 mV  5.52 mV
worst VSS drop, BIST run                    5.66 mV   12.21 mV  5.07 mV
drop at ``clkbuf_5_7__f__00475_``, peak run 6.13 mV   13.29 mV  3.36 mV
worst VSS, judged                           0.75%     1.61%     0.67%
worst VDD, judged                           0.68%     0.64%     0.65%
worst VSS current, share of limit           6.4%      8.6%      6.4%
worst skew, ``core_clk``                    0.262 ns  0.291 ns  0.292 ns
setup, slow corner, flow's report           +0.059 ns +0.174 ns +0.189 ns
hold, fast corner, flow's report            +0.152 ns +0.154 ns +0.133 ns
=========================================== ========= ========= =============

The worst VSS drop of the patched layout is at ``clkbuf_3_0_0__00485_`` (1226.84, 1428.54), away
from the arrays' halos. The worst VSS current in S7 was on the rail that feeds the hot stretch, at
(776.97, 1065.96), and after the patch it is on a Metal5 strap over an array, as in S6. The timing
figures are the flow's own, on its extraction at maximum RC, as in the final report of S7.

.. figure:: ../doc/images/ir_hotspot_patched.png

   The same area after the patch. Each rail beside the array now reaches the strap in the halo and
   has a via stack under it.

The pictures are drawn from the check's own outputs by ``make ir-picture`` (``flow/ir_picture.py``),
at the same drop scale, for example ``make ir-picture CHECK_DEF=... CHECKS_DIR=...
IR_PICTURE=doc/images/ir_hotspot_s7.png``.

In release 1.1
--------------

The ECO of release 1.1 runs the patch on the released database, among its other edits (run record
Functional ECO of release 1.1). In run S8 the patch's rerouting left a clock trunk with
single-width wire, so the patch now takes out again any stack whose checker faults name a net
with the trunk rule, and that rail end keeps its gap. In run S9 that held 34 of the 88 stacks,
13 of the 14 rails west of the checkpoint array kept theirs, and 134 signal nets were routed
again. The project's own checks on the final layout of S9::

   VSS under peak: worst drop 5.54 mV at clkbuf_3_0_0__00485_ (1226.8370, 1428.5370), 0.58% of 1.2 V scaled by 1.250
   VSS under bist: worst drop 5.08 mV at clkbuf_3_0_0__00485_ (1226.8370, 1428.5370), 0.67% of 1.2 V scaled by 1.588
   PASS ir_drop: VDD 0.59%, VSS 0.58% under the peak run (peak, 84.24 mW), VDD 0.64%, VSS 0.67% under the bist run, ...
   PASS em: worst VDD 6.7%, VSS 6.4% of the limit at 1.25 times the peak current, ...

============================================ ============ ============ =====
Figure                                       S7           S9           limit
============================================ ============ ============ =====
worst drop, judged                           1.61 % (VSS) 0.67 % (VSS) 2 %
worst drop at the checkpoint array, peak run 13.29 mV     3.77 mV
worst current, share of the DC limit         8.6 %        6.7 %        50 %
============================================ ============ ============ =====

The worst VSS drop of S9 is at a clock buffer away from the arrays' halos, as in the patched copy
of S7. Beside the checkpoint array the worst cell of the peak run drops 3.77 mV, and the picture
below is drawn by ``make ir-picture`` from S9's own check outputs.

.. figure:: ../doc/images/ir_hotspot_s9.png

   The same area in run S9, the layout of release 1.1. The rails beside the array reach the strap
   in the halo, with a via stack under it.

Not checked
-----------

The copy of S7 with all 88 stacks was not taken through the sign-off command. The layout of
release 1.1 was, in run S9, with the 54 stacks that it keeps. The flow that builds a layout from
the start still makes the gap, since ``flow/pdn.tcl`` was not changed.

In release 1.2
--------------

The metal-only ECO of release 1.2 (run record Metal-only ECO of release 1.2) feeds the 34 rail ends
that release 1.1 left beside clock trunks, with stacks laid narrower beside the trunks' wires, and
the 116 ends whose next strap of their net lies over an array, from four short straps in the
halos. No rail end lies more than 24.60 um from a stack (``make rail-ends``). The project's own
checks on the final layout of run S10::

   VDD under peak: worst drop 5.63 mV at clkbuf_0__00476_ (1498.3200, 1123.1670), 0.59% of 1.2 V scaled by 1.250
   VSS under peak: worst drop 5.54 mV at clkbuf_3_0_0__00485_ (1226.8370, 1428.5370), 0.58% of 1.2 V scaled by 1.250
   PASS ir_drop: VDD 0.59%, VSS 0.58% under the peak run (peak, 84.24 mW), VDD 0.64%, VSS 0.67% under the bist run, ...
   PASS em: worst VDD 6.7%, VSS 6.4% of the limit at 1.25 times the peak current, ...

The worst drop on each group of rail ends beside the arrays, from ``checks/rail_end_drops.py`` on
the check's outputs of S9 and S10 (peak run, unscaled, the worst cell within 60 um of the ends):

==================================== ===== ================ ================ ==================
Rail ends                            Net   Fed in S9        S9               S10
==================================== ===== ================ ================ ==================
east of the tag arrays (x 1,663.20)  VDD   23 of 42         1.91 mV          1.94 mV
east of the checkpoint array         VDD   none of 14       3.81 mV          3.16 mV
east of the parity arrays            VSS   18 of 18         5.54 mV          5.54 mV
west of the checkpoint array         VSS   13 of 14         3.77 mV          3.79 mV
west of the way 1 arrays (over)      VDD   none of 56       2.11 mV          2.11 mV
east of the parity arrays (over)     VSS   none of 60       3.69 mV          3.25 mV
==================================== ===== ================ ================ ==================

============================================ ============ ============ =====
Figure                                       S9           S10          limit
============================================ ============ ============ =====
worst drop, judged                           0.67 % (VSS) 0.67 % (VSS) 2 %
worst drop, peak run, VDD and VSS            5.63, 5.54   5.63, 5.54
                                             mV           mV
worst drop at the checkpoint array, peak run 3.77 mV      3.79 mV
worst current, share of the DC limit         6.7 %        6.7 %        50 %
============================================ ============ ============ =====

The judged worst is unchanged, because it lies at a clock buffer away from the arrays
(``clkbuf_3_0_0__00485_``), on rails that were fed before. Of the three groups that S9 left
wholly unfed, the worst drop near the ends fell by 0.65 and 0.44 mV east of the checkpoint and
parity arrays, and not at all west of the way 1 arrays, where the worst cell is the same clock
buffer in both (``clkbuf_leaf_53__00474_``). The groups that release 1.1 had mostly fed keep
their worst cells, which lie away from the newly fed ends, within 0.03 mV. The single rail west
of the checkpoint array that S9 left unfed has its stack raised 1.68 um off the rail, because a
clock wire runs along the rail under the strap.

.. figure:: ../doc/images/ir_hotspot_s10.png

   VSS west of the checkpoint array in S10, the area of the pictures above.

.. figure:: ../doc/images/ir_rail_ends_vdd_s9.png

   VDD east of the checkpoint array in S9. The 14 rails end at the halo, short of the strap.

.. figure:: ../doc/images/ir_rail_ends_vdd_s10.png

   The same area in S10. Each rail reaches the strap, with a stack narrowed beside the two clock
   wires that run under it.
