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
