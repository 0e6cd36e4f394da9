Runs
====

Every layout run that decided something, newest last. Slacks are at the slow corner
(1.08 V, 125 C) unless a column says otherwise; placement runs use ideal clocks and estimated
wires, so hold is not judged there. Area is standard-cell area without fill, macros or pads.

===== ========================== ========= ========= ========= ======== ======== ===== ============ ==========================
Run   Netlist                    Stage     WNS (ns)  TNS (ns)  Hold     Overflow DRC   Area (um2)   Record
===== ========================== ========= ========= ========= ======== ======== ===== ============ ==========================
P1    early RTL, G = 12          placement -5.731    -11.387   --       --       --    --           `trial-placement.rst`
P2    full RTL, G = 12           placement +0.357    0.000     --       --       --    600,098      `trial-placement.rst`
P3    full RTL, G = 8            placement +0.363    0.000     --       --       --    602,876      `trial-placement.rst`
===== ========================== ========= ========= ========= ======== ======== ===== ============ ==========================

Synthesis runs are in `trial-synthesis.rst`.
