Runs
====

Every layout run that decided something, newest last. Slacks are at the slow corner
(1.08 V, 125 C) unless a column says otherwise; placement runs use ideal clocks and estimated
wires, so hold is not judged there. Area is standard-cell area without fill, macros or pads.

===== ========================== ========= ========= ========= ======== ======== ====== ============ ==========================
Run   Netlist                    Stage     WNS (ns)  TNS (ns)  Hold     Overflow DRC    Area (um2)   Record
===== ========================== ========= ========= ========= ======== ======== ====== ============ ==========================
P1    early RTL, G = 12          placement -5.731    -11.387   --       --       --     --           `trial-placement.rst`
P2    full RTL, G = 12           placement +0.357    0.000     --       --       --     600,098      `trial-placement.rst`
P3    full RTL, G = 8            placement +0.363    0.000     --       --       --     602,876      `trial-placement.rst`
R1    full RTL, G = 8            GDS       +0.201    0.000     +0.103   521      0      626,013      `first-route.rst`
S1    full RTL, G = 8            sign-off  -0.363    -1.624    --       --       --     625,866      `first-signoff.rst`
S2    full RTL, G = 8            sign-off  +0.118    0.000     -1.442   --       13,296 627,568      `first-signoff.rst`
S3    full RTL, G = 8            sign-off  +0.118    0.000     +0.059   277      0      631,703      `first-route.rst`
S4a   frozen RTL, G = 8          sign-off  -0.301    -1.715    +0.016   --       0      646,540      `freeze-signoff.rst`
S4    frozen RTL, G = 8          sign-off  +0.078    0.000     +0.069   483      0      645,322      `freeze-signoff.rst`
S5    frozen RTL, G = 8          sign-off  +0.126    0.000     +0.043   317      0      650,101      `freeze-signoff.rst`
B1    later bus pin launch       slack     +0.185    0.000     +0.108   --       0      679,181      `bus-output-hold.rst`
B2    protected control state    slack     -0.022    -0.022    +0.125   --       0      695,832      `closure-signoff.rst`
B3    B2, setup margin 0.3 ns    slack     +0.061    0.000     +0.114   --       0      692,682      `closure-signoff.rst`
S6    B3 in one repair round     sign-off  +0.062    0.000     +0.110   454      0      692,146      `closure-signoff.rst`
B4    S6, trunk buffers padded   final     +0.174    0.000     +0.154   --       0      697,178      `closure-signoff.rst`
S7    S6, trunk buffers padded   sign-off  +0.195    0.000     +0.130   496      0      697,178      `closure-signoff.rst`
E1    1.1 RTL, ECO on S7         final     -6.501    -435.236  -0.716   --       0      --           `functional-eco.rst`
E2    1.1 RTL, ECO on S7         final     -0.034    -0.034    +0.149   --       0      --           `functional-eco.rst`
E3    1.1 RTL, ECO on S7         final     -0.085    -0.085    +0.153   --       0      --           `functional-eco.rst`
E4    1.1 RTL, ECO on S7         final     +0.182    0.000     +0.153   --       0      --           `functional-eco.rst`
E6    1.1 RTL, ECO on S7         slack     +0.004    0.000     +0.074   --       0      --           `functional-eco.rst`
E7    1.1 RTL, ECO on S7         slack     +0.170    0.000     +0.075   --       0      703,826      `functional-eco.rst`
E8    1.1 RTL, ECO on S7         final     -0.034    -0.034    +0.127   --       0      --           `functional-eco.rst`
S8    E7 from a clean checkout   sign-off  +0.170    0.000     +0.075   --       0      703,826      `release-1.1.rst`
E10   1.1 RTL, ECO on S7         slack     +0.004    0.000     +0.074   --       0      --           `functional-eco.rst`
E11   1.1 RTL, ECO on S7         slack     +0.061    0.000     +0.049   --       0      --           `functional-eco.rst`
E12   1.1 RTL, ECO on S7         final     +0.189    0.000     +0.127   --       0      --           `functional-eco.rst`
E13   1.1 RTL, ECO on S7         slack     +0.102    0.000     +0.117   --       0      --           `functional-eco.rst`
S9    E13 from a clean checkout  sign-off  +0.102    0.000     +0.117   --       0      703,031      `release-1.1.rst`
M1    1.1, metal ECO on S9       metal_eco +0.053    0.000     +0.119   --       0      703,031      `metal-eco.rst`
M4    1.1, metal ECO on S9       metal_eco +0.060    0.000     +0.117   --       497    703,031      `metal-eco.rst`
M5    1.1, metal ECO on S9       metal_eco +0.060    0.000     +0.117   --       0      703,031      `metal-eco.rst`
M6    1.1, metal ECO on S9       metal_eco +0.063    0.000     +0.118   --       0      703,031      `metal-eco.rst`
M7    1.1, metal ECO on S9       slack     +0.099    0.000     +0.118   --       0      703,031      `metal-eco.rst`
S10   M7 from a clean checkout   sign-off  +0.099    0.000     +0.118   --       0      703,031      `release-1.2.rst`
L1    2.0 RTL, every layer       slack     +0.154    0.000     +0.121   --       0      --           `release-2.0.rst`
L2    L1, CPU reset tree         slack     +0.224    0.000     +0.125   --       0      679,359      `release-2.0.rst`
L3    L2, trunks routed again    slack     +0.224    0.000     +0.126   --       0      679,359      `release-2.0.rst`
S11   L3 from a clean checkout   sign-off  +0.224    0.000     +0.126   --       0      679,359      `release-2.0.rst`
L4    2.1 RTL, tag hold, memo    slack     +0.205    0.000     +0.101   --       0      678,172      `release-2.1.rst`
L5    L4, clock gates            slack     +0.167    0.000     +0.115   --       0      689,468      `release-2.1.rst`
L6    L5, BIST compare nibbles   slack     +0.180    0.000     +0.137   --       0      693,368      `release-2.1.rst`
L7    L6, routed margin 0.25     final     +0.245    0.000     +0.150   --       0      695,440      `release-2.1.rst`
L8    L7, budget, trunks first   slack     +0.233    0.000     +0.125   --       0      693,540      `release-2.1.rst`
L9    L8, loops routed again     final     +0.213    0.000     +0.155   --       0      693,540      `release-2.1.rst`
L10   L9, trunk neighbours       final     +0.213    0.000     +0.155   --       0      --           `release-2.1.rst`
L11   L10, trunks off Metal2     slack     +0.238    0.000     +0.108   --       0      685,626      `release-2.1.rst`
S12   L11 from a clean checkout  sign-off  +0.238    0.000     +0.108   --       0      685,626      `release-2.1.rst`
L13   S12, RTL, margin pre-route final     +0.096    0.000     +0.152   --       0      688,402      `release-2.1.rst`
L14a  S12, RTL, margin routed    slack     +0.196    0.000     +0.125   --       0      693,689      `release-2.1.rst`
L14b  S12, RTL, margin at GR     final     +0.225    0.000     +0.152   --       0      --           `release-2.1.rst`
S13   L14a from a clean checkout sign-off  +0.196    0.000     +0.125   --       0      693,689      `release-2.1.rst`
L15   2.2 RTL, bus pins, BIST    slack     +0.203    0.000     +0.123   --       0      689,011      `release-2.2.rst`
L16   L15, injections, counters  slack     +0.136    0.000     +0.065   --       0      698,408      `release-2.2.rst`
L17   L16, write buffer          slack     +0.167    0.000     +0.129   --       0      695,044      `release-2.2.rst`
L18   L17, placement weights     slack     +0.133    0.000     +0.100   --       0      692,381      `release-2.2.rst`
S14   L17 from a clean checkout  sign-off  +0.167    0.000     +0.129   --       0      695,044      `release-2.2.rst`
N1    2.3 RTL, reset ECO on S14  final     +0.167    0.000     +0.152   --       0      695,044      `release-2.3.rst`
S15   N1 from a clean checkout   sign-off  +0.167    0.000     +0.129   --       0      695,044      `release-2.3.rst`
D1    2.4 RTL, hold margin 0.15  sign-off  +0.228    0.000     +0.099   --       0      696,557      `release-2.4.rst`
D2    D1, hold margin 0.18       slack     +0.229    0.000     +0.136   --       0      700,834      `release-2.4.rst`
S16   D2 from a clean checkout   sign-off  +0.229    0.000     +0.136   --       0      700,834      `release-2.4.rst`
S17   S16, no vias at VDD pads   sign-off  +0.229    0.000     +0.136   --       0      700,834      `release-2.5.rst`
===== ========================== ========= ========= ========= ======== ======== ====== ============ ==========================

Synthesis runs are in `trial-synthesis.rst`, and the function checks in `function-signoff.rst`. The
slacks of R1 and B4 are the router's own, and those of the other runs the sign-off's. The hold
figure of S2 is in the shift and capture modes (functional mode holds +0.118 ns at the fast
corner), and those of S3 to S7 the worst of all modes. The DRC count of S2 is of fill shapes off
the grid; the router left no marker in R1 or S1 to S7. S4a differs from S4 only in the placement of
the clock gates, and S5 from S4 only in the bound on the parity groups' check paths and the routed
repair's setup margin. The upset window of S3 to S7, and of a rebuild of S5 to the final stage with
the refill registers loaded on change, is in `upset-window.rst`. B1 to B3 are layouts timed by the
sign-off's slack check alone (``--only slack``, B1 with the constraint checks too), and B4 by the
flow's own final report, and their overflow is not recorded. The overflow of S5 to S7 is the first
global route's count of tracks over their adjusted capacity, all with free tracks. S6 and S7 were
run from clean checkouts with ``make signoff``, and S7 is the layout of release 1.0. The release
run on S7's database is recorded in `release-1.0.rst`.

E1 to E13 are development runs of the functional ECO of release 1.1 on S7's database, each taken to
routed wires. Their slacks are the flow's own, on its extraction at maximum RC, except those of E6,
E7, E10, E11 and E13, which are the sign-off's (``--only`` with slack among the checks). The hold
figure of E1 is at the slow corner and that of the others at the fast corner. E5 and E9 were
stopped. S8 ran E7's settings from a clean checkout with ``make signoff`` and built the same final
DEF, and failed on the electrical check, the trunk rule and the SPEF view. S9 ran E13's settings
so and built the same final DEF. It is the layout of release 1.1, and its release run is in
`release-1.1.rst`.

M1 to M7 are development runs of the metal-only ECO of release 1.2 on the rebuilt database of S9,
each taken to routed wires without adding, removing or moving a cell. Their slacks are the stage's
own, on its extraction at maximum RC, except those of M7, which are the sign-off's (``--only`` with
slack among the checks). M2 and M3 stopped when the global router's antenna repair added a diode.
S10 ran M7's settings from a clean checkout with ``make signoff`` and built the same final DEF. It
is the layout of release 1.2, and its release run is in `release-1.2.rst`.

L1 to L3 are development layouts of release 2.0, laid out from the floorplan on with the RTL of
release 2.0 and timed by the sign-off with ``--only`` and slack among the checks. L1 ran before
the CPU reset network was designed, L2 with it, and L3 with the routed repair's second routing of
narrow trunks. S11 ran L3's settings from a clean checkout with ``make signoff`` and built the same
final DEF. It is the layout of release 2.0, and its release run is in `release-2.0.rst`. The power
of each is in that record.

L4 to L11 are development layouts of release 2.1, laid out from the floorplan on with the RTL of
release 2.1 and timed by the sign-off with ``--only`` and slack among the checks, except L7, L9 and
L10, whose slacks are the flow's own final report. L10 is the routed repair alone, run again on
L9's routed database with the nets beside narrow trunks routed again. The hold figures are at the
fast corner. S12 ran L11's settings from a clean checkout with ``make signoff`` and built the same
final DEF, and failed on the sign-off's RTL check, which found a memory in the store buffer's
gated entries, and on three slew items at the slow corner. L13, L14a and L14b have the store
buffer's and the counters' registers declared in their entries, and a slew and load repair that
keeps 10 % of each limit before routing, in the routed repair or on the global route's repair.
L13 and L14b are timed by the flow's final report. S13 ran L14a's settings from a clean checkout
and built the same final DEF. It is the layout of release 2.1, and its release run is in
`release-2.1.rst`. The power of each is in that record.

L15 to L18 are development layouts of release 2.2, and S14 ran L17's settings from a clean
checkout and built the same final DEF (`release-2.2.rst`). N1 is the metal-only ECO of release 2.3
on a rebuild of S14's database, timed by the stage's own report on its extraction at maximum RC,
and S15 ran it from a clean checkout and built the same final DEF. S15 is the layout of release
2.3 (`release-2.3.rst`).

D1 and D2 are development layouts of release 2.4, laid out anew from its RTL, D1 with the routed
repair's hold margin of 0.15 ns and D2 with 0.18 ns. D1's area is the flow's own final report.
S16 ran D2's settings from a clean checkout and built the same final DEF, and is the layout of
release 2.4 (`release-2.4.rst`).

S17 is S16's flow with the supply grid's TopVia2 arrays left out where a link ends on a supply
pad's own TopMetal2 plate, run from a clean checkout. Its final DEF differs from S16's by those two
vias alone, and it is the layout of release 2.5 (`release-2.5.rst`).

Function runs after release 2.1
-------------------------------

These runs add tests to release 2.1 and change no RTL, constraint or layout, so S13's figures
stand. They were run at commit 656d670 in one thread each, the store runs' bad inputs at 4f29f42,
and the CI times below come from clean checkouts.

======================================= ==============================================================
Command                                 Result
======================================= ==============================================================
``make upset-bench``                    89 runs, each ``BENCH PASS``, among them the 9 ``store_upset``
                                        and the 4 ``evict_upset`` runs below
``make upset-bench-memo-unguarded``     all 21 runs fail, as they must
``make upset-bench-mutant-6``           the 4 runs on entry 0's address codeword fail, as they must
``make upset-bench-store-bad-inputs``   the 7 runs fail on their bad inputs, as they must
``make hold-bench``                     12 runs, each ``BENCH PASS``, hold_sleep among them
``make hold-probe-mutants``             the 3 copies fail, as they must
======================================= ==============================================================

The store runs flip one bit of a queued store buffer entry while its store waits for the bus:
data bit 5 and data check bit 1 of each entry, address bit 4, strobe 0 and address check bits 0
and 6 of entry 0, and address bit 4 of entry 1. The loop of ``tests/upset/store_upset.s`` stores
three words a pass into a line that it has not read and loads them back. Each run reads STATUS,
BUS_ERROR_ADDR and the seven counters over SPI before the upset and four passes after it, and
watches the bus error interrupt from the upset to the end. From store_upset/entry0_address_check0::

    28828.0 ns: an upset of entry0_address_check0 in the store of 8d202a5e to word 020a9, address codeword c7c20a9 made c3c20a9
    28892.2 ns: the bus writes 8d202a5e with check bits 2a to word 020a9
    53744.0 ns: after the upset: STATUS 0 BUS_ERROR_ADDR 0 RECOVERY 0 REGFILE_PARITY 0 CHECKPOINT_CORRECTED 0 ICACHE_PARITY 0 DCACHE_PARITY 0 BUS_CORRECTED 0 BUS_UNCORRECTABLE 0
    493 writes checked against the reference model over 16263 cycles
    BENCH PASS

Mutant 6 of the sign-off's draw inverts address check bit 2 of entry 0 as the entry goes to the
bus unit (``tests/upset/mutant_6.diff``). With one more upset in that codeword the decoder sees two
errors and drops the store::

    fails on mutant 6 as it must: entry0_address4: store_upset: the bus error interrupt is raised after the upset of entry0_address4 (at 28883.7 ns, cycle 3379, 128 writes checked, reference pc 00000094)
    fails on mutant 6 as it must: entry0_strobe0: store_upset: the bus error interrupt is raised after the upset of entry0_strobe0 (at 28883.7 ns, cycle 3379, 128 writes checked, reference pc 00000094)
    fails on mutant 6 as it must: entry0_address_check0: store_upset: the bus error interrupt is raised after the upset of entry0_address_check0 (at 28883.7 ns, cycle 3379, 128 writes checked, reference pc 00000094)
    fails on mutant 6 as it must: entry0_address_check6: store_upset: the bus error interrupt is raised after the upset of entry0_address_check6 (at 28883.7 ns, cycle 3379, 128 writes checked, reference pc 00000094)

The data runs and entry 1's address run pass on that copy, since the mutant touches only entry 0's
address codeword. The bad inputs are a copy that writes the stored data uncorrected (``the pins
write 608d202a7e to word 020a9 ... the store retired 2a8d202a5e``), a copy that counts the
correction in BUS_CORRECTED (``BUS_CORRECTED went from 00000000 to 00000001``), a copy whose
waiting entries rewrite their check bits (``entry 0 changed while its store waited``), a copy
whose bus unit holds back an entry with a single data error (``entry 0 still waits 4000 cycles``)
and a force on the entry's output rather than its register (``entry 0 lost the upset value on
release``).

The four ``evict_upset`` runs set the tag hold's valid flop from 0 to 1, in a loop
(``tests/upset/evict_upset.s``) that refills I-cache set 0x60 three times a pass and stores four
results a pass. tag_valid_set_fill sets it in a fill word of a refill, tag_valid_set_refill in the
first lookup after the refill, tag_valid_set_restart in the restart of a recovery and
tag_valid_set_recovery in the first lookup after a recovery that invalidated the refilled line.
Each is flagged at the next edge, one recovery follows and 413 writes match the reference. From
tag_valid_set_refill::

    8236.0 ns: an upset of tag_valid_set_refill in the first fetch after the refill of line 0360, of 02604, which makes the fetch skip the tag array, whose output still shows the line of 02604 in way 0
    8248.8 ns: ID takes 6297c793 for 02604, whose word is 3d27c793
    the tag hold flagged the upset at the edge after it
    6 passes stored their results after the upset, the last with 2 refills of set 60

With the check held quiet, the two lookup runs store a wrong word (``write of 07d2f66a to word
01c00, expected 07d2fa05``), and the fill and restart runs fail on the missing flag alone, because
the refill's clear and the restart's tag read replace the upset at the next edge.

hold_sleep runs the hold loop and sleeps three times in WFI while the host reads the counters and
STATUS over SPI, and irq wakes the core. The third WFI is the last word of its line, so a refill of
the next line runs into the sleep. The probe checks that the fetch clock gate is closed in every
cycle of sleep without a busy refill and open in every other, in every run of the hold bench. A
stall with the fetch hold valid is among the open cycles, since the specification's gate table
opens the fetch gate whenever the core is awake::

    3 sleeps, 60 SPI reads while the core slept, the longest wake-up 22 cycles from irq to a bus write
    hold probe: fetch clock gate closed in 18526 cycles over 3 sleeps, open in 25 cycles of sleep with an I-cache refill busy

The copies of ``make hold-probe-mutants`` fail so::

    probe_mutant_1 gives, as it must: BENCH FAIL hold_ways: fetch of 01808 read both ways, though the held tags of set 80 hit way 1 alone (at 8103.5 ns, cycle 948, 2 writes checked, reference pc 00000034)
    probe_mutant_104 gives, as it must: BENCH FAIL hold_sleep: fetch clock pulsed at the edge before 14728.2 ns, while the core slept with no I-cache refill busy (at 14728.2 ns, cycle 1723, 9 writes checked, reference pc 00001140)
    probe_gate_refill gives, as it must: BENCH FAIL hold_sleep: fetch clock stopped at the edge before 14608.5 ns, while an I-cache refill was busy in sleep (at 14608.5 ns, cycle 1709, 9 writes checked, reference pc 00001140)

The sign-off's extra bench does not run hold_sleep, and the sign-off's bench, coverage and
mutants were not run again for these tests beyond ``make bench`` in ``make ci``. Some checks were
seen to fail once only on copies made by hand, which no target keeps: the probe's check that the
gate never closed in a sleep and its check of a gate that stops while the core is awake, and the
store runs' timeouts (no write on the pins, none in memory, no read-back), the end of the loop
before the run, a bus error interrupt before the upset, the guard on the entries' widths and the
program's own read-back and trap failures. The check of an interrupt before the upset samples once,
after the warm passes, so with the interrupt enabled an earlier bus error shows instead as a trap
and a wrong next store, which the main bench reports.

``make ci`` from a clean checkout (``.ci/run`` with an empty home folder) took 730 s at commit
96b9a18, release 2.1's last commit, and 711 s at commit 4f29f42 with these tests (650 s at the
earlier commit 98ab01f), far inside continuous integration's limit of 180 minutes. The new targets
add about a minute of simulation, and the run-to-run spread of the whole is larger than that.
