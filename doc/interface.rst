Puffin-MCU interface
====================

Puffin-MCU is seen from outside through four groups of pins: the clock, reset and interrupt pins, the
SPI register port, the external memory bus and the test pins. This document gives what each pin
does and what a program or a host sees at every register, in enough detail to build a model of the
chip from it. Sizes, clocks and the internal design are in the Puffin-MCU specification.

Pins
----

All 71 signal pins use the kit's 3.3 V pad cells. Inputs need no pull resistors, because every input
is driven on the board.

============== ===== ============ ===========================================================
Pin            Dir   Clock        Function
============== ===== ============ ===========================================================
clk            in    --           117 MHz core clock; the scan clock in test mode
rst_n          in    async        chip reset, active low
irq            in    async        external interrupt, active high, level sensitive
err            out   core clock   sticky error status, cleared over SPI
test_mode      in    static       1 selects test mode
scan_en        in    static       scan shift enable in test mode
spi_sck        in    --           SPI clock, up to 20 MHz
spi_cs_n       in    async        SPI chip select, active low
spi_mosi       in    spi_sck      SPI data in
spi_miso       out   spi_sck      SPI data out
bus_clk        out   --           forwarded bus clock, core clock divided by three
bus_cs_n       out   bus_clk      memory select, active low
bus_we_n       out   bus_clk      write enable, active low
bus_oe_n       out   bus_clk      output enable of the memory, active low
bus_addr[17:0] out   bus_clk      word address
bus_data[31:0] inout bus_clk      data
bus_ecc[6:0]   inout bus_clk      check bits of the data
============== ===== ============ ===========================================================

Test mode
~~~~~~~~~

In test mode (``test_mode`` high) the bus pins serve the four scan chains, and the strobes stay
high so that the SRAM on the board is never selected.

==================================== ===========================================================
Pins                                 In test mode
==================================== ===========================================================
``bus_data[3:0]``                    scan inputs of chains 0 to 3
``bus_addr[3:0]``                    scan outputs of chains 0 to 3
``bus_cs_n``, ``bus_we_n``,          held high
``bus_oe_n``
``bus_clk``                          follows ``clk``
``bus_addr[17:4]``                   no defined value
``bus_data[31:4]``, ``bus_ecc``      not driven
``scan_en``                          shifts the chains while high
==================================== ===========================================================

Resets
------

The chip has three resets. Each one alone does the following.

``rst_n`` low resets the whole chip on ``clk`` edges, so ``clk`` must run, and clears the SPI port
at once. Every bus pin takes its idle value at one pin edge, one core clock period after a rising
edge of ``bus_clk``, at most six core clock cycles after the fall: strobes high, address and data
0 and no data pin driven. A transfer that is on the pins when ``rst_n`` falls, or that starts at a
pin edge before the bus goes idle, stays whole on the pins until the next pin edge, so a write is
written whole at the rising edge of ``bus_clk`` that ends its cycle. ``bus_clk`` rises at most
once more, with the bus idle, up to the sixth core clock edge after the fall, and then stops.
After power-up with ``rst_n`` low, the bus pins and ``bus_clk`` have no defined value until ``clk``
has run five cycles, and ``bus_clk`` can rise with the strobes low in that time. The release of ``rst_n`` reaches each clock
domain through a synchronizer, so the CPU starts to fetch from address 0 a few core clock cycles
after the pin rises. After release the caches clear their tag arrays, which takes 256 cycles,
before the first fetch completes. Every SPI register returns to its reset value.

The CPU reset bit (``CONTROL.CPU_RESET``) resets the pipeline, the caches, the recovery unit and the
bus unit. The SPI port, the error counters, the error status, ``BUS_ERROR_ADDR`` and BIST keep
working and keep their contents. The reset takes effect at a bus cycle boundary after any bus
transfer in flight has completed, so no strobe changes inside a transfer. Stores that are still
queued and not yet started on the bus are discarded. While the bit is set the bus stays idle, with
every strobe high and no data pin driven, and ``STATUS.CPU_IN_RESET`` reads 1 once the reset has
taken effect. When the bit is cleared the CPU restarts from address 0 exactly as after ``rst_n``,
including the tag clear.

``spi_cs_n`` high resets the SPI frame logic only. A frame that ends before its last bit has no
effect. A register write whose 48th bit has been received is carried out even if ``spi_cs_n``
rises 25 ns later, because the received word is held in registers that only ``rst_n`` resets until
the core clock domain has taken it.

No port accepts a transfer while the logic behind it is in reset. SPI frames sent while ``rst_n``
is low are ignored. While the CPU is in reset the bus is idle.

Memory map
----------

The CPU sees one flat space of 1 MB at byte addresses 0x00000 to 0xFFFFF, held in the external
memory. Address bits 31 to 20 are ignored, so the space repeats every 1 MB. Every address is
cacheable, and the chip has no memory-mapped registers. A replayed instruction can repeat a load,
so devices whose reads have side effects must not be placed on the bus.

After any reset the CPU fetches its first instruction from address 0.

Instruction set
---------------

The CPU executes RV32IM with Zicsr in machine mode only. FENCE executes as a no-operation, and
FENCE.I waits until every earlier store has been written to the external memory and then
invalidates the instruction cache. WFI is described below, and MRET under Traps. Misaligned loads
and stores trap. Every other encoding is an illegal instruction.

CSRs
~~~~

=============== ======= ======= =============================================================
CSR             Address Access  Contents
=============== ======= ======= =============================================================
mstatus         0x300   RW      MIE (bit 3), MPIE (bit 7); MPP (bits 12:11) reads 3
misa            0x301   R       0x40001100 (RV32IM)
mie             0x304   RW      MEIE (bit 11), BEIE (bit 16)
mtvec           0x305   RW      trap base, bits 31:2; bits 1:0 read 0 (direct mode only)
mscratch        0x340   RW      free
mepc            0x341   RW      bits 31:2; bits 1:0 read 0
mcause          0x342   RW      trap cause
mtval           0x343   RW      trap value
mip             0x344   R       MEIP (bit 11), BEIP (bit 16)
mbuserr         0x7C0   RW      see below
mcycle(h)       0xB00   RW      core clock cycles while the core clock runs (0xB80 upper half)
minstret(h)     0xB02   RW      instructions retired (0xB82 upper half)
cycle, instret  0xC00   R       read-only copies (0xC02, and 0xC80, 0xC82 for the upper halves)
mvendorid       0xF11   R       0
marchid         0xF12   R       0
mimpid          0xF13   R       0
mhartid         0xF14   R       0
=============== ======= ======= =============================================================

An access to any other CSR number, and a write to a read-only CSR, is an illegal instruction.
All RW CSRs reset to 0.

mbuserr reads bit 31 as the bus error pending bit and bits 19:2 as the word address
(``BUS_ERROR_ADDR`` bits 17:0), so that the field reads as the word's byte address. Bits 30:20 and
1:0 read 0. A write clears the pending bit.

Traps
~~~~~

A trap saves the PC of the trapping instruction (or, for an interrupt, of the next instruction that
has not retired) in mepc, its cause in mcause and the value below in mtval, copies MIE to MPIE,
clears MIE and continues at mtvec. MRET restores MIE from MPIE, sets MPIE and continues at mepc.

================================= ========== =====================================
Cause                             mcause     mtval
================================= ========== =====================================
instruction address misaligned    0          the target address
instruction access fault          1          the PC
illegal instruction               2          the instruction word
breakpoint (EBREAK)               3          the PC
load address misaligned           4          the address
load access fault                 5          the address
store address misaligned          6          the address
environment call (ECALL)          11         0
external interrupt (``irq``)      0x8000000B 0
bus error interrupt               0x80000010 0
================================= ========== =====================================

An instruction access fault is raised when the word fetched has an uncorrectable error on the bus.
A load access fault is raised when the loaded word has an uncorrectable error on the bus. Other
words of the same cache line that have an uncorrectable error do not fault the access, but fault
any later access to them.

Interrupts are taken when mstatus.MIE is set and the interrupt's bit is set in both mip and mie.
The external interrupt has priority over the bus error interrupt. MEIP follows the ``irq`` pin
through a two-stage synchronizer. BEIP is set when a sub-word store meets an uncorrectable word in
its read-modify-write, and stays set until it is cleared by a write to mbuserr or to
``STATUS.BUS_ERROR`` over SPI.

WFI and idle
~~~~~~~~~~~~

WFI retires and then, while no interrupt is pending and enabled in mie (whatever mstatus.MIE says),
the core sleeps: its clocks stop once every queued store has been written and no bus transfer or
cache refill is in flight. The SPI port keeps working. When an interrupt becomes pending and
enabled the clocks restart, and the core takes the interrupt if mstatus.MIE is set or else
continues after the WFI. The cycle counter does not count while the core sleeps.

Timing seen by a program
~~~~~~~~~~~~~~~~~~~~~~~~

With every access hitting in the caches, the core retires one instruction per cycle, with these
exceptions.

========================================== ===========================================================
Instruction                                Cycles
========================================== ===========================================================
taken branch, JAL, JALR                    3 (the target is fetched after the branch resolves in EX)
MUL, MULH, MULHSU, MULHU                   4
DIV, DIVU, REM, REMU                       33
user of a load's result                    stalls until the load is three instructions ahead of it
CSR instruction                            waits until every older instruction has retired
MRET, WFI                                  retire, then fetch the next instruction anew
FENCE.I                                    retire, clear every I-cache tag (256 cycles), then fetch
                                           the next instruction anew from the bus
========================================== ===========================================================

A load of a word that an earlier store has written waits until the store has been written into the
data cache.

External memory bus
-------------------

The bus connects to one synchronous SRAM of 256 K words of 39 bits. ``bus_clk`` is the core clock
divided by three, and the SRAM samples its inputs on the rising edge of ``bus_clk``. A bus cycle is
the time between two rising edges. ``bus_clk`` is high for half a core clock period (4.27 ns) and
low for the remaining 21.37 ns of the 25.641 ns cycle, and the SRAM on the board must accept a
clock high time of 4.27 ns. The chip changes its outputs one core clock period (8.547 ns) after a
rising edge of ``bus_clk``, never while ``bus_clk`` is high, and they are valid at least 11 ns
before the next rising edge. This holds in every reset too, and from the fifth ``clk`` cycle after
power-up (section Resets). They hold for at least 8.547 ns less the difference between the pads'
delays behind each rising edge at the pins. Read data must be valid
on the pins 12 ns after the rising edge at which the SRAM drives it and stay valid until the next
rising edge.

Idle
  ``bus_cs_n``, ``bus_we_n`` and ``bus_oe_n`` are high and the chip drives no data pin.

Read
  In bus cycle n the chip drives ``bus_cs_n`` low, ``bus_we_n`` high and the address. The SRAM
  takes the address at the rising edge that ends cycle n and drives the data and check bits during
  cycle n+1, in which the chip holds ``bus_oe_n`` low. The chip takes the data at the rising edge
  that ends cycle n+1. Reads can follow each other in consecutive cycles.

Write
  In bus cycle n the chip drives ``bus_cs_n`` and ``bus_we_n`` low, the address, the data and the
  check bits, and ``bus_oe_n`` stays high. The SRAM writes at the rising edge that ends cycle n.
  A write never falls in a cycle in which ``bus_oe_n`` is low, so after a read the first write
  waits one cycle for the SRAM to release the data pins.

Cache refill
  A refill reads the four words of a 16-byte line in consecutive cycles, word 0 of the line first.

Store
  Every store retired by the CPU is written to the memory, in program order, one transfer a store.
  A word store is one write. A byte or halfword store is a read-modify-write of the word that holds
  it: a read, the merge, and a write to the same address, with no other transfer between them.

Check bits
~~~~~~~~~~

``bus_ecc`` holds the check bits of an extended Hamming (39,32) code. Data bit i is placed at
codeword position p(i), where positions 3, 5, 6, 7, 9 to 15, 17 to 31 and 33 to 38 are taken in
increasing order by data bits 0 to 31. Check bit k, for k from 0 to 5, is the XOR of the data bits
whose position has bit k set. Check bit 6 is the XOR of all 32 data bits and check bits 0 to 5.

On every read the chip corrects a single wrong bit and counts it in ``BUS_CORRECTED``. A word with
two wrong bits is uncorrectable and is counted in ``BUS_UNCORRECTABLE``. On a fetch or a load of
that word the access faults. A read-modify-write that meets an uncorrectable word writes the merged
word with check bits 0 and 1 inverted, so that it stays uncorrectable, keeps its word address in
``BUS_ERROR_ADDR``, sets ``STATUS.BUS_ERROR`` and raises the bus error interrupt.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================= ===========================================
Requests                                          Outcome
================================================= ===========================================
load of a word that an earlier store writes       the load returns the stored value
load that misses on a line that an earlier store  the refill reads the line after the store has
writes                                            been written to the memory
refill of a set that an earlier store has         the refill waits until the store has written
looked up and not yet written                     the data cache
store, FENCE.I, jump to the stored code           the jump executes the stored instruction
SPI write and a counter event in the same cycle   the write clears the counter and the event is
                                                  then counted
SPI write to CONTROL and CPU activity             the CPU reset follows the rules of Resets
BIST start while the CPU runs                     ignored; BIST starts only while the CPU is
                                                  held in reset
SPI write to STATUS.BUS_ERROR and a new bus error the new bus error sets the bit again
INJECT_REG and a retirement that writes the same  the injection inverts the parity of the word
register in the same cycle                        just written; one that lands in an earlier
                                                  cycle is overwritten by the write
================================================= ===========================================

SPI register port
-----------------

The SPI port is a target in mode 0 (clock idle low, data taken on the rising edge), most
significant bit first, at up to 20 MHz. A frame is 48 bits long while ``spi_cs_n`` is low:

======== ================================================================================
Bits     Content
======== ================================================================================
0 to 7   command: bit 7 is 1 for a write and 0 for a read, bits 6:0 the register address
8 to 15  turnaround, MOSI ignored
16 to 47 data, 32 bits, most significant first
======== ================================================================================

On ``spi_miso`` the chip sends 0xA5 during the command byte, zeros during the turnaround and the
register's contents during the data bits. The first bit is driven when ``spi_cs_n`` falls, and each
later bit is driven after the rising ``spi_sck`` edge that takes the MOSI bit before it, so the host
takes each MISO bit on the rising edge, as in any mode 0 target. Every frame returns the register's
contents as they were before the frame's own write. A write takes effect when its 48th bit has been
received. Frames that are cut short are ignored.

============================================== ==========
Host timing                                    Minimum
============================================== ==========
``spi_sck`` period                             50 ns
``spi_sck`` high, and ``spi_sck`` low          20 ns each
``spi_cs_n`` falling to the first rising SCK   30 ns
``spi_cs_n`` high between frames               100 ns
``rst_n`` rising to the first rising SCK       8.547 ns
============================================== ==========

``spi_cs_n`` and ``spi_mosi`` may change up to 20 ns after a rising SCK edge, and the chip is timed
to take them at the next one, 50 - 20 = 30 ns later. The release of the frame logic by
``spi_cs_n`` falling is timed the same way, so the host must leave at least 30 ns before the first
rising SCK edge, whatever its SCK rate. The registers that receive the command and the data are
reset by ``rst_n`` alone, and its release is timed to reach them within one core clock period of
the pin, which sets the minimum after ``rst_n``.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.
Write-only registers read 0.

======= ==================== ====== ==========================================================
Address Name                 Access Contents
======= ==================== ====== ==========================================================
0x00    ID                   R      0x50460001
0x01    CONTROL              RW     bit 0 CPU_RESET, bit 1 BIST_START (reads 0)
0x02    STATUS               R/W1C  see below
0x03    BUS_ERROR_ADDR       R      word address (bits 17:0) of the last uncorrectable read-modify-write
0x04    BIST_RESULT          R      bits 8:0, one fail bit an array, valid when BIST_DONE is set
0x05    RECOVERY_CYCLES      R/W    bits 7:0 the last recovery's length, bits 23:16 the longest
0x08    RECOVERY             R/W    recoveries from a pipeline error
0x09    REGFILE_PARITY       R/W    register file parity errors
0x0A    CHECKPOINT_CORRECTED R/W    checkpoint words corrected
0x0B    ICACHE_PARITY        R/W    instruction cache parity errors
0x0C    DCACHE_PARITY        R/W    data cache parity errors
0x0D    BUS_CORRECTED        R/W    bus words with one bit corrected
0x0E    BUS_UNCORRECTABLE    R/W    bus words with an uncorrectable error
0x10    INJECT_GROUP         W      bits 9:0, the parity group register to upset once
0x11    INJECT_FILL          W      bit 0 instruction cache, bit 1 data cache
0x12    INJECT_REG           W      bits 4:0, register x1 to x31, where 0 has no effect
0x13    INJECT_CHECKPOINT    W      bits 4:0 register, bits 13:8 codeword bit 0 to 38
0x15    FETCH_CONTROL        RW     bit 0 HOLD_OFF
======= ==================== ====== ==========================================================

STATUS holds ERR (bit 0), BUS_ERROR (bit 1), CPU_IN_RESET (bit 2), SLEEPING (bit 3), BIST_BUSY
(bit 4), BIST_DONE (bit 5) and BIST_FAIL (bit 6). Writing 1 to ERR or BUS_ERROR clears it, and the
other bits ignore writes. ERR is set whenever the pipeline's error flag rises, and drives the
``err`` pin. Nothing else sets it. Cache parity errors and bus errors leave it unchanged and are
counted in ICACHE_PARITY, DCACHE_PARITY, BUS_CORRECTED and BUS_UNCORRECTABLE.

RECOVERY_CYCLES measures each recovery in core clock cycles, from the first cycle in which the
pipeline's error flag is set to the cycle at whose end the first instruction after it retires, both
included. A flag that rises again before that retirement does not restart the measurement. Both
fields stop at 255, and any write clears them.

The seven counters are 16 bits wide and stop at 0xFFFF. Any write to a counter clears it.

BIST_RESULT bits are, from bit 0: instruction cache way 0, way 1, parity array and tag array, data
cache way 0, way 1, parity array and tag array, and the checkpoint array.

Fetch control
~~~~~~~~~~~~~

FETCH_CONTROL.HOLD_OFF turns off the I-cache's fetch hold, tag hold and way memo together
(Puffin-MCU specification, section Fetch hold). With it at 0 a fetch from the 64-bit entry that
the I-cache read last takes the instruction from the data arrays' held outputs, a fetch from the
set whose tags were read last leaves the tag array idle, and a fetch whose way is known from the
held tags reads only that way's data array. With it at 1 every fetch reads all four I-cache arrays,
as in release 1.2. Programs see no difference in results. With it at 0 a fetch that finds its hit
in a way that was not read is repeated at the cost of one cycle, which needs two lines of one set
fetched back to back, or an upset. The bit resets to 0 with ``rst_n`` and keeps its
value through a CPU reset and a recovery. Setting it takes effect within two core clock cycles of
the register update.

Error injection
~~~~~~~~~~~~~~~

Each injection register write acts once. A write is held until the core takes it: one made while
the core sleeps acts at the wake-up, and an INJECT_GROUP write that meets a pipeline flush acts on
the register after the flush. A second write of the same injection register before the first has
acted replaces it.

- INJECT_GROUP inverts the stored parity of the first group of the pipeline register with that
  number. The numbers are listed in Puffin-MCU specification, section Pipeline register numbers,
  and a number that is not listed there has no effect. The error flag rises and the core recovers.
- INJECT_FILL arms the cache named. The next word written into it by a refill has the parity bit
  of its byte 0 inverted, so that the next read of that word finds a parity error, invalidates the
  line and refetches it.
- INJECT_REG inverts the stored parity of a register file word. The next instruction that reads
  that register finds the parity error, and the word is reloaded from the checkpoint.
- INJECT_CHECKPOINT arms one bit. The next checkpoint write of that register stores that codeword
  bit inverted. A later reload of that register corrects it, writes the corrected word back and
  counts it in CHECKPOINT_CORRECTED.

Memory BIST
~~~~~~~~~~~

BIST runs a March C- test on all nine arrays at once. Writing 1 to CONTROL.BIST_START while the CPU
reset has taken effect starts it. BIST_BUSY is then set until the test ends, when BIST_DONE is set
and BIST_RESULT holds the fail bits. BIST_DONE stays set until the next BIST start or until
``rst_n`` resets the chip. A start while the CPU is not held in reset is ignored. BIST
leaves the arrays' contents undefined, so the CPU reset must follow before the CPU runs again, which
it does when CPU_RESET is cleared. BIST_BUSY stays set for 5,124 core cycles (10 operations on
each of 512 addresses and 4 cycles to finish the compares), about 43.8 us.
