Release 1.1 sign-off
====================

Two whole sign-offs were run on the functional ECO of release 1.1, each with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout in an empty build folder, which rebuilds
release 1.0 from its commit, patches it and runs the sign-off, the own checks and the views. S8
failed, and S9, after the fixes, gave SIGNOFF OPEN with only the bus pads' board load open. The
release run on S9 gave SIGNOFF FAIL on that item alone.

Not run on release 1.1: the kit's extra DRC rules (``make drc-extra``), the stricter antenna deck
(``make antenna-strict``) and the late-upset window (``make upset-window``). Release 1.0 passed the
first two, and its window is in the run record Upset window.

Run S8
------

S8 ran commit c59f224, whose ECO is that of development run E7 (run record Functional ECO of
release 1.1). It built the same final DEF as E7 and took 63 min. It gave SIGNOFF FAIL with 28
checks passed, and three results beyond the open board load failed::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_resets.u_mux_bus_rst_n.u_cell/X 66 (at most 8)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_regs.u_bus_error_addr.copy2_q[9]$_DFF_PN0_/D 2.912 ns (at most 2.507), ...
   FAIL trunk_rule: 2 of 14 trunk nets below double width and spacing: clknet_leaf_3__00485_ (5 narrow wires, such as 0.200 x 12.800 um on Metal4), clknet_leaf_2__00485_ (1 narrow wire, such as 0.200 x 14.310 um on Metal5)
   FAIL views_spef: slow_1p08V_125C: puffin_top_slow_1p08V_125C.spef leaves 9 drivers unannotated and 0 in part

The causes and the fixes in ``flow/functional_eco.tcl``:

- The 63 new report registers took the bus unit's reset straight from its reset mux, which had
  fed a buffer tree of three loads. The repair round now starts with a design repair, which splits
  such nets and mends the slew of the copied cones' long wires.
- Each new register entered its chain right behind a released register, on that register's own
  output. Where the release had hold buffers before the next register's scan input, those buffers
  were left driving nothing (9 nets without a load, which the SPEF view could not annotate). A new
  register now takes the scan input net of the register that came next, behind its hold buffers.
- The two trunks of the core clock that failed have their buffers and clock gates in the 20 um
  gaps between the CPU's three copy regions. Cells that started inside a region had been moved to
  its nearest edge, often into those gaps, and the router reached the trunk pins with single-width
  taper. A unit's three regions now count as one block, so such cells leave the block, and the
  buffers and clock gates on trunks keep the tree stage's 4 sites of padding while new cells are
  placed.

Development runs E10 to E13 tried these fixes one at a time (run record Functional ECO of release
1.1). E10 passed the electrical check but for the open board load, and the trunk check still
failed on two core clock trunks (tapers of 14.9 and 6.5 um on Metal4, at pins in the gaps). E11,
with the joined regions, failed it on one trunk that the grid patch had unrouted, and E13, whose
grid patch leaves the trunks' wires alone, passed it.

Run S9
------

S9 ran commit 51ab1f9, whose ECO is that of E13, and built the same final DEF as E13. It took
64 min 13 s: the rebuild of release 1.0 about 6 min, synthesis and the ECO 3, the final stage and
GDS 7, the sign-off command 36, the own checks 10 and the views 3. A CI run shared the machine for
its first 10 minutes::

   PASS  frozen       6 of 6 items passed, ...
           note: placement: frozen.except allows 160 changes
           note: clock_tree: frozen.except allows 124 changes
   OPEN  electrical   19 of 28 items passed, 826 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   every view read back

The only failing items are the capacitance items of the bus data and check bit pads, which
``signoff/pending`` lists. The frozen check found 398 cells added, 160 removed, none resized or
moved and 3,014 nets rerouted. Equivalence with the resynthesized netlist and the RTL check
passed, as did DRC (591 rules with density, 0 markers), LVS, antennas and routing (0 opens,
shorts or violations on 44,221 nets). The flow's own wiring check reports one loop, on Metal1 of
the new leaf net ``eco_tree_net_22`` at (1371.84, 1404.90) um; it is no open or short, and the
sign-off's routing and LVS checks pass with it.

Worst slack of the sign-off's extraction (ns), setup and hold, with run S7 of release 1.0 in
brackets:

======== ================= ================= ================= ================= ================= =================
Mode     slow setup        slow hold         typ setup         typ hold          fast setup        fast hold
======== ================= ================= ================= ================= ================= =================
func     +0.102 (+0.195)   +0.375 (+0.455)   +1.039 (+1.058)   +0.213 (+0.259)   +1.538 (+1.556)   +0.117 (+0.130)
shift    +0.622 (+0.628)   +0.375 (+0.455)   +3.653 (+3.657)   +0.213 (+0.259)   +5.194 (+5.198)   +0.117 (+0.130)
capture  +0.622 (+0.628)   +0.375 (+0.455)   +3.653 (+3.657)   +0.213 (+0.259)   +5.194 (+5.198)   +0.117 (+0.130)
======== ================= ================= ================= ================= ================= =================

The worst paths of S9::

   recovery/func/slow_1p08V_125C 0.10154 ns, u_core.u_resets.u_sync_cpu.copy0_q[1]$_DFF_PN0_/Q to u_core.u_cpu.u_commit.u_c2.copy1_q[53]$_DFF_PN0_/RESET_B
   setup/func/slow_1p08V_125C 0.17533 ns, u_core.u_cpu.u_memory.u_wb_data.q[35]$_DFFE_PN0P_/Q to u_core.u_cpu.u_memory.u_wb_data.error$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C 0.11702 ns, u_core.u_resets.u_sync_bus.copy0_q[0]$_DFF_PN0_/Q to u_core.u_cpu.u_csr.u_mcycle.copy0_q[54]$_DFF_PN0_/SCD

The slow-corner figure of functional mode is the reset release from a copy of the CPU
synchronizer through its vote and the reset tree into the commit stage, which the vote lengthened.
The worst data path is the WB data group's parity check, 0.02 ns short of release 1.0's. The worst
hold path runs from a new synchronizer flop into the scan input of the flop that follows it in
its chain.

============================ ==================================================== ============
Check, run S9                Figure                                               Result
============================ ==================================================== ============
scan shift                   4 chains of 1,320, 1,392, 1,329 and 1,329 flops      pass
four-state control outputs   none unknown after reset, RTL and netlist            pass
BIST on the netlist          result 0 on clean arrays, 20 with a stuck bit        pass
clock tree                   skew 0.326 ns, insertion 2.024 ns (core_clk)         pass
trunk rule                   14 trunk nets at double width and spacing            pass
idle ratio                   0.816 mW in WFI, 2.6 % of 31.84 mW                   pass
static IR drop, peak         0.67 % (VSS, BIST scaled to the peak)                pass
supply EM, peak              6.7 % of the DC limit (VDD)                          pass
views                        GDS, LEF, Liberty and SPEF at three corners,         pass
                             netlists, SDC of three modes, each read back
============================ ==================================================== ============

The layout has 43,713 cells at 54.36 % utilization and 703,031 um2 of standard cells, 239 more
cells than S7. The sign-off's own power figure is 79.5 mW at the workload, 13.5 mW of it in the
pads.

Release run
-----------

The release run took S9's build from its clean checkout, with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S9's build> -j 8

It took 33 min 12 s and gave::

   FAIL  electrical   19 of 28 items passed, 863 s
           fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.029e+04 fF (at most 1e+04) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

A release allows no open item, so the capacitance items of the three modes at the three corners
fail, the same nine as in the release run of release 1.0, and nothing else fails. The record check
compared the figures with ``runs/signoff.csv`` as S9 had written it, and passed.

Upsets on release 1.0
---------------------

``make upset-bench-release-1.0`` runs the 22 new upset runs on the RTL of commit 28f365c, with the
bench pointed at its single flops. Each must fail there, and each did (continuous integration runs
it on every commit)::

   fails on 1.0 as it must: root_sync_copy0_first: control_upset: chip reset after the upset of root_sync_copy0_first (at 20964.0 ns, ...)
   fails on 1.0 as it must: bus_sync_copy0_second: control_upset: bus unit reset after the upset of bus_sync_copy0_second (at 20959.7 ns, ...)
   fails on 1.0 as it must: cpu_sync_copy2_first: control_upset: CPU reset after the upset of cpu_sync_copy2_first (at 20964.0 ns, ...)
   fails on 1.0 as it must: report_corrected: control_upset: BUS_CORRECTED at the program's request: SPI register 0d reads 00000000, expected 00000001 (...)
   fails on 1.0 as it must: report_uncorrectable: control_upset: BUS_UNCORRECTABLE at the program's request: SPI register 0e reads 00000001, expected 00000002 (...)
   fails on 1.0 as it must: report_error_set: control_upset: bus error raised after the upset of report_error_set (at 17416.5 ns, ...)
   fails on 1.0 as it must: report_addr: control_upset: write of 80004000 to word 02400, expected 80004040 (store at pc 0000009c) (...)

On the RTL of release 1.1 all 47 upset runs pass (``make upset-bench``).
