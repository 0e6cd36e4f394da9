Release 2.4 sign-off
====================

Run S16 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
510d1f9 in an empty build folder. It took 28 min 31 s with the project's own checks and views,
the rebuild of release 2.2's final layout for the frozen check among them. Its final DEF equals
byte for byte that of development run D2.

Cause
-----

In release 2.3 a fall of ``rst_n`` cleared the bus unit's registers at once, through the reset
synchronizers' asynchronous clears and ``hold_rst_n = rst_n && !hold_q``, while the pin registers
kept loading from them at each pin edge until the late pin reset three core edges later. The store
buffer, the refill requests and the CPU reset bit, which choose what the bus unit loads, were
cleared at once as well. The clears reach the registers one by one along their trees, at times
unrelated to ``clk``. ``make reset-window`` on S15 timed them as arcs: the fall reached the strobe
sources 7.75 to 12.06 ns later at the slow corner and the other pin sources 7.49 to 13.30 ns
later. A pin edge inside that spread took some sources cleared and some not, so the SRAM could
write a word at address 0 or at a mixed address, and a pin edge before it put the next transfer on
the pins, which the late pin reset then cleared 1 ns after the SRAM's edge. No simulation without
delays reaches either case.

Fix
---

Commit 6700ccb takes the fall into the chip only through the root synchronizer and a five-stage
chain behind it (``u_resets.u_root_late``), whose stages are clocked by ``clk``. From the edge after
the second stage falls, ``bus_stop`` forces every pin register's input to its reset value, so the
choice between a whole transfer and idle is made at one pin edge, by a signal timed against
``clk``. The fifth stage then clears the core, bus and CPU domains, the divider and the pin
registers, which by then hold their reset values, so no clear can reach a pin. The stop covers
stages 1 to 4, so it lasts until the clear and ends with its release. ``rst_n`` still clears the
SPI port at once, since ``spi_sck`` runs only in a frame.

The fault bench's new run ``pin_reset_delays`` drops ``rst_n`` 1 to 8 ns ahead of a pin edge at
which a write starts, on copies of the RTL whose clears carry delays from S15's spreads. On release
2.3's RTL every one of its 10 runs fails (``make fault-bench-delays-release-2.3``)::

   pin_reset_delays: strobes changed to cs_n 1 we_n 1 oe_n 1 1.000 ns after the last bus_clk rise (4449.234 ns) instead of 8.548 ns, 1.000 ns after the core edge at 4449.234 ns, as the late pin reset arrives
   pin_reset_delays: write strobes at the pin edge 4.501 ns after rst_n fell with bus_addr 00000 and data pins zzzzzzzzzz, not a whole write
   pin_reset_delays: idle strobes at the pin edge 4.501 ns after rst_n fell with the data pins driven (5900100001)

and on the new RTL all 10 pass (``make fault-bench-delays``).

Development runs
----------------

D1 laid out the RTL of 6700ccb with this flow at its routed hold margin of 0.15 ns and ran the
whole sign-off: every check passed but the board load and the run record (the excepted endpoints
moved from 10,865 to 10,919 against the recorded figures), with setup +0.228 ns and hold
+0.099 ns. That hold path is a scan shift path from ``u_regs.u_inject`` to ``u_cpu.u_csr.u_mtvec``
across two clock gates, 53 ps below the flow's own figure of +0.152 ns and under the flow's target
of +0.10 ns. D2 raised the routed hold margin to 0.18 ns and was timed by the sign-off with
``--only slack,power``: hold +0.136 ns, setup +0.229 ns and power 59.946 mW against D1's 59.923
mW, with 40,548 cells in place of 40,059. S16 ran D2's settings from a clean checkout.

Run S16
-------

::

   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    13 of 13 items passed, 90 s
   PASS  frozen       3 of 3 items passed, 162 s
   PASS  bench        15 of 15 items passed, 249 s
   OPEN  electrical   19 of 28 items passed, 363 s
   PASS  slack        57 of 57 items passed, 372 s
   PASS  power        3 of 3 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 931 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  lvs          26 of 26 items passed, 1158 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   PASS xprop: RTL and netlist
   PASS power_per_access: 71.605 mW (limit 73.0 mW)
   every view read back

The other 17 checks passed as well, and every own check passed. The failing lines of the
electrical check are the same nine capacitance items as in runs S14 and S15, 39 pins each, the
pads of ``bus_data`` and ``bus_ecc`` at 10.28 to 10.29 pF. The pending reason that S16 printed
names runs S14 and S15, and the row was updated afterwards. The frozen check found 0 changes of
pins, pin order and outline.

Figures against release 2.3
---------------------------

============================ ================== ==================
Figure                       S16 (release 2.4)  S15 (release 2.3)
============================ ================== ==================
setup slack, every mode      +0.228630 ns       +0.166585 ns
hold slack, every mode       +0.135613 ns       +0.128635 ns
power, sign-off's figure     59.9459 mW         59.7997 mW
power by energy per access   71.605 mW          71.459 mW
throughput, recovery         1000, 42 cycles    1000, 42 cycles
workload start               21,340 ns          21,297 ns
cells placed, area           40,548, 700,834    40,018, 695,044
wire length                  4.36976 m          4.29668 m
cells after synthesis        29,416             29,746
clock skew, insertion        0.348, 2.345 ns    0.345, 2.343 ns
static IR drop, EM           0.69 %, 7.4 %      0.73 %, 7.4 %
idle ratio                   3.3 %              2.7 %
mutants, all and control     28/30, 18/20       28/30, 18/20
============================ ================== ==================

The workload starts 43 ns, five core cycles, later, since the chain adds five edges to the release.
The mutant survivors are those of S15 (1, 5, 96 and 105). The worst setup path is from
``u_cpu.u_execute.u_control`` to the parity of ``u_cpu.u_execute.u_operand_a``.

Reset window
------------

``make reset-window`` on S16's extraction, with the clears timed as arcs::

   FIGURE slow_1p08V_125C root_reached 6 endpoints, 2.036 to 4.160 ns after the fall
   FIGURE slow_1p08V_125C chain_reached 3 endpoints, 4.411 to 5.307 ns after the fall
   FIGURE slow_1p08V_125C spi_reached 32 endpoints, 1.412 to 9.176 ns after the fall
   FIGURE slow_1p08V_125C registers_reached 222 endpoints, 3.050 to 7.701 ns after the fall
   FIGURE slow_1p08V_125C test_reached 6 endpoints, 1.633 to 3.735 ns after the fall
   FIGURE slow_1p08V_125C fall_to_chain_ns 5.307
   FIGURE slow_1p08V_125C stop_setup_slack_ns 0.682
   FIGURE slow_1p08V_125C stop_hold_slack_ns 1.644
   FIGURE fast_1p32V_m40C fall_to_chain_ns 2.548
   FIGURE fast_1p32V_m40C stop_setup_slack_ns 5.511
   FIGURE fast_1p32V_m40C stop_hold_slack_ns 0.565

No register of the bus unit, the memory system, the CPU or the clock unit is reached between clock
edges. The ``registers`` group is the control and status registers that load the SPI port's
received word, which ``rst_n`` clears at once. They load it only on a request taken through a
synchronizer, so a write request that the core domain takes within a core period of the fall can
load such a register with the word or with zeros, at one clock edge, and the chain clears it at the
fifth. The ``test`` group is the reset muxes' test inputs, which case analysis blocks in
functional mode. Scan data inputs and antenna diodes are left out. The fall reaches the chain's
first stage 5.307 ns after it at the slow corner, inside a core period less 0.5 ns, so the pins are
idle by the sixth core edge after the fall. On S15's database the check fails, as it must (``the
fall of rst_n reaches 5369 registers or ports outside ...``, and no pin register input is timed
from the chain), and with ``RESET_CLEAR_ARCS=0`` on S16 it fails too (``the fall of rst_n does not
reach the chain group``).

Release run
-----------

The release run took S16's build from S16's own checkout, with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S16's build> -j 8

It took 17 min 49 s and gave::

   PASS  frozen       3 of 3 items passed, 122 s
   FAIL  electrical   19 of 28 items passed, 212 s
   PASS  slack        57 of 57 items passed, 214 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  lvs          26 of 26 items passed, 1064 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults

A release allows no open item, so the board load fails it, as for releases 2.0 to 2.3, and the
other checks pass, the record against S16's renewed figures among them. That checkout has no lock
folder beside it, so its lock check was not applicable; ``signoff run --only lock`` from the
repository's own folder on the same build passed (``PASS  lock  3 of 3 items passed``).

Other runs on S16
-----------------

``make antenna-strict`` finds no marker on S16's GDS (``antenna_strict: 0 markers on 0 gates``).
``make upset-window`` gives 0.655 ns, 7.7 % of the cycle, from ``u_core.u_memsys.u_dcache.u_refill``
to predicted parity (0.570 ns with library delays alone). ``make bus-pin-timing`` gives the figures
of the integration notes, section External memory bus. The kit's extra DRC rules (``make drc-extra``, two threads) pass on it::

   PASS  drc          3 of 3 items passed, 3573 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density and found no marker outside the kit's black boxes, with the
same 1,129 markers inside the pads as in every release.

Function
--------

The top-level testbench's resets run passes with the locked copy that reads the strobes six core
clock cycles after ``rst_n`` falls. ``make fault-bench`` passes its 45 runs, ``make
fault-bench-release-2.1`` and ``make fault-bench-release-2.2`` fail as they must, and ``make
fault-bench-reset-bad-inputs`` fails on a stop one edge late, a chain one stage longer and data
pins that the stop leaves driven. ``make upset-bench`` passes its 134 runs, 45 of them on the
chain, and ``make upset-bench-late-bad-inputs`` fails on its 21 cases. Not seen failing on a bad
input: the strobe check from the third core edge in ``pin_reset_stores``, the end-of-trial
comparison of the SRAM with the reference memory (seen failing only on a bench copy that is not
kept), and an untimed release of the chain (a copy that releases on the root synchronizer alone
passes every run). The delayed copies add no delay to the root synchronizer. With 3 ns there,
falls 1 and 2 ns ahead of a pin edge give a last ``bus_clk`` rise 43.74 ns after the fall, after
the fifth core edge but within six core clock cycles, with every transfer whole.
