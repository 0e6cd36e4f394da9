Release 2.2 sign-off
====================

Run S14 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
75e23ac in an empty build folder. It took 64 min 0 s. Its final DEF is that of development run L17
(the same cell count, area and slacks at every stage of the flow's own reports).

Run S14
-------

::

   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       3 of 3 items passed, 360 s
   PASS  crossings    13 of 13 items passed, 480 s
   OPEN  electrical   19 of 28 items passed, 589 s
   PASS  bench        15 of 15 items passed, 596 s
   PASS  slack        57 of 57 items passed, 610 s
   PASS  power        3 of 3 items passed, 964 s
   PASS  coverage     3 of 3 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  lvs          26 of 26 items passed, 2365 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   PASS enable_pin_timing: every I-cache enable pin has at least 1.0 ns of setup slack at the slow corner
   PASS power_per_access: 71.459 mW (limit 73.0 mW)
   every view read back

Every failing line of the electrical check is a capacitance item, one for each mode and corner,
each printed with its pin count and its two worst pins (the pending reason that the sign-off
appends to each line is left out here)::

   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.029e+04 fF (at most 1e+04)
   fail capacitance/func/typ_1p20V_25C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)
   fail capacitance/func/fast_1p32V_m40C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)
   fail capacitance/shift/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.029e+04 fF (at most 1e+04)
   fail capacitance/shift/typ_1p20V_25C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)
   fail capacitance/shift/fast_1p32V_m40C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)
   fail capacitance/capture/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.029e+04 fF (at most 1e+04)
   fail capacitance/capture/typ_1p20V_25C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)
   fail capacitance/capture/fast_1p32V_m40C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.028e+04 fF (at most 1e+04)

The sign-off's maximum-capacitance report of each of the nine items (``timing/MODE/CORNER``) was
read by hand for the pins above 10 pF: in every item they are the 32 pads of ``bus_data`` and
the 7 of ``bus_ecc``, and no pin that is not a pad pin breaks its limit in any item. The slew and
fanout items all pass.

Figures against release 2.1
---------------------------

============================ ================== ==================
Figure                       S14 (release 2.2)  S13 (release 2.1)
============================ ================== ==================
setup slack, every mode      +0.167 ns          +0.196 ns
hold slack, every mode       +0.129 ns          +0.125 ns
power, sign-off's figure     59.800 mW          59.528 mW
power by energy per access   71.459 mW          71.177 mW
throughput, recovery         1000, 42 cycles    1000, 42 cycles
cells after synthesis        29,788             29,217
cells placed, area           40,018, 695,044    40,341, 693,689
clock skew, insertion        0.345, 2.343 ns    0.368, 2.296 ns
static IR drop               0.73 %             0.77 %
idle ratio                   2.7 %              3.0 %
scan chains                  1,391 to 1,392     1,364 to 1,365
mutants, all and control     28/30, 18/20       28/30, 19/20
============================ ================== ==================

Setup and both power figures are worse than release 2.1's. The worst setup check is the parity
group check of ``u_cpu.u_memory.u_wb_data``, bounded to 2.5 ns, from ``q[31]`` through the group's
XOR tree and about 270 um of wire to the OR of the register's groups, +0.167 ns; the next are the
D-cache way 1 array's BIST compare paths at +0.201 ns. The power rises by 0.27 and 0.28 mW with
the 75 flops of the second write buffer entry, the injection requests and the late pin reset. No
further layout round was run to win them back.

Development runs
----------------

==== ======================================= ========= ========= ==========================================
Run  Change                                  Setup     Hold      Result
==== ======================================= ========= ========= ==========================================
L15  bus pins in resets, BIST start          +0.203    +0.123    slack and electrical checks only
L16  L15 and the injection and counter mends +0.136    +0.065    hold below 0.10 ns on shift paths at the
                                                                 fast corner, from BIST to commit flops
L17  L16 and the write buffer mend           +0.167    +0.129    same final DEF as S14
L18  L17, placement nets 30 %, weight 8      +0.133    +0.100    worse, not kept
L19  L17, no register spreading              +0.167    +0.129    the same layout as L17, not kept
==== ======================================= ========= ========= ==========================================

All are the sign-off's slack check on the flow's final DEF. L16's hold miss went away with the
layout of L17, unchanged flow. Wider timing-driven weights in placement (L18) made the arrays' BIST
compare paths worse.

Function
--------

The fault bench (``make fault-bench``) passes its 44 runs on this RTL, and 43 of them fail on
release 2.1's RTL (``make fault-bench-release-2.1``), each for its own fault. The run
``sleep_bus_error`` passes on release 2.1 too, so the report's case of ``STATUS.BUS_ERROR`` held in
sleep was not reproduced at the pins; its cause is mended with the counters. Control mutant 96,
new in this draw, fails ``sleep_inject`` with the checkpoint injection on a copy of the RTL
(``make fault-bench-mutant-96``). Survivors 1, 5 and 105 are release 2.1's mutants 1 and 6 and
control mutant 104 under the draw's new numbers, the first and last still killed by
``make hold-probe-mutants``. Survivor 5 inverts a check bit of store buffer entry 1 where mutant 6
inverted one of entry 0, and the store runs upset no check bit of entry 1, so no run kills it.
The upset bench passes all 107 runs, 18 of them on the late pin reset register. Continuous
integration passed on commit 75e23ac in 21 min 7 s.
