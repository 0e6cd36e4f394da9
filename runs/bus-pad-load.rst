Bus pads and the board load
===========================

The 39 bidirectional pads of ``bus_data`` and ``bus_ecc`` fail the electrical check in every mode
and corner of runs S2 to S5. The sign-off holds a pad whose outside pin faces the board to the
range of its own delay tables, and it counts on that pin the specification's board load of 10 pF
plus the pad's own input capacitance. With the kit's 16 mA bidirectional pad that is 10.29 pF at
the slow corner, against tables that end at 10 pF::

   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04)

Attempts
--------

Each attempt swapped the master of the 39 pads in a copy of the S5 layout (every pad of the kit
has the same 80 x 180 um outline and pin places) and ran ``signoff run --only electrical`` on it
with its own output folder. The 4 mA pad was tried third because it has the smallest own
capacitance of the kit's bidirectional pads, so it comes closest to the table's end.

=================== ============= ============= ============= ======================================
Bidirectional pad   slow (pF)     typical (pF)  fast (pF)     Result
=================== ============= ============= ============= ======================================
16 mA (S5)          10.29         10.28         10.28         39 pins over the 10 pF table end
30 mA               10.39         10.37         10.36         39 pins over, and worse
4 mA                10.21         10.21         10.21         39 pins over, and 8.9 ns of pad delay
=================== ============= ============= ============= ======================================

``make pad-tables`` (``checks/pad_tables.py``) prints each output and bidirectional pad of the
kit's Liberty at the three corners, with its own capacitance, the load at 10 pF on the board, the
load axis of its delay tables and the delay there. At the slow corner:

======================== ========= ========= =========== ======== ========
Pad                      own (pF)  load (pF) table (pF)  rise ns  fall ns
======================== ========= ========= =========== ======== ========
sg13g2_IOPadInOut4mA     0.190     10.190    1 to 10     8.888    8.942
sg13g2_IOPadInOut16mA    0.272     10.272    1 to 10     4.425    4.270
sg13g2_IOPadInOut30mA    0.366     10.366    1 to 10     4.275    4.118
sg13g2_IOPadTriOut4mA    0.166     10.166    1 to 10     8.891    8.937
sg13g2_IOPadTriOut16mA   0.249     10.249    1 to 10     4.458    4.305
sg13g2_IOPadTriOut30mA   0.345     10.345    1 to 10     4.316    4.161
sg13g2_IOPadOut16mA      0         10.000    1 to 15     4.352    4.057
sg13g2_IOPadOut30mA      0         10.000    2 to 30     4.193    3.918
======================== ========= ========= =========== ======== ========

Every pad of the kit that can release its pin, bidirectional or three-state, at every drive,
has tables that end at 10 pF and an own capacitance of 0.16 to 0.37 pF on the pin. No such pad
can therefore carry the specified 10 pF board load within its tables, and the output-only pads,
whose tables reach 15 and 30 pF, cannot drive a data bus that the SRAM also drives. The 4 mA pad
would also take 8.9 ns at the slow corner, against an output budget of 6.1 ns plus the forwarded
clock's latency (Puffin-MCU specification, section Bus unit), so it was not kept.

Result
------

The bus data pads stay at 16 mA, the board load and the port budgets stay as specified, and the
electrical item stays open in ``signoff/pending`` with the best figure, 10.21 pF with the 4 mA
pad, and its cause. The block is not signed off while it is open. The reason of the pads' entry
under ``[[timing.macro_pin]]`` in the sign-off configuration now says that the load lies inside
the output-only pads' tables and up to 0.37 pF beyond those of the bidirectional pads.
