Release 2.1 sign-off
====================

Run S13 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
ce08c01 in an empty build folder. It synthesizes the RTL of release 2.1, lays it out from the
floorplan on, builds the GDS, rebuilds the final layout of release 2.0 from its commit for the
frozen check (``-j2`` lets that rebuild run beside the layout), and runs the sign-off, the own
checks and the views. The release run on S13's build follows. The kit's extra DRC rules, the
stricter antenna deck and the upset window ran on the build of development run L11, whose final
DEF equals S13's (section Checks not in the sign-off run).

Run S13
-------

S13 ran commit ce08c01 and took 57 min 53 s: synthesis and the layout 5 min, beside the rebuild
of release 2.0 from its commit in 4 min, the GDS 7, the sign-off command 36, the own checks 8 and
the views 2. The kit's extra DRC rules and the stricter antenna deck of L14a shared the machine::

   PASS  frozen       3 of 3 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  bench        15 of 15 items passed, 571 s
   OPEN  electrical   19 of 28 items passed, 875 s
   PASS  slack        57 of 57 items passed, 893 s
   PASS  power        3 of 3 items passed, 1027 s
   PASS  coverage     3 of 3 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  rtl          7 of 7 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  lvs          26 of 26 items passed, 2136 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN puffin (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   own checks passed
   PASS enable_pin_timing: every I-cache enable pin has at least 1.0 ns of setup slack at the slow corner
   PASS power_per_access: 71.177 mW (limit 73.0 mW)
   every view read back

The open items are the capacitance items of the bus data and check bit pads, as in every release,
listed in ``signoff/pending``. Equivalence with the netlist of synthesis and the RTL check passed,
as did DRC (591 rules with density, 0 markers), LVS, antennas and routing (0 opens, shorts or
router violations on 40,851 signal nets). The goals item judged the power at 59.528 mW against the
limit of 73.0 mW, with the throughput of 1000 per mille and the recovery of 42 cycles. The lock
check has nothing to compare in a clean checkout, as in S11. The layout has 40,341 cells at
54.03 % utilization and 693,689 um2 of standard cells (S11: 39,683 cells and 679,359 um2), and
synthesis gave 29,217 cells (S11: 29,052).

S13's final DEF equals L14a's byte for byte, and its GDS equals L14a's on every layer (``make
gds-compare``, ``PASS gds_compare: 20 device layers equal, no wire changed, no fill changed``).
The rebuild of release 2.0 equals S11's final DEF byte for byte.

The frozen check compared S13's final DEF with the final DEF of release 2.0, rebuilt from commit
4b661a9 by ``make release-2.0``::

   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes

so the package and the board see the chip of releases 1.2 and 2.0.

Development runs
----------------

L4 to L14 were laid out on the floorplan, grid, reset tree and chain balance of release 2.0 and
judged by the sign-off's own slack and power, except L7, L9, L10, L13 and L14b, which were judged
by the flow's final report. S12 was the first clean record. Power is the sign-off's figure and the power by energy per access
(``make power-per-access`` on the run's own sign-off output).

==== ======================================= ========= ========= ==========================================
Run  Change                                  Setup     Hold      Result
==== ======================================= ========= ========= ==========================================
L4   tag hold and way memo                   +0.205    +0.101    61.46 mW, 73.109 mW per access: over
L5   L4, clock gates, hold margin 0.12 ns    +0.167    +0.115    59.08 mW, 70.724 mW; setup below 0.20
L6   L5, BIST compare in nibbles             +0.180    +0.137    60.11 mW, 71.763 mW; tag enable 0.843 ns,
                                                                 5 narrow trunks
L7   L6, routed setup margin 0.25 ns         +0.245    +0.150    flow's report; 5 narrow trunks
L8   L7, enable budget timed, trunks first   +0.233    +0.125    59.42 mW, 71.068 mW; enable 1.539 ns;
                                                                 2 narrow trunks, 2 loops of wire
L9   L8, five trunk rounds, loops rerouted   +0.213    +0.155    flow's report; 2 narrow trunks, no loop
L10  L9's routed database, nets beside       +0.213    +0.155    flow's report; 1 narrow trunk
     narrow trunks routed again
L11  L10, trunks on Metal3 to Metal5         +0.238    +0.108    58.97 mW, 70.620 mW; enable 1.442 ns;
                                                                 no narrow trunk, no loop
S12  L11 from a clean checkout               +0.238    +0.108    same final DEF as L11; failed the RTL
                                                                 check and three slew items
L13  S12, RTL fix, slew and load margin of   +0.096    +0.152    flow's report; setup far below 0.20
     10 % before routing
L14a S12, RTL fix, that margin in the        +0.196    +0.125    59.53 mW, 71.177 mW; enable 1.460 ns;
     routed repair                                               every other check as S13
L14b S12, RTL fix, that margin on the        +0.225    +0.152    flow's report; a narrow trunk left
     global route's repair
==== ======================================= ========= ========= ==========================================

L4 carried the plan's RTL alone and drew 73.109 mW by energy per access, 0.109 mW over the limit,
although the I-cache's tag reads fell from 0.449 to 0.297 a cycle and way 1's likewise. The
workload leaves about 280 flops that are loaded only now and then on the free clock of their unit:
the two store buffer entries with their check bits (134 flops, written by a retired store), the
seven event counters (112) and the SPI read snapshot (32). In S11 they drew 1.34 mW. Each set now
has its own clock gate with the scan test enable, and L5 drew 70.724 mW per access. None of them is
a parity group, a voter or a triplicated register. A tag hold or way memo for the D-cache, the
plan's third measure, was not tried: its address comes from the EX adder and reaches the arrays'
address pins with 0.90 to 1.49 ns of setup slack in S11, and the enable pins of its arrays kept
only 0.95 to 1.36 ns, so a match on that address could not join the enables.

L5's worst setup paths ran from the 512x64 arrays' outputs (6.8 ns after the clock at the slow
corner) through the byte-wide BIST compare of the array wrappers, +0.167 ns on D-cache way 0. The
compare now covers four bits a flop (L6: D-cache way 0 +0.244 ns), and the routed repair keeps a
setup margin of 0.25 ns, since the sign-off read these paths about 20 ps below the flow (L6: flow
+0.199, sign-off +0.180 ns, then on the checkpoint array's compare).

In L6 the sign-off's setup passed on the I-cache tag array's ``A_MEN``, but the own check found
0.843 ns against the budget of 1.0 ns: the path from a register file word through its read parity
check and ID's stall term ended in an inverter driving 84 fF and a buffer on the way to the array.
The budget is the specification's, not a constraint of the sign-off, so the flow did not time it.
The flow now sets a maximum delay without clock latency into the twelve enable pins, 0.2 ns inside
the budget, and its repairs keep it (L8: 1.539 ns, L11: 1.442 ns).

The routed repair widens clock trunks that the router left at single width beyond a pin's taper
(section Clock tree). In L6 and L7 five trunk nets of the commit gate's tree kept single-width
Metal2 of up to 15.7 um away from any pin through three rounds. Routing them first (L8), more
rounds (L9) and another seed of the router (tried by hand on L9's database) left one or two of
them, in a cluster of clock buffers at (1,115, 1,306) um whose pins and other nets took the room.
Routing again the nets with wire beside a narrow segment (L10) cleared that one and left another on
Metal2 at (1,382, 1,356) um. Trunks now route on Metal3 to Metal5, with their pin stubs below, and
L11 ended with none. L8 also left two repair nets with a loop of wire on Metal1 along a pin's bar;
such nets are now routed again with their vias inside Metal1 pins, as the metal-only ECO of
release 1.2 does.

The hold margin before routing went from 0.10 to 0.12 ns, because L4 left scan shift paths at
+0.101 ns at the fast corner against the target of 0.10 ns.

S12, the first clean record, built L11's final DEF byte for byte and passed every check but two,
so its verdict was SIGNOFF FAIL. The RTL check stopped on a memory cell: the store buffer's entry
array, written from the two entries' gated clocks, reads as a memory in synthesis, which the check
cannot map::

   ERROR rtl          0 of 1 items passed, 270 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

Each entry and each event counter now holds its register inside its own generate block. The
electrical check failed seven pins at the slow corner, the buffers of the ``test_mode`` net into
the unit clock gates' test enables, by up to 23 ps, which the flow's own figures had held within
the limit::

   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_clocks.u_gate_exec.u_cell/SCE 2.531 ns (at most 2.507), max_cap17802/A 2.519 ns (at most 2.507)

The ten new clock gates load that net. The routed repair now ends with a slew and load repair
that keeps 10 % of each limit in hand. The same margin on the repairs before routing (L13) cost
0.14 ns of setup, and on the global route's repair alone (L14b) left a narrow trunk, so L14a's
placement of the margin was kept, at a cost of 4 ps against the setup target. Its worst setup
check is a parity group's check path (section Timing), and no further round was run, since a
record takes about an hour.

Power
-----

The sign-off measures 59.528 mW at the workload (62.319 mW in S11). ``make power-per-access``
replaces each array's clock-pin power, 12.267 mW as the sign-off weighs it, by reads and writes a
cycle times the energies of the kit's typical Liberty, 23.917 mW, and gives 71.177 mW against the
limit of 73.0 mW (S11: 74.371 mW)::

   sign-off power 59.528 mW, of which 12.267 mW in the arrays' clock pins
   chip power with the arrays' clock pins per access: 71.177 mW
   PASS power_per_access: 71.177 mW (limit 73.0 mW)

Power by unit, from ``make power-breakdown`` with S11's instances as the base. The arrays' rows
are given by both measures, the per-access figure being the array's reported power with its
clock-pin part replaced; every other row is the same by both:

===========================  ========  ========  ==========  ==========
row                          2.0, mW   2.1, mW   2.0 per     2.1 per
                             (S11)     (S13)     access, mW  access, mW
===========================  ========  ========  ==========  ==========
I-cache way 0 array             1.846     1.849       3.889       3.892
I-cache way 1 array             1.692     0.771       3.676       2.446
I-cache tag array               0.715     0.342       1.496       1.031
I-cache parity array            0.521     0.521       1.096       1.096
D-cache way 0 array             2.616     2.618       4.616       4.618
D-cache way 1 array             2.515     2.515       4.496       4.496
D-cache tag array               1.050     1.050       1.808       1.808
D-cache parity array            0.743     0.743       1.306       1.306
checkpoint array                2.301     2.301       3.667       3.667
I-cache                         2.111     2.502
D-cache                         3.187     3.147
register file                   2.325     2.377
commit stage                    7.599     7.332
CSR                             6.040     6.089
execute and multiply/divide     2.482     2.413
fetch and decode                1.080     0.906
memory stage                    1.321     1.341
recovery                        0.788     0.765
bus unit and store buffer       2.623     2.154
SPI and registers               1.921     0.899
BIST and scan                   0.001     0.003
resets and clocks               3.297     3.346
top-level pads                 13.545    13.544
total                          62.319    59.528      74.371      71.177
===========================  ========  ========  ==========  ==========

Power by kind, with the arrays by both measures:

==============================  ========  ========
row                             2.0, mW   2.1, mW
==============================  ========  ========
arrays, as the sign-off weighs    13.999    12.710
arrays, per access                26.050    24.360
clock tree (buffers and gates)     8.954     8.383
array-output registers             1.235     1.235
pipeline and other registers      20.281    19.189
parity trees and voters            0.308     0.317
repair buffers                     2.272     2.382
other logic                        1.725     1.768
pads other than bus_clk            7.376     7.376
bus_clk pad                        6.169     6.169
total, sign-off's figure          62.319    59.528
total, per access                 74.371    71.177
==============================  ========  ========

Array accesses a cycle over the workload run, with the clock-pin power of each array by both
measures:

====================  ===========  ===========  ============  ========  ========  ========  ========
array                 reads/cycle  reads/cycle  writes/cycle  clock     clock     per       per
                      2.0          2.1          both          pin 2.0   pin 2.1   access    access
                                                                                  2.0       2.1
====================  ===========  ===========  ============  ========  ========  ========  ========
I-cache way 0 array        0.4493       0.4493        0.0218     1.783     1.783     3.826     3.826
I-cache way 1 array        0.4493       0.2971        0.0000     1.638     0.720     3.622     2.395
I-cache tag array          0.4493       0.2968        0.0318     0.710     0.338     1.491     1.027
I-cache parity array       0.4493       0.4493        0.0218     0.513     0.513     1.088     1.088
D-cache way 0 array        0.5546       0.5546        0.0117     2.580     2.580     4.580     4.580
D-cache way 1 array        0.5546       0.5546        0.0000     2.489     2.489     4.470     4.470
D-cache tag array          0.5628       0.5628        0.0241     1.049     1.049     1.807     1.807
D-cache parity array       0.5546       0.5546        0.0117     0.739     0.739     1.302     1.302
checkpoint array           0.0000       0.0000        0.5793     2.056     2.056     3.422     3.422
====================  ===========  ===========  ============  ========  ========  ========  ========

The tag hold takes the I-cache tag array's reads from 0.449 to 0.297 a cycle, and the way memo
takes way 1's reads to the same figure, since in straight-line code the second entry of each line
is read from way 0 alone (every line of the workload lies in way 0). Way 0 and the parity array
are read as before. By energy per access the I-cache arrays fall by 1.69 mW, and by the sign-off's
figure by 1.29 mW. The clock gates take the SPI and register unit from 1.921 to 0.899 mW and the
bus unit and store buffer from 2.623 to 2.154 mW, 1.49 mW together. The I-cache's own logic rises
by 0.39 mW (the two new registers, the memo compares and the way-read pipeline), and the fetch and
decode unit falls by 0.17 mW. The layout is new on every layer, and the smaller changes, such as
the commit stage's 0.27 mW, were not traced to their cells. The clock tree falls by 0.57 mW.

The per-access measure leaves glitches out, as the sign-off's does, since the activity comes from
a run without cell delays.

Timing
~~~~~~

Worst slack of the sign-off's extraction (ns), setup and hold, with run S11 of release 2.0 in
brackets:

======== ================= ================= ================= ================= ================= =================
Mode     slow setup        slow hold         typ setup         typ hold          fast setup        fast hold
======== ================= ================= ================= ================= ================= =================
func     +0.196 (+0.224)   +0.473 (+0.476)   +1.063 (+1.147)   +0.263 (+0.271)   +1.574 (+1.645)   +0.125 (+0.126)
shift    +0.491 (+0.684)   +0.473 (+0.476)   +3.499 (+3.697)   +0.263 (+0.272)   +5.023 (+5.216)   +0.125 (+0.126)
capture  +0.491 (+0.684)   +0.473 (+0.476)   +3.499 (+3.697)   +0.263 (+0.271)   +5.023 (+5.216)   +0.125 (+0.126)
======== ================= ================= ================= ================= ================= =================

Setup here is the worst of the setup, recovery and output checks, and hold the worst of the hold,
removal and output hold checks. Every slack is positive. The worst setup check is a parity group's
check path, which the functional constraints bound to 2.5 ns without clock latency (specification,
section Parity groups): from ``u_memory.u_mem_data.q[2]`` through the group's XOR tree and the OR
of the register's groups to its error flop, +0.196 ns. It misses the target of +0.20 ns by 4 ps.
The worst path of the clock itself is the BIST compare behind I-cache way 1, +0.226 ns. The worst
hold path is at the fast corner, +0.125 ns, against the target of +0.10 ns.

I-cache enable pins
~~~~~~~~~~~~~~~~~~~

``make enable-pin-timing`` on the sign-off's database and slow-corner extraction:

================ ============== ===============================
Array            Enable, ns     Budget
================ ============== ===============================
parity           1.718          1.0 ns
tag              1.659          1.0 ns
way 0            1.540          1.0 ns
way 1            1.460          1.0 ns
================ ============== ===============================

Every I-cache array's ``A_MEN``, ``A_REN`` and ``A_WEN`` keeps the budget, the worst by 0.460 ns
(S11: 51 ps). The tag hold's and the memo's terms come from registered values and join at the
next-PC mux's existing selects, and the flow now times the budget, so its repairs keep it.

Reset release
~~~~~~~~~~~~~

The placement stage builds the CPU reset below its mux as in release 2.0::

   reset: u_core.u_resets.u_mux_cpu_rst_n.u_cell, 3767 loads at (1217.0, 1129.6) um, tree of 4 levels, 585 buffers (sg13g2_buf_4 477 sg13g2_buf_8 81 sg13g2_buf_16 27)

On the sign-off's database and slow-corner extraction, ``report_checks -through
u_core.u_resets.u_mux_cpu_rst_n.u_cell/X`` gives the CPU reset's worst recovery check as +4.170 ns
(S11: +4.108 ns), from the synchronizer copy through the vote, the mux and four tree buffers to
``u_memory.u_wb_rd``'s error flop. The worst recovery check of any reset is +1.456 ns, into a
D-cache BIST compare flop, so every reset's release keeps the requirement of +0.30 ns.

Supply grid
~~~~~~~~~~~

``make ir-drop`` and ``make em`` take the peak from three runs of the power analysis's own
wrapper, with activity on every pin of the final layout::

   PASS ir_drop: VDD 0.64%, VSS 0.56% under the peak_hold_off run (peak, 80.14 mW), VDD 0.77%, VSS 0.69% under the peak run (62.14 mW), VDD 0.67%, VSS 0.65% under the bist run (61.52 mW), at 1.25 times the peak power at the typical corner (1.2 V, 25 C); worst 0.77% on VDD under the peak run; limit 2%; estimate, from the arrays' abstract views
   PASS em: worst VDD 6.9%, VSS 7.7% of the limit at 1.25 times the peak current, the peak_hold_off run at 80.14 mW at the typical corner (1.2 V, 25 C), with the currents of every run scaled to it; limit 50%; estimate, from the arrays' abstract views

The peak_hold_off run, the peak loop with ``FETCH_CONTROL.HOLD_OFF`` set over SPI, sets the peak
at 80.14 mW in the core, with every array of both caches enabled in 99 % of the window (a reading
of the run's activity: ``A_REN`` high in 0.998 of the cycles on each I-cache array and 0.990 on
each D-cache array, and ``A_WEN`` in 0.992 on the checkpoint array). With the holds on the loop
draws 62.14 mW, and BIST 61.52 mW. These figures weigh the arrays' enable states as the sign-off
does. Taken per access from the same duties, the arrays' clock pins draw 0.31 mW more in the
hold-off run (80.45 mW) and 4.94 mW more in the peak run (67.08 mW), so the hold-off run still
sets the peak; that reading is not an own check, and BIST, which drives the arrays' own BIST
ports, was not read so. The worst drop, 0.77 % on VDD, comes from the peak run's pattern of current
scaled to the peak. The rail end farthest from a via stack lies 24.60 um from it (``make
rail-ends``, limit 30 um).

Clock tree
~~~~~~~~~~

The own clock check reads a worst skew of 0.368 ns and an insertion delay of 2.296 ns from the
``clk`` pad (core_clk), against 0.334 and 2.204 ns in S11. The 79 trunk nets, from the pad to
the 49 clock gates and each gate's output net, are at double width and spacing on every layer
they use (``PASS trunk_rule: 79 trunk nets at double width and spacing on every layer they use``).
In WFI the standard cells draw 0.846 mW, 3.0 % of the workload's 27.820 mW (S11: 2.7 %).

Scan chains
~~~~~~~~~~~

The chains hold 1,364, 1,365, 1,365 and 1,365 of the 5,459 scan flops, the longest 0.07 % longer
than the shortest, and a load takes 1,365 x 40 ns = 54.6 us. The scan shift check found all four
intact on the final netlist, and the chain view of ``make views`` reads back::

   PASS views_scan: 4 chains of 1364 / 1365 / 1365 / 1365 registers, every one of 5459 scan flops linked once, the longest 0.07 % longer than the shortest

Function
--------

The locked testbench passed unchanged in S13, all 15 runs, with a throughput of 1000 per mille
and a recovery of 42 cycles. The extra bench of the fetch hold (``tb/puffin_hold_tb.sv``, programs
in ``tests/hold``) has eleven runs, and the premise checks of ``tb/puffin_array_premise.sv`` are
bound into all nine array wrappers in each of them. ``make hold-bench`` runs them with the probe
bound inside the design (``tb/puffin_hold_probe.sv``), which checks every held fetch, every skipped
tag read and every one-way read against the arrays' contents:

============================== ======== ================================================================
Run                            Result   Probe
============================== ======== ================================================================
hold_pairs                     pass     10,521 fetches, 5,100 held, 2,042 from way 0 alone; 3,344 tag
                                        reads, 7,177 skipped
hold_pairs, ``+hold_off=1``    pass     10,821 fetches, 10,622 read all four arrays; 199 before the
                                        SPI write skipped the tags
hold_stalls                    pass     12,173 fetches, 7,183 held, 1,124 from way 0 alone
hold_clears                    pass     11,023 fetches, 149 clears followed by a read, among them 556
                                        fill writes, 5,124 BIST cycles, 2 flushes and 4 held words
                                        with a parity error
hold_control                   pass     ``FETCH_CONTROL`` written in a running loop: with the hold on
                                        36 of 72 fetches of the body read the data arrays, 18 of them
                                        one way alone, and 18 read the tags; with it off all 72 read
                                        all four
hold_group (663, 664, 665)     pass     4 injections into each register, each flagged and recovered
hold_ways                      pass     8,339 fetches, 551 from way 0 alone and 171 from way 1 alone
                                        (way 1 filled by lines of a conflicting set), 4,892 tag reads
                                        skipped
hold_ways, ``+hold_off=1``     pass     8,639 fetches, 8,440 read all four arrays
hold_tags                      pass     14,718 fetches, every event that clears the held set: fill,
                                        invalidation, FENCE.I, BIST, fill parity injection, recovery,
                                        a parity error in a word read from one way and a tag parity
                                        error that the probe puts in; 2,616 from way 0 alone, 11 from
                                        way 1 alone, 3 retries after flushes
============================== ======== ================================================================

No run hit a way that was not read. Each retry follows a recovery flush, which clears the way-read
bits while the I-cache's read flags carry on; the fetch unit has stopped by then and ignores it.

Design copies, each applied to a copy of the RTL at run time:

=============================== ====================================================================
Target                          Result
=============================== ====================================================================
``hold-bench-bad-input``        the word select broken after a held fetch: hold_pairs fails with a
                                wrong store
``hold-bench-bad-fill``         a fill that leaves the held set valid: hold_ways fails without the
                                probe (``line 00000 read from the bus 7 times in a row``)
``hold-bench-bad-premise``      ``A_REN`` high through a write, and a write strobe without
                                ``A_MEN``: the premise assertions fail
``hold-probe-bad-inputs``       each check of the probe fails on a copy of its own; a wrong memo
                                way passes the bench, since ID repeats the fetch, and fails it
                                with a wrong store once ID also ignores the way-read bits
``hold-bench-bad-unread``       ID ignoring the way-read bits: **passes** the extra bench, a listed
                                miss (below)
=============================== ====================================================================

With a correct memo, no fetch from the pins hits a way that was not read: a way is read alone only
when the held tags show one clean hit for the candidate's own tag, and redirects and restarts read
every array. The copy that ignores the way-read bits therefore passes every run of the extra bench,
and only the upset bench and the probe reach that term. The target stays, out of ``make ci``, as a
listed miss.

The upset bench (``make upset-bench``, 76 runs) passes, among them the 17 runs of
``tb/puffin_tb_upset_memo.sv`` in the loop of ``tests/upset/memo_upset.s``, which reads each way
alone and stores its results every pass: the tag hold's valid flop, index bits 0 and 7 and an index
upset that aliases the next fetch's set, the memo's valid flag, and each of the if, id and held
way-read bits set on the way not read and cleared on the way read. In each run the register flags
the upset at the next edge, one recovery follows and all 653 writes equal the reference model's.
``make upset-bench-memo-unguarded`` holds the registers' checks quiet and forces the retry off, and
all 17 fail, the index alias and the memo flag with a wrong store. The 12 runs of the fetch hold
now allow release 2.1's enable patterns, and ``make upset-bench-hold-unguarded`` fails all 12.

Coverage and mutants, with the sign-off's own draw of 30 mutants, which the RTL of release 2.1
changed:

============================================= ========== ========== ======== ================
Run                                           Lines      Branches   Mutants  Control mutants
============================================= ========== ========== ======== ================
S13, locked bench and extra bench             99.649 %   98.684 %   28 of 30 19 of 20
S13, locked bench alone (the check's notes)   99.6 %     98.4 %     28 of 30 19 of 20
release run, locked bench alone               99.561 %   98.355 %   28 of 30 19 of 20
============================================= ========== ========== ======== ================

The bars are 90 % of lines and branches, 85 % of mutants and 70 % of control mutants, and the
locked bench meets them alone. The prover settled three mutants of the draw and one control mutant
as equivalent. Three mutants survive:

- Mutant 1 holds ``hit_if_pc_plus[1]`` of ``rtl/puffin_cpu_fetch.sv`` at 0, so the memo never reads
  way 1 alone for the fetch PC plus 4 and reads both ways instead. No pin shows it, since it
  changes power alone. The probe of ``make hold-bench`` catches it on hold_ways, tried on a copy of
  the RTL: ``BENCH FAIL hold_ways: fetch of 01808 read both ways, though the held tags of set 80
  hit way 1 alone``.
- Mutant 6 inverts a stored check bit of a store buffer entry on its way to the bus unit's
  decoder, which corrects it. The decoder's single-error output is not counted, so no pin shows
  it.
- Control mutant 104 holds the fetch clock gate's busy term at 1, as in release 2.0, which changes
  power alone.

The draw of release 2.0's RTL had held mutant 17 of the hold's match select; release 2.1's draw
holds other mutants, and the new survivors have no test in the extra bench, which sees only the
pins. An earlier draw on the RTL before the store buffer's registers were declared in their
entries (development coverage run C2) left mutants 8, 10 and 28 in a SEC-DED decoder and single
copies of two triplicated registers, and control mutant 106 in an event counter's clock gate
enable; for mutant 10, the bus reset synchronizer's copy 0 stuck at 1 in one term of the vote, the
upset bench's runs of that synchronizer's copy 2 were tried on a copy of the RTL and passed, so
they do not catch it.

Checks not in the sign-off run
------------------------------

The kit's extra DRC rules, the stricter antenna deck and the upset window ran on the build of
L14a, whose final DEF equals S13's byte for byte and whose GDS equals S13's on every layer.

The stricter antenna deck (``make antenna-strict``)::

   antenna_strict: 0 markers on 0 gates
   PASS antenna_strict: every marker is a metal ratio of at most 220 against the limit of 200, which the closing notes let stand

The late-upset window (``make upset-window``), a measurement with no limit::

   unit u_core.u_cpu.u_execute.u_muldiv: 4 registers, 4 with a window, widest 0.700 ns (8.2%) from u_operand to predicted parity
   widest window 0.700 ns, 8.2% of the cycle, u_core.u_cpu.u_execute.u_muldiv.u_operand to predicted parity, 0.619 ns with library delays alone

Release 2.0 (S11) measured 0.731 ns (8.5 %), from the I-cache's control register.

The kit's extra DRC rules (``make drc-extra``) ran on L11's GDS, the layout of S12, and passed::

   PASS  drc          3 of 3 items passed, 7830 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

with the same 1,129 markers inside the pads as in every release. The same run on L14a's GDS, the
layout of S13, finished after the record and passed as well::

   PASS  drc          3 of 3 items passed, 7232 s
           note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density and found no marker outside the kit's black boxes. The make
target's own last step, which reads the verdict from the report, failed on that run
(``FAIL drc-extra: drc status ''``), because the folder that it had been started from was removed
while the deck ran; the report, read by hand afterwards, gives the drc check as passed.

``make bus-pin-timing`` on S13's sign-off extraction gives the bus data outputs +0.895 ns of setup
at the slow corner (S11: +1.266 ns), and every bus pin's hold at least +3.523 ns (read data, fast
corner).

Release run
-----------

The release run took S13's build, from the repository's own folder at the commit of S13's record
(``95429b2``, which adds only ``runs/signoff.csv`` to ce08c01), with an output folder of its own::

   signoff run signoff/puffin.toml --release --out <own folder> -D build=<S13's build> -j 8

It took 29 min 39 s and gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 314 s
   FAIL  electrical   19 of 28 items passed, 391 s
   PASS  bench        15 of 15 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1479 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL puffin (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

A release allows no open item, so the nine capacitance items of the bus pads fail, and nothing else
fails. The lock check compared the 39 locked files and the locked limits and passed. The record
check compared the figures with ``runs/signoff.csv`` as S13 had written it, and passed. Coverage
and mutants counted the locked bench alone and met the bars: 99.561 % of lines, 98.355 % of
branches, 28 of 30 mutants and 19 of 20 control mutants.

What was not run or not met
---------------------------

- ``make hold-bench-bad-unread``: the extra bench passes on a copy whose ID ignores the way-read
  bits (section Function).
- Mutants 1 and 6 and control mutant 104 survive (section Function). Mutant 1 and 104 change power
  alone, and mutant 6 is corrected by the decoder without a count.
- The protocol models abstract the fetch into an instruction stream and do not model the holds or
  the memo, which change no rule of the refill or store ordering that they cover.
- The tag hold's valid flop was upset only from 1 to 0 in the upset bench; it is 0 in the running
  loop only during recovery and refills.
- Taking the invalidation, BIST or parity error term out of the holds' clear is caught by no run,
  since each such event also leaves lookup or flushes the registers.
- The interface defines no timer interrupt, so hold_stalls takes the external ``irq`` alone.
- A tag hold or way memo for the D-cache was not made (section Development runs).
- The CPU reset tree is built by location alone and its slews are not balanced (specification,
  section Known limits).
