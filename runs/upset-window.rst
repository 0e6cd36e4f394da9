Upset window on computed values
===============================

Each group register checks itself through a registered XOR tree, so an upset late in a cycle can
pass into a value computed in that cycle before the register's own error flop sees it. Where the
destination makes fresh protection from that value, the error escapes (Puffin-MCU specification,
section Known limits, DR-11). The specification estimates the check path at 1.1 to 1.5 ns and the
window at up to about 15% of the cycle for a one-gate path. ``make upset-window`` measures the
window by static timing on a routed layout. It ran first on the final stage of run S3 and then on
that of run S4, the frozen RTL (``build/final.def``), each at
the slow corner (slow_1p08V_125C Liberty of the cells, pads and arrays), with the wires extracted at
the maximum RC as the final stage extracts them and the functional constraints with their derates.
It prints ``FIGURE upset_window_ns`` and is not one of the own checks, since no limit is set.

Method
------

For each data flop of the 35 group registers (746 flops) the script times the longest path from the
flop's output to its register's error flop and the shortest path from the same output to each
destination. Both start at the output pin, so the clock to the flop cancels. A flop's window is its
check path less its shortest path, and a register's window is the widest of its flops'. The bound
of a register (its longest check path less the shortest path of any of its flops) mixes two flops
and can be far wider, for example 1.983 ns against 0.330 ns for the I-cache refill register at the
array address pins. Both are given.

================= =============================================== ===================================
Destination       Pins                                            Fresh protection
================= =============================================== ===================================
commit entry      D of the three copies of C1 (261)               triplicated, with a change parity
                                                                  computed from the load data
array address     ``A_ADDR`` of the nine arrays (76)              a wrong address reads or writes a
                                                                  word whose parity fits it
tag write data    ``A_DIN`` of the two tag arrays (64)            tag parity computed from the refill
                                                                  line in the cycle of the write
store lookup      D of the copies of ``u_pend_meta`` (27)         hit and way of a store, found in WB
                                                                  and triplicated for retirement
predicted parity  D of every group parity flop (108)              parity predicted from a computed D
================= =============================================== ===================================

Nine registers hand their stored parity on to a later register or to C1: the IF and ID PC, the EX
and MEM destination registers, the MEM data, both WB registers, the D-cache MEM address and the
I-cache IF address. A late upset in one of them is checked again, where it stays or where it moves
with its old parity, and the recovery then discards whatever took the value on the way. They are
listed apart and left out of the figure. This follows from the RTL and was not shown by a run.
Without it the widest window would be 4.720 ns, from ``u_wb_data`` into C1, whose carried-parity
check exists for that case.

The capture side is reported beside the window. An upset reaches a destination in time up to the
destination's setup point and the error flop up to its own, so the window moves by the difference
of their required times, taken from the worst path into each. The arrays' address and data pins
have a negative setup time (about -0.6 ns on ``A_ADDR`` against about +0.4 ns on an error flop),
which widens the windows at the arrays by 0.6 to 1.0 ns.

Run S3
------

The router ran the script in 43 s with two threads (OpenROAD took 12 minutes and agreed within
0.07 ns). The ten widest windows of run S3, same flop, with the derates of the constraints:

======================================= ====================== ======= ======= ======= ====== ======= ======= =========
Register                                Destination            Check   Path    Window  Cycle  Bound   Capture Library
                                                               (ns)    (ns)    (ns)    (%)    (ns)    side    delays
======================================= ====================== ======= ======= ======= ====== ======= ======= =========
``u_cpu.u_execute.u_control``           ``u_mem_data`` parity  3.619   0.992   2.627   30.7   2.984   2.548   2.402
``u_cpu.u_execute.u_operand_b``         ``u_mem_data`` parity  3.682   1.084   2.598   30.4   3.159   2.624   2.366
``u_memsys.u_icache.u_refill``          ``u_fault`` parity     2.696   0.521   2.175   25.4   2.239   2.076   2.019
``u_memsys.u_dcache.u_refill``          own parity             2.432   0.563   1.869   21.9   2.128   1.847   1.724
``u_cpu.u_execute.u_state``             ``u_muldiv.u_operand`` 2.397   0.628   1.768   20.7   1.768   1.713   1.621
                                        parity
``u_cpu.u_execute.u_imm``               ``u_mem_data`` parity  2.698   0.931   1.767   20.7   2.399   1.619   1.590
``u_cpu.u_execute.u_operand_a``         ``u_muldiv.u_shift``   2.697   1.256   1.440   16.9   1.907   1.386   1.246
                                        parity
``u_cpu.u_execute.u_muldiv.u_accum``    own parity             1.986   0.729   1.257   14.7   1.345   1.269   1.124
``u_cpu.u_fetch.u_id_instr``            ``u_imm`` parity       2.374   1.204   1.170   13.7   1.250   1.084   0.993
``u_memsys.u_dcache.u_wb``              ``u_refill`` parity    1.708   0.620   1.088   12.7   1.144   1.085   0.974
======================================= ====================== ======= ======= ======= ====== ======= ======= =========

The capture side column is the widest window of the register's flops with the capture side
counted, and the last column is the same window with the derates removed. Every unit's widest
window is into predicted parity.

================================ ========= ============= ============= ================== =========
Unit                             Registers With a window Widest (ns)   From               Bound
                                                                                          (ns)
================================ ========= ============= ============= ================== =========
``u_cpu.u_execute``              6         6             2.627 (30.7%) ``u_control``      3.159
``u_memsys.u_icache``            5         4             2.175 (25.4%) ``u_refill``       2.239
``u_memsys.u_dcache``            6         6             1.869 (21.9%) ``u_refill``       2.128
``u_cpu.u_execute.u_muldiv``     4         4             1.257 (14.7%) ``u_accum``        1.345
``u_cpu.u_fetch``                3         3             1.170 (13.7%) ``u_id_instr``     1.250
``u_cpu.u_memory``               2         0             none          --                 --
================================ ========= ============= ============= ================== =========

================= ============= ========================= ======== ====================
Destination       Widest (ns)   Register                  Bound    With the capture
                                                          (ns)     side (ns)
================= ============= ========================= ======== ====================
commit entry      none (-0.313) ``u_dcache.u_wb``         0.109    -0.427
array address     0.790 (9.2%)  ``u_dcache.u_refill``     1.983    1.626 (19.0%)
tag write data    2.022 (23.7%) ``u_icache.u_refill``     2.027    3.002 (35.1%)
store lookup      0.447 (5.2%)  ``u_dcache.u_wb``         0.704    0.360
predicted parity  2.627 (30.7%) ``u_execute.u_control``   3.159    2.624
================= ============= ========================= ======== ====================

Against the estimate
--------------------

============================================ ======================== ==============================
Figure                                       Specification            Routed layout
============================================ ======================== ==============================
Check path of a register (longest flop)      1.1 to 1.5 ns            0.380 to 5.142 ns, above 1.5 ns
                                                                      in 22 of 35 registers
Widest window                                about 15% (one gate)     2.627 ns, 30.7%
                                                                      (2.402 ns, 28.1%, without
                                                                      derates)
Commit entry                                 a window                 none
Array address pins                           a window                 0.790 ns, 1.626 ns with the
                                                                      capture side
Predicted parity                             only where path and tree 23 of 26 registers, up to
                                             beat the check           2.627 ns
============================================ ======================== ==============================

The window is about twice the estimate, and it is set by the check paths rather than by short
destination paths. The check trees leave the library's light-load delays far behind, because they
have ample slack and nothing keeps them short. The longest check of the widest flop reads

::

   0.646    3.618 ^ rebuffer1734/X (sg13g2_buf_1)
   1.772    5.390 ^ _39514_/Y (sg13g2_xnor2_1)
   0.447    5.837 v _39515_/Y (sg13g2_xnor2_1)
            6.305   data arrival time
            3.651   slack (MET)

where a single XNOR on a long wire takes 1.77 ns. A maximum delay from the data flops of each
group to its error flop, in the functional constraints, would make placement and repair keep these
paths short. It was not tried. At the commit entry the shortest path from a register that is not
checked again takes 1.984 ns (from the D-cache WB address), so no window opens there.

Run S4
------

On the layout of run S4, whose RTL adds the caches' recent-fill record, the widest window moved to
the refill registers, which reload their own value every cycle and so predict fresh parity from an
upset bit. The ten widest windows of S3 above are from the earlier layout. The widest of S4, same
flop, with the derates of the constraints:

======================================= ====================== ======= ======= ============== =======
Register                                Destination            Check   Path    Window         Bound
                                                               (ns)    (ns)    (ns, % cycle)  (ns)
======================================= ====================== ======= ======= ============== =======
``u_memsys.u_icache.u_refill``          own parity             4.280   1.005   3.275 (38.3)   3.724
``u_memsys.u_dcache.u_refill``          ``u_fault`` parity     3.692   0.761   2.932 (34.3)   3.231
``u_cpu.u_execute.u_state``             ``u_muldiv.u_operand`` 2.566   0.651   1.916 (22.4)   1.916
                                        parity
``u_cpu.u_execute.u_imm``               ``u_mem_data`` parity  2.805   0.972   1.832 (21.4)   2.072
``u_cpu.u_execute.u_control``           ``u_mem_data`` parity  3.367   1.594   1.772 (20.7)   2.716
======================================= ====================== ======= ======= ============== =======

The check paths of S4 run from 0.273 ns (``u_fetch.u_if_state``) to 4.280 ns (the I-cache refill
register), and ``make upset-window`` printed ``FIGURE upset_window_ns 3.275``. By unit the widest
windows are 3.275 ns in the I-cache, 2.932 ns in the D-cache, 1.916 ns in execute, 1.138 ns in
multiply and divide, 0.213 ns in fetch and none in the memory stage.

Run S5
------

Run S5 bounds every group's check path to 2.5 ns in the functional constraints (Puffin-MCU
specification, section Parity groups). The check paths now run from 0.294 ns to 1.531 ns
(``u_memory.u_mem_data``), and ``make upset-window`` printed ``FIGURE upset_window_ns 0.830``.

======================================= ====================== ======= ======= ============== =======
Register                                Destination            Check   Path    Window         Bound
                                                               (ns)    (ns)    (ns, % cycle)  (ns)
======================================= ====================== ======= ======= ============== =======
``u_memsys.u_dcache.u_refill``          own parity             1.349   0.519   0.830 (9.7)    1.027
``u_memsys.u_icache.u_refill``          ``u_fault`` parity     1.279   0.481   0.798 (9.3)    0.822
``u_memsys.u_icache.u_id_addr``         ``u_refill`` parity    1.336   0.681   0.655 (7.7)    0.679
``u_memsys.u_dcache.u_pend_index``      own parity             1.114   0.498   0.616 (7.2)    0.746
``u_memsys.u_dcache.u_wb``              ``u_refill`` parity    1.313   0.726   0.587 (6.9)    0.892
======================================= ====================== ======= ======= ============== =======

By destination the widest windows are 0.830 ns into predicted parity, 0.346 ns at the tag write
data, 0.260 ns at the array address pins, and none at the commit entry (-0.706 ns) or the store
lookup (-0.056 ns). The capture-side column of the script is not meaningful on this layout, since
the error flops' required time now comes from the maximum delay and no longer from the clock.

Bad inputs
----------

A copy of the DEF with the data flops of every group renamed (``.q[`` to ``.data[``), given as
``CHECK_DEF``, and a ``CHECK_CASE`` file that sets the array address destination to
``*.u_macro/A_ADDRESS*`` each fail, and make exits with 2::

   FAIL upset_window: no grouped register (error flop beside q and q_parity flops) in no_groups.def
   FAIL upset_window: destination "array address" (*.u_macro/A_ADDRESS*) matches no pin

Not checked
-----------

- The figures are static. A path counts whatever the logic state, including mux inputs and enables
  that do not select the value in that cycle, so each window is an upper bound for its flop. No
  upset was simulated.
- Leaving out the nine registers that hand their parity on rests on the RTL, as above.
- The capture side takes each end's required time from its worst path, whose edge and launching
  flop can differ from the shortest path's.
- A register file word upset during its own read, which the specification names, is not
  measured, since the register file is not a group register. An exploratory run with the same
  loading found no path from a group register into the register file, the store buffer entries,
  the write buffer data or the checkpoint array.
- The array enables and write masks, the data inputs of the data and parity arrays and the
  triplicated control of the write buffer, the refill handshake and the bus address are not
  destinations here, since they select among words that carry their own protection.
- The fast corner and the timer of the sign-off command were not run.
