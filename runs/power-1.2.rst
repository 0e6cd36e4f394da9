Power of release 1.2
====================

Release 1.2 draws 79.465 mW in run S10 on the workload run (``+test=workload`` from 0 ns to its end at
104,960 ns), at the typical corner (1.20 V, 25 C) with clk at 8.548 ns and the wires of the typical
extraction. That total is the sign-off's ``power_mw``, and its per-instance report
(``signoff/puffin/power/instances.tsv``) is split here by unit and by kind of cell with
``make power-breakdown``, which runs ``checks/power_breakdown.py`` on the netlist of the final layout.
The sums of both tables equal ``power_mw`` to 0.0005 mW, and the clock tree (10.326 mW), the
registers (24.596 mW), the arrays (26.412 mW) and the pads (13.545 mW) equal the sign-off's own
``clock_power_mw``, ``sequential_power_mw``, ``macro_power_mw`` and ``pad_power_mw``.

Classification
--------------

Cells whose names hold their hierarchy are placed by name. Cells that synthesis or repair named
are placed by the netlist. Logic goes to the unit that most of its neighbours belong to, and a
buffer goes with the cell that drives its net, so a buffer on the CPU reset belongs to resets and
clocks. The clock tree is traced back from every clock pin through buffers, inverters, the clock
gates and the SPI clock mux. A leaf buffer of the tree goes to the unit whose registers it clocks,
and the upper levels and the gates go to resets and clocks. Array-output registers are those
loaded from ``A_DOUT`` through at most three levels of logic, which gives exactly the 225 flops of
``data0_q``, ``data1_q``, ``parity0_q``, ``parity1_q`` and ``tag_q`` of both caches and
``checkpoint_word``. The BIST comparators inside the array wrappers are counted as ordinary
registers. Parity trees are XOR cells, and the cells fed only by them, whose inputs come from one
``puffin_preg`` register or one word of the register file. Voters are the cells fed only by the
three copies of one bit of a triplicated register. Repair buffers are the buffers, inverters and
delay cells that the repair steps named (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``,
``hold``, their ``eco_`` forms and the ECO's buffers on the scan enable). The buffers that the scan
stage put on the scan enable count as other logic. The BIST and the scan muxes have a row of their
own, and so do the fill and antenna cells.

===========================  ========
row                          power mW
===========================  ========
I-cache way 0 array             6.536
I-cache way 1 array             6.303
I-cache tag array               2.498
I-cache parity array            1.848
D-cache way 0 array             2.618
D-cache way 1 array             2.515
D-cache tag array               1.050
D-cache parity array            0.743
checkpoint array                2.301
I-cache                         1.934
D-cache                         3.218
register file                   6.463
commit stage                    7.392
CSR                             6.048
execute and multiply/divide     2.544
fetch and decode                1.114
memory stage                    1.326
recovery                        1.271
bus unit and store buffer       2.610
SPI and registers               1.863
BIST and scan                   0.003
resets and clocks               3.723
top-level pads                 13.545
fill and antenna cells          0.000
total                          79.465
===========================  ========

==============================  ========
row                             power mW
==============================  ========
arrays                            26.412
clock tree (buffers and gates)    10.326
array-output registers             1.237
pipeline and other registers      23.359
parity trees and voters            0.315
repair buffers                     2.564
other logic                        1.708
pads other than bus_clk            7.376
bus_clk pad                        6.169
fill and antenna cells             0.000
total                             79.465
==============================  ========

Array accesses
--------------

Reads and writes per cycle are the fractions of the window in which ``A_REN`` and ``A_WEN`` are
high, taken from the activity that the sign-off's power check annotated
(``signoff/puffin/activity/activity.tcl``). The run is without cell delays, so the enables change
only at clock edges and these fractions count cycles. The energies are those of ``A_CLK`` in the
kit's typical Liberty of each array (``*_typ_1p20V_25C.lib``). The column *per cycle* is reads times
the read energy plus writes times the write energy at the clock of the run (116.98 MHz). The column
*independent* weighs the eight states of ``A_MEN``, ``A_WEN`` and ``A_REN`` in the Liberty as if
the three pins were independent, and it matches the reported power of every array to within the
energy of its other pins (0.001 to 0.25 mW). Static timing evaluates the states of the Liberty in
that way, so the sign-off understates the arrays. The enables are strongly correlated
(``A_REN`` and ``A_WEN`` never both, neither without ``A_MEN``), and the per-cycle figures sum to
34.86 mW against 26.41 mW reported. The gap is widest where the pins are half the time high: the
D-cache arrays (4.58 against 2.62 mW for way 0) and the checkpoint array (3.42 against 2.30 mW).
The chip therefore draws about 88 mW rather than 79.5 mW in this run, and every comparison of
releases must use the same method.

====================  ===========  ============  =======  ========  ============  ==============  ===========
array                 reads/cycle  writes/cycle  read pJ  write pJ  per cycle mW  independent mW  reported mW
====================  ===========  ============  =======  ========  ============  ==============  ===========
checkpoint array           0.0000        0.5793    39.05     50.50         3.422           2.056        2.301
D-cache parity array       0.5546        0.0117    19.57     23.47         1.302           0.739        0.743
D-cache tag array          0.5628        0.0241    26.01     33.45         1.807           1.049        1.050
D-cache way 0 array        0.5546        0.0117    68.90     80.02         4.580           2.580        2.618
D-cache way 1 array        0.5546        0.0000    68.90     80.02         4.470           2.489        2.515
I-cache parity array       0.8808        0.0218    19.57     23.47         2.076           1.842        1.848
I-cache tag array          0.8808        0.0318    26.01     33.45         2.804           2.497        2.498
I-cache way 0 array        0.8808        0.0218    68.90     80.02         7.303           6.480        6.536
I-cache way 1 array        0.8808        0.0000    68.90     80.02         7.099           6.257        6.303
====================  ===========  ============  =======  ========  ============  ==============  ===========

Where power can be recovered
----------------------------

Registers and their clock are the largest share: 24.6 mW in 5,370 flops and 10.3 mW in the clock
tree. A flop draws about 5 uW whether its data moves or not, so the power follows the clock. The
register file is the clearest case. Its 1,023 flops hold between writes yet draw 4.91 mW, and the
128 leaf buffers that clock them draw 1.38 mW more. A clock gate per word, enabled by the write,
would recover most of the 6.3 mW. The same holds for the triplicated CSR counters and state (CSR
6.05 mW, of which 1.35 mW in leaf buffers) and for the three copies of the commit entries (commit
stage 7.39 mW).

The I-cache is the largest unit with 17.2 mW in its arrays as reported, and 19.3 mW by the
per-cycle figures. All four arrays are read in 88% of the cycles, both ways at once, and each read
takes 64 bits of which one 32-bit half is kept. In this run way 1 of both caches is never written
(``A_WEN`` never high), so its reads (6.3 mW reported, 7.1 mW per cycle) can never hit. Whether the
refill never chooses way 1 or the workload never needs it was not checked, and it should be
before release 2.0. Reading the other half of the last line for a sequential fetch, or reading one
way by a prediction, would cut the array reads.

The clock tree's upper levels draw 3.0 mW above the leaf buffers (the ``clkbuf_N_N__f`` and
``clkbuf_N_N_N`` levels and the root). Repair buffers draw 2.56 mW, nearly all of it in 9,019
``rebuffer`` cells on long data nets (commit stage 0.72 mW, recovery 0.59 mW, D-cache 0.34 mW).
The 1,308 repair buffers of the resets and clocks (1,233 of them on the three reset nets from the
reset muxes) draw only 0.01 mW, since those nets hardly toggle in the run. They cost area and
leakage rather than power.

The pads draw 13.5 mW, and the bus_clk pad alone 6.17 mW. The forwarded bus clock toggles at
39 MHz through the largest output pad (``sg13g2_IOPadOut30mA``) into the board load, and is driven
from the gated clock of the bus unit through a clock-tree buffer. A pad of lower drive would
recover a part of it, if the bus timing at the pins allows.

What was not checked
--------------------

The access counts come from the sign-off's own activity, not from a separate simulation that
counts the enables at clock edges. The workload runs without cell delays, so glitch power is left
out of every figure. The unit of logic with a synthesis name is an estimate by its neighbours, and
small shifts between neighbouring units (for example the register file's read muxes and the
execute stage) are possible. The breakdown was seen to fail on a copy of the instances whose line
1000 had lost its last field (``make power-breakdown-case``), and it was not run on a release 2.0
layout.
