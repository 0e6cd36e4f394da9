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

Refill registers loaded on change
---------------------------------

The two widest windows of S5 came from the refill registers, which reloaded their own value every
cycle. A late upset then passed through the hold path into fresh predicted parity before the
register's own check saw it. The RTL now loads each refill register only in the cycles in which a
field changes (a miss, a parity invalidation, an uncorrectable requested word and the invalidation
that recovery starts), so an idle register keeps its stored parity and its check flags the upset at
the next edge. Recovery does not flush these registers, so each also loads in the cycle after its
own error flop is set. Without that load a held upset kept the flag rising after every recovery.

The flow was rebuilt with the scripts and constraints of S5 up to the final stage (``make final``,
four threads), once from the RTL of S5 and once from the changed RTL, and ``make upset-window`` ran
on each. The first build reproduced the report of S5 line for line (``FIGURE upset_window_ns
0.830``). The second printed ``FIGURE upset_window_ns 0.655``::

   u_core.u_memsys.u_dcache.u_refill   predicted parity   1.141   0.486   0.655 ( 7.7%)   0.884
     u_core.u_memsys.u_dcache.u_refill.q[15]$_DFFE_PN0P_ -> u_core.u_memsys.u_dcache.u_fault.q_parity[2]$_DFF_PN0_/D

The window of each refill register into its own parity and into the fault record's parity was
taken from two further runs of the script, each with a case file that narrowed the predicted-parity
destination to those flops. The case files were not kept.

================================ ================ ============ ============
Refill register                  Destination      S5 (ns)      Load on
                                                               change (ns)
================================ ================ ============ ============
``u_dcache.u_refill``            own parity       0.830        0.464
``u_dcache.u_refill``            fault record     0.668        0.655
``u_dcache.u_refill``            array address    0.260        0.265
``u_dcache.u_refill``            tag write data   0.223        0.123
``u_icache.u_refill``            own parity       0.691        0.482
``u_icache.u_refill``            fault record     0.798        0.626
``u_icache.u_refill``            array address    -0.026       0.020
``u_icache.u_refill``            tag write data   0.346        0.249
================================ ================ ============ ============

================================ ============================== ==============================
Unit                             S5, widest (ns)                Load on change, widest (ns)
================================ ============================== ==============================
``u_memsys.u_dcache``            0.830 (9.7%), ``u_refill``     0.655 (7.7%), ``u_refill``
``u_memsys.u_icache``            0.798 (9.3%), ``u_refill``     0.632 (7.4%), ``u_fault``
``u_cpu.u_execute.u_muldiv``     0.569 (6.7%), ``u_operand``    0.568 (6.6%), ``u_operand``
``u_cpu.u_execute``              0.475 (5.6%), ``u_operand_a``  0.446 (5.2%), ``u_operand_b``
``u_cpu.u_fetch``                0.076 (0.9%), ``u_id_state``   0.048 (0.6%), ``u_id_instr``
``u_cpu.u_memory``               none (-0.068)                  none (-0.028)
================================ ============================== ==============================

The script counts a path whatever the enable, so the refill registers keep a static window. The
path into their own parity is live only in a cycle in which the register loads, and only for the
fields that it keeps then. The path into the fault record is live only in the last fill cycle, and
the refill register then keeps the upset with its old parity, so it is flagged and recovery drops
the record. Part of the change in the other registers and in the fault record paths comes from the
new placement rather than from the RTL, since the two layouts differ throughout. By destination
the widest windows are 0.655 ns into predicted parity, 0.265 ns at the array address pins, 0.249 ns
at the tag write data, 0.095 ns at the store lookup and none at the commit entry (-0.706 ns).

Two runs of the upset bench, ``refill_upset`` with ``dcache_late`` and ``icache_late``, invert a
set bit of a refill register while it waits for a fill word and keep its error flop clear over
that edge, as a late upset would. Both pass, with one recovery each. On the RTL of S5 both fail::

   BENCH FAIL refill_upset: err pin did not rise after an upset of the dcache_late refill control
   during the fill of line 0880 (at 10253.3 ns, cycle 1199, 16 writes checked, reference pc 00000140)

A copy of the changed RTL without the load after an error failed the recovery run of the upset
bench, whose injections reach every group register::

   BENCH FAIL recovery: err pin still high after writing 1 to STATUS.ERR (at 234843.5 ns,
   cycle 27473, 1 writes checked, reference pc 00000044)

Synthesis gives 30,623 cells against 30,701 for the RTL of S5, since the hold muxes go into
enabled flops. The flow's own report of the final stage gives +0.200 ns setup at the slow corner
and +0.105 ns hold at the fast corner, against +0.226 ns and +0.107 ns for the RTL of S5. The
sign-off was not run on the new layout.

Carried fields of the pipeline
------------------------------

Four runs of the upset bench (``pipeline_upset``) invert one bit of a carried field of an AUIPC that
writes x27, on the net into the register that carries the field, late in the cycle in which that
register loads and after the source's check has settled. Each run takes about 3 s.

====================== ================================= =================== ===================
Run                    Field                             Recovery (cycles)   Carry replaced by
                                                                             prediction
====================== ================================= =================== ===================
``cpu_pc_carried``     PC bit 4, ID to EX                28                  fails
``cpu_rd_carried``     destination bit 3, EX to MEM      10                  fails
``cpu_result_carried`` result bit 4, MEM to WB           10                  fails
``cpu_commit_carried`` result bit 4, WB to C1            10                  fails
====================== ================================= =================== ===================

Each passes with one recovery and the reference model's results. In copies of the RTL in which the
carrying register predicts its parity (for C1, takes parity predicted from the value that WB hands
on), each fails at the signature store, for example::

   BENCH FAIL pipeline_upset: write of 12345044 to word 03800, expected 12345054 (store at pc
   00000070) (at 6680.3 ns, cycle 782, 2 writes checked, reference pc 00000074)

The destination case fails with ``write of 11111111``, the old value of x27. The operands and the
immediate from ID to EX are predicted, not carried, so they have no such case.

Run S6
------

``make upset-window`` on the final layout of run S6, with the refill registers loaded on change,
the protected control state and the later bus pin launch, printed ``FIGURE upset_window_ns
0.775``, 9.1 % of the cycle, from the I-cache's refill register into predicted parity (0.668 ns
with library delays alone). The placement of S6 differs from the rebuild above throughout, and its
widest windows are again the refill registers' static paths, which the script counts whatever the
enable.

================================ ==============================
Unit                             S6, widest (ns)
================================ ==============================
``u_memsys.u_icache``            0.775 (9.1%), ``u_refill``
``u_memsys.u_dcache``            0.632 (7.4%), ``u_refill``
``u_cpu.u_execute.u_muldiv``     0.507 (5.9%), ``u_accum``
``u_cpu.u_execute``              0.357 (4.2%), ``u_control``
``u_cpu.u_fetch``                none (-0.047)
``u_cpu.u_memory``               none (-0.124)
================================ ==============================

Run S7
------

Run S7 differs from S6 only in the clock tree's padding around the trunk buffers, which moved the
placement throughout. ``make upset-window`` on its final layout printed ``FIGURE upset_window_ns
0.793``, 9.3 % of the cycle, again from the I-cache's refill register into predicted parity
(0.697 ns with library delays alone). S7 is the layout of release 1.0.

================================ ==============================
Unit                             S7, widest (ns)
================================ ==============================
``u_memsys.u_icache``            0.793 (9.3%), ``u_refill``
``u_memsys.u_dcache``            0.668 (7.8%), ``u_refill``
``u_cpu.u_execute.u_muldiv``     0.445 (5.2%), ``u_accum``
``u_cpu.u_execute``              0.381 (4.5%), ``u_control``
``u_cpu.u_fetch``                0.022 (0.3%), ``u_id_instr``
``u_cpu.u_memory``               none (-0.109)
================================ ==============================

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
  upset was simulated with delays. The late refill cases of the upset bench stand in for a late
  upset by holding the error flop clear over one edge.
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
