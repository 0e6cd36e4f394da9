Function sign-off
=================

The sign-off command's function checks (bench, gatesim, coverage and mutants) were run on the RTL
at G = 8, and every bench run was repeated in the four-state simulator with the kit's cell, pad and
SRAM models and in Verilator from random register starts. Three faults in the RTL were found and
fixed, and seven test cases were added where mutants survived.

Tag writes at a variable offset
-------------------------------

The mutant check reads the RTL through Yosys and simulates what Yosys built. With no mutant on, the
isa run refetched line 0x1000 for ever, the first refill into way 1 of an I-cache set, and bus_ecc
kept rereading D-cache line 0x3000. Both caches wrote a way's tag field as
``tag_wdata[10 * way +: 10]``. Yosys builds that part-select as a shift by a negative amount, which
Verilator evaluates as out of range, so for way 1 the mask of the tag field stayed empty:

============================ ================ ==================
``tag_wmask`` with way 1     Source RTL       As Yosys reads it
============================ ================ ==================
START (invalidate the way)   0x000ffc00       0x00000000
last fill word               0x001ffc00       0x00100000
============================ ================ ==================

Each way's field is now written out with its own mux and mask in ``puffin_icache`` and
``puffin_dcache``.

Parity widths and the group size
--------------------------------

At G = 8 the 18-bit fetch address and the 24-bit MEM access of the caches have three groups, but
``if_parity`` (I-cache) and ``mem_parity`` (D-cache) were still declared two bits wide. The carried
parity lost its third bit on the way into ``u_id_addr`` and ``u_wb``, so the first access whose
third group has odd parity (the store at pc 0xa8 of isa) raised a group error, and recovery replayed
it for ever. Both widths now follow ``PARITY_GROUP``.

Unknown cache words in EX
-------------------------

An empty ID shows the I-cache output registers, which hold whatever the unwritten arrays give. EX
loaded its destination, operand, immediate and control registers whenever it was free, so in a
four-state simulation their group checks went unknown about 85 ns after reset, the commit hold flag
and the recovery followed, and the bus strobes were unknown by 2.4 us. These registers are now
loaded only when ID issues. The hardware could only ever have loaded a word with matching parity,
so this changes no result and no timing seen by a program. After the fix no output pin is unknown
at any time after the first reset in the isa, traps, wfi, resets and bist runs.

Added test cases
----------------

Each case was first run against its mutant, which it fails, and then on the RTL, which it passes.
The mutant check starts every run with all register and array bits at 1, so a stale word that was
never written has wrong parity and is refetched. The cache case therefore replaces a line whose
words were written.

=========================================== ============== ===================================================
Survivor                                    Run            Case
=========================================== ============== ===================================================
D-cache tag enable stuck at 1               cache_parity   upset while a refill replaces a valid line
``!sleeping_q`` stuck at 0 in the bus gate  wfi            ``bus_clk`` must not rise while the core sleeps
checkpoint injection taken on a read        recovery       checkpoint bit armed over a reload of its word
test-mode select of the SPI frame reset     resets         test mode: strobes high, ``bus_clk`` follows
                                                           ``clk``, and MISO sends 0xA5 with ``spi_cs_n`` high
``read_index_b[2]`` stuck at 0              recovery       register upsets of x21, only ever a second operand
D-cache capture stuck at 1                  ordering       loads held in WB and MEM behind a blocked store
stale WB copy on a tag write inverted       traps          trap ahead of a missing load; the handler loads the
                                                           line, which must be read from the bus once
=========================================== ============== ===================================================

Results
-------

Before the fixes the mutant check stopped on its clean isa run ("does not pass on the RTL as Yosys
reads it"), and the isa run in the four-state simulator failed at 2,449 ns with "a strobe is
unknown".

============================== ========================== ==========================
Check                          RTL fixed                  Cases added
============================== ========================== ==========================
bench, 11 runs                 pass                       pass, 8.3 s in all
four-state runs                11 of 11 pass              11 of 11 pass
random starts on the RTL       44 of 44 pass              44 of 44 pass
gatesim, synthesized netlist   44 of 44 pass              44 of 44 pass
coverage, lines                99.46 %                    99.46 %
coverage, branches             97.44 %                    97.95 %
mutants, all                   26 of 30 (86.7 %)          30 of 30 (100 %)
mutants, control logic         15 of 20 (75 %)            18 of 20 (90 %)
============================== ========================== ==========================

The random starts are three seeds and one start from all ones for each run. gatesim runs each
bench run from three random starts and from all ones.

Open
----

gatesim has no final netlist to run yet, so that half of the check fails with a missing file.

Two control mutants survive. One keeps the fetch clock gate open during WFI, which changes power
but no output. The other drops a register word injection that falls in the very cycle in which the
same register is written. The SPI request reaches the core through a synchronizer, so no run can
place the injection in a chosen cycle, and a word rewritten after an injection loses the upset, so
a run that injects often into a register that is written often cannot count its upsets.
