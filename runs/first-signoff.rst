First full pass to GDS
======================

The whole flow, from synthesis through the clock tree, routing, the repair round, the final
database and the GDS with seal ring and fill, ran with ``make gds`` and then the whole sign-off
with ``signoff run signoff/puffin.toml``, on all three modes at the slow, typical and fast
corners.

Run S1
------

The layout of S1 was made before the flow extracted the slow corner at maximum RC. The router's
own report gave a worst setup slack of +0.007 ns at the slow corner and a worst hold slack of
+0.106 ns at the fast one, with no router violation, no antenna violation and 38,163 cells at
51.87 % utilization. The sign-off run was stopped after 55 minutes, while the DRC's extra rules
were still running, so drc, rtl, gatesim, goals, faults and record have no verdict from it.

Checks that passed: lock, design, size, structure, equiv, antenna, grid, parasitics, corners,
bench, routing, power, coverage, placement, exceptions, clocks, constrained, ir, lvs, macros and
mutants. Checks that failed:

- slack: ``setup/func/slow_1p08V_125C: -0.36314 ns``, from ``u_core.u_memsys.u_dcache.u_wb.q[18]``
  to the predicted parity of ``u_core.u_cpu.u_execute.u_operand_a``; 16 of 11,123 endpoints
  miss, by 1.624 ns in all.
- electrical: ``capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad
  1.029e+04 fF (at most 1e+04)``, and the same at every mode and corner.
- sdc: ``input_delay/func: spi_cs_n, spi_mosi: [1.152, 21.15] ns against the pin edge``, and the
  scan ports alike in shift and capture.
- crossings: ``4 crossings with no [[crossing]] entry: bus_data[3] (asynchronous) to
  u_core.u_memsys.u_bus.read_q[3]``.

Causes and fixes:

- The flow repaired the routed design on nominal RC, while the sign-off times the slow corner at
  the maximum RC, 1.12 times the nominal capacitance. The flow now extracts the slow corner with
  a copy of the rules scaled the same way, and the router's own slack at the slow corner became
  +0.130 ns on the next build.
- The SPI and scan ports stand at pads, where the sign-off measures port budgets from the clock
  pin's own edge. Their delays named the mean arrival at the registers, which added the
  insertion delay (1.152 ns at spi_sck and 1.805 ns at clk). They now name the clock directly.
- The only exception on ``bus_data`` cuts the scan data pins of the chain heads, and that makes
  the search take ``bus_data[3:0]`` for asynchronous. The crossing is listed with that reason.
- The kit's bidirectional pads are characterized up to 10 pF, and the specification's 10 pF board
  load plus the pad's own 0.27 pF input lies 2.9 % past the tables. No bidirectional pad of the
  kit is characterized further, so the item stays open.

Run S2
------

S2 is the whole sign-off of the layout that the committed flow builds, with the kit's extra DRC
rules left out (they had run for over an hour in S1 without an end). The router's own figures
at the slow corner, now on maximum RC, were +0.130 ns setup, and +0.107 ns hold at the fast one.
The verdict was ``SIGNOFF FAIL puffin (not signed off): 26 passed; failed: drc, slack,
electrical``, and its figures are in ``runs/signoff.csv``.

============================== ====================================================
Figure                         Value
============================== ====================================================
setup slack, every mode        +0.118 ns (func, slow corner)
hold slack, functional mode    +0.118 ns (fast corner)
hold slack, shift and capture  -1.442 ns (slow corner), 43 test inputs
power at the workload          76.84 mW (typical corner)
cells after synthesis          30,546
standard-cell area             627,568 um2
wire length                    4,084,280 um
gatesim, rtl, lvs, ir          pass
coverage, mutants              pass; mutants 30 of 30 and 18 of 20 in control logic
============================== ====================================================

The failures, each with its row in the pending list:

- slack: ``hold/shift/slow_1p08V_125C: -1.4417 ns (at least 0), bus_data[2] to
  u_core.u_memsys.u_bus.u_data_oe.copy2_q[31]$_DFF_PN0_/SCD; 43 of 11118 endpoints miss``, and
  the same in capture. With the tester's budget counted from the clk pin's own edge, scan data
  may change 1.8 ns before the chain heads' clock arrives, and the flow repairs hold in
  functional mode only.
- electrical: the 39 bidirectional bus pads, as in S1.
- drc: ``rule/metal1_filler_Offgrid: 1660``, ``metal3: 3972``, ``metal4: 3692``, ``metal5:
  3972``, all fill shapes off the 5 nm grid in the tiles by the north-east corner of the core.

The project's own checks on the same layout (``make own-checks``): scan shift, BIST on the
netlist, clock skew 0.233 ns and insertion 1.301 ns, the trunk rule on 18 nets, idle ratio
1.2 %, static IR drop 0.33 % and EM at 5.3 % of the DC limit all pass. The four-state run of
the final netlist fails, with ``err`` unknown from 2,615.7 ns, while the same run of the RTL is
clean.

Next steps: hold repair of the test inputs in the shift mode's constraints, fill shapes
snapped to the grid, and the bidirectional pads' load.

Run S3
------

The layout of S3 adds two flow changes to S2: the repair round on the routed design times the
shift and capture modes as extra scenes, and the fill snaps every shape to the 5 nm grid. The
whole sign-off ended ``SIGNOFF FAIL puffin (not signed off): 28 passed; failed: record; open:
electrical``; the record check failed only because the hold figure moved from -1.442 to
+0.059 ns, and ``runs/signoff.csv`` was renewed with ``--only slack --record``.

============================== =================== ===================
Figure                         S2                  S3
============================== =================== ===================
setup slack                    +0.118 ns           +0.118 ns
hold slack, every mode         -1.442 ns           +0.059 ns
DRC markers                    13,296              0
standard-cell area             627,568 um2         631,703 um2
============================== =================== ===================

The project's own checks gave the same figures as on S2, and the four-state run of the final
netlist still fails. The kit's extra DRC rules were not run on S3.
