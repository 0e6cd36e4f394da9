Puffin-MCU specification
========================

Puffin-MCU is a radiation-tolerant spacecraft controller in IHP SG13G2. An RV32IM core runs at
117 MHz from an external synchronous SRAM through an 8 KB instruction cache and an 8 KB data cache.
Upsets in the pipeline flops are detected by parity groups, held off at a triplicated commit stage
and repaired by a recovery unit that restores a checkpoint and replays. The scheme combines
pipelined logic parity with flush recovery and instruction checkpointing, as described in Cheng et
al., "Cross-Layer Resilience Exploration", sections "Resilience Technique Characterization" and
"Recovery Considerations". Triplicated flops take the place of hardened flops in the last stages,
because the library has no hardened flop.

The chip is one flat level. The top module ``puffin_top`` holds the pad ring around
``puffin_core``. Everything seen at the pins and registers is defined in the Puffin-MCU interface,
and this document gives the design behind it. The cases that the design review raised are listed,
with the runs that cover them, in the Puffin-MCU design review.


Pipeline
--------

The core is an in-order pipeline of five stages followed by a commit stage of three cycles. It
executes RV32IM with Zicsr in machine mode and retires one instruction per cycle while both caches
hit. Multiply takes 4 cycles in EX (8 by 32 bits a cycle) and divide takes 33, and both stall the
pipeline behind them.

========== ===================================================================================
Stage      Work
========== ===================================================================================
IF         I-cache read of both ways, the parity array and the tag array
ID         way select, tag and byte parity check, decode, register read with word parity check,
           forwarding
EX         ALU, shifter, branch resolution, multiply and divide, D-cache address
MEM        D-cache read, lookup in the store buffer and the write buffer
WB         way select, parity check, load alignment
C1 to C3   triplicated hold until the parity result of the instruction's last cycle is known
========== ===================================================================================

Stage timing
~~~~~~~~~~~~

The SRAMs set the stage boundaries. The next-PC logic drives the I-cache address pins directly, so
the arrays' own input registers serve as the fetch address register. The EX address adder drives
the D-cache address pins in the same way. Every array output goes into a register through at most
one 2:1 mux, and hit detection, way select, parity check and load alignment are done in the stage
after the read.

The table gives the read access times of the kit's slow-corner Liberty (1.08 V, 125 C) at light
load and what remains of the 8.547 ns period after 0.25 ns of uncertainty and a 5% late derate on
the access (for the 512x64 array, 8.547 - 0.25 - 1.05 x 6.42 = 1.56 ns). The remainder covers the
wire to the output register, the mux and setup.

=========== ============ ============ ============
Array       Access (ns)  Derated (ns) Left (ns)
=========== ============ ============ ============
512x64      6.42         6.74         1.56
512x16      6.25         6.56         1.73
256x32      5.13         5.38         2.91
64x64       5.15         5.41         2.89
=========== ============ ============ ============

The array-output registers carry the parity that the arrays store and are left out of the parity
groups, because an XOR tree in front of them does not fit in 1.56 ns (DR-10). The arrays need up to
1.05 ns of hold at the slow corner, and hold repair on their address, data and mask pins must keep
margin at the fast corner too.

Retirement and stores
~~~~~~~~~~~~~~~~~~~~~

An instruction retires at the end of C3 if the commit hold flag stayed clear. Architectural state
changes only at retirement, which covers the register file and its checkpoint word, the PC and
CSRs, the D-cache contents and the release of a store to the store buffer. The register file is
written from the voted C3 value, and ID forwards from EX, MEM, WB and C1 to C3.

A retiring store is released to the store buffer, which writes it to the bus. If it hit in the
D-cache it also goes to a one-entry write buffer, which writes the data arrays in the next cycle
that has no load in MEM. A load that matches a store anywhere between MEM and the write buffer
waits until that store has been written into the data arrays (DR-8). A store that missed is not
allocated, so a load of its word misses and follows the refill rules in section Caches.

The stall and forwarding conditions are set in the RTL. What a program sees of them (taken branch,
multiply, divide and load-use costs) is given in Puffin-MCU interface, section Timing seen by a
program.

Throughput
~~~~~~~~~~

With every access hitting, the core retires one instruction per cycle over a straight-line loop
body of loads, ALU instructions and full-word stores, with at most one store in four instructions,
counted without the loop branch. The workload run reports this as ``FIGURE ipc_permille``, 1000
times the instructions retired over the cycles in that body, and the specification's limit is 1000
or more. The store rate of that body, one store per four core cycles, is 75% of what the bus can
write (one word per bus cycle, every third core cycle), so the store buffer does not fill.


Protection and recovery
-----------------------

Parity groups
~~~~~~~~~~~~~

Every pipeline flop that holds only flushable state belongs to a parity group, except the
array-output registers. Pipeline registers are instances of ``puffin_preg``. A group of G flops
keeps the parity predicted from its D inputs in an extra flop with the same enable, and a
registered XOR tree compares it with the parity of the Q outputs every cycle. G is 12 by default
and may be set anywhere from 8 to 24 after the first synthesis. Each covered flop costs about two
XOR gates whatever G is, so G moves the cell count by only a few hundred cells (DR-13). Up to
G = 15 the check tree (G data bits and the stored parity bit) has four XOR levels, and from G = 16
to 24 it has five.

A field that passes unchanged from one stage to the next carries its stored parity with it instead
of predicting it again. An upset late in the cycle that the source group misses then shows up as a
mismatch at the destination (DR-11). A carried field is held in a pipeline register of its own, so
that its groups line up from stage to stage.

The group results of each pipeline register are ORed locally, and the local results are ORed into
the commit hold flag register beside the commit stage. This OR crosses about a millimetre of core
and must close in one cycle. No register may be added to it, because the group register and the
flag register are the two fixed stages on which the commit hold is built.

=============== =====================================================
Cycle           Event
=============== =====================================================
t               upset in a grouped flop
end of t        group result register set
end of t+1      commit hold flag set
t+2             commit stage holds every unretired instruction
=============== =====================================================

An instruction spends its last grouped cycle in WB. C1 to C3 hold it for three more cycles, so an
upset in that cycle is seen by the commit stage before the instruction can retire.

The flush clears the flag and resets every grouped flop together with its parity flop. A group
that held a corrupted value, or whose flops are disabled (an idle divider, for example), therefore
cannot keep the flag set after recovery (DR-2). A separate sticky bit, ``STATUS.ERR``, is set when
the flag rises, drives the ``err`` pin and is cleared over SPI.

Pipeline register numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

``INJECT_GROUP`` takes a 10-bit pipeline register number. Each ``puffin_preg`` instance takes its
number from its ``ID`` parameter, and an injection inverts the stored parity of its first group. The
numbers are assigned as the pipeline registers are written, and the list is added to this section
when the register set is fixed.

Commit stage, PC and CSRs
~~~~~~~~~~~~~~~~~~~~~~~~~

C1 to C3, the PC and the CSRs are triplicated flops with majority voters (``puffin_tmr_reg``). A
copy that is not loaded in a cycle reloads the vote, so a single upset is scrubbed in one cycle.
Synthesis must keep all three copies, and the floorplan places each copy in its own region so that
one strike cannot upset two copies of a bit.

Register file
~~~~~~~~~~~~~

The register file holds x1 to x31 in flops, 32 bits and one parity bit a word. The parity is
generated when the word is written from C3 and checked on every read in ID. A failed check is
registered and joins the group results into the commit hold flag, and the number of the failing
register is kept for the reload. It is counted in ``REGFILE_PARITY``.

Checkpoint
~~~~~~~~~~

The recovery unit keeps a SEC-DED copy of each register in the 64x64 checkpoint array, one word per
register, in the (39,32) code of the bus (Puffin-MCU interface, section Check bits). The word is
written at retirement together with the register file. The array is single-port, and nothing
retires during a recovery, so the reload and the write-back of a corrected word never meet a
retirement write. A corrected word is counted in ``CHECKPOINT_CORRECTED``.

Retired stores
~~~~~~~~~~~~~~

A store cannot be replayed once it has retired, so nothing that holds one is protected by parity
alone (DR-3).

- The store buffer keeps each store as SEC-DED codewords, with the word address and byte strobes in
  a codeword of their own, and frees an entry only when its bus write has completed.
- The write buffer keeps its store as codewords too, and the byte parity written with it into the
  D-cache is generated from the corrected word.
- Read-modify-write corrects, merges and re-encodes between codeword registers.
- The bus output registers (address, strobes, data, check bits and output enables) are triplicated,
  with the voters at the pads.
- Recovery leaves the bus unit running, so a retired store reaches the bus once, even when a
  recovery happens while it is queued.

Recovery sequence
~~~~~~~~~~~~~~~~~

When the commit hold flag rises, the recovery unit does the following.

1. It flushes the pipeline and C1 to C3, which clears the flag.
2. It takes the PC and CSRs from their voted copies and restarts fetch at the oldest unretired
   instruction.
3. It returns the cache state machines to a clean point and invalidates any line being filled. The
   words of the aborted refill are dropped (R2-3).
4. It reloads from the checkpoint only a register word whose parity failed, and writes a corrected
   checkpoint word back.
5. It counts the recovery in ``RECOVERY`` and its length in ``RECOVERY_CYCLES``.

The oldest unretired instruction must retire again within 48 cycles of the flag with all accesses
hitting. The recovery run reports the worst case as ``FIGURE recovery_cycles``, counted as
``RECOVERY_CYCLES`` counts, and the specification's limit is 48. The worst case is a divide at the
head of the pipeline (DR-1).

=========== ==================================================================================
Cycle       Step
=========== ==================================================================================
1           flag set, restart PC on the I-cache address pins, flush at the end of the cycle
2           IF
3           ID
4 to 36     EX, divide
37          MEM
38          WB
39 to 41    C1 to C3, the divide retires at the end of cycle 41
=========== ==================================================================================

When the divide's operand register is the one being reloaded, the checkpoint array is read in cycle
1, the corrected word is written into the register file at the end of cycle 3, and ID waits one
cycle. The divide then retires at the end of cycle 42. Either case leaves at least 6 cycles to the
limit. Reloading all 31 registers instead, one a cycle, would end at cycle 33 and put the divide's
retirement near cycle 72.

Error injection
~~~~~~~~~~~~~~~

The SPI port can invert the stored parity of a chosen pipeline register's first group, the parity
written with the next I-cache or D-cache fill word, the parity of a chosen register word, or one
bit of a chosen checkpoint word. The testbench and flight software use it to exercise every
detection and correction path from outside. The registers and their effect are given in
Puffin-MCU interface, section Error injection.


Caches
------

The instruction and data caches share one geometry over the 1 MB external space. All nine arrays of
the chip are the kit's single-port ``_bm_bist`` macros behind the ``puffin_sram`` wrapper, with
``A_DLY`` tied high.

====================== =============================================
Property               Value
====================== =============================================
Size                   8 KB each
Organization           two-way set-associative, 256 sets
Line                   16 bytes, four words
Byte address           A[19:0]
Tag                    A[19:12], 8 bits
Set                    A[11:4]
Data array index       A[11:3] (set and word pair)
Word in the entry      A[2]
====================== =============================================

================ ================================= ================ ==========================================
Array            Macro                             Size (um)        Contents
================ ================================= ================ ==========================================
Way 0, way 1     RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  one way each, two words an entry
Parity           RM_IHPSG13_1P_512x16_c2_bm_bist   236.80 x 191.34  byte parity, eight bits for each way
Tags             RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78  tag, valid and parity for each way
Checkpoint       RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   one (39,32) codeword for each register
================ ================================= ================ ==========================================

Each cache has two data arrays, a parity array and a tag array. The tag parity covers the tag and
the valid bit of its way. The way to replace on a refill is chosen by the cache control and is not
seen at the interface.

Lookup
~~~~~~

The I-cache reads both ways, the parity array and the tag array in IF, and ID compares the tags,
selects the way and checks the byte parity of the selected word. The D-cache does the same in MEM
and WB. The parity check covers all four bytes of the addressed word, whatever the access size.

Write policy
~~~~~~~~~~~~

The D-cache writes through and allocates on read misses only. A store hit writes its bytes and
their parity through the byte masks. Because no line is ever dirty, a line can always be
invalidated without loss.

Parity errors
~~~~~~~~~~~~~

A byte parity or tag parity error invalidates the line and refetches it as a miss. It is counted in
``ICACHE_PARITY`` or ``DCACHE_PARITY``. Fill data carries byte parity generated at the ECC decoder
from the checked word, so an upset in a fill register shows up as a parity error on the next read
(DR-9).

Refills
~~~~~~~

A refill reads the four words of the line in consecutive bus cycles, word 0 first. The following
rules apply.

- A refill starts only after every older store to its line has been written on the bus (DR-6).
- A refill of a set starts only when no older store that has looked up that set is still waiting to
  write the data arrays (R2-2). Without this, a store to a line in one way can write its word into
  the line that replaced it. A younger store that looked up the set while the refill waited repeats
  its lookup afterwards, so it cannot hold the refill back.
- Recovery invalidates a line being filled. The bus unit finishes the reads of the aborted refill
  and discards their data, and a new refill starts only after that, so no word of the old line is
  taken as the new line's data (R2-3).
- A fill word with an uncorrectable error is written with all four of its byte parity bits
  inverted. Only the requested word faults the access. A later access to another marked word finds
  the parity error, refetches the line and faults then (R2-4). All four bits are inverted because
  a sub-word store hit rewrites the parity of its own bytes only. Such a read is counted in
  ``ICACHE_PARITY`` or ``DCACHE_PARITY``, since the cache cannot tell the mark from an upset, and
  the refetch counts in ``BUS_UNCORRECTABLE`` again.
- When the core is about to sleep, an I-cache refill in flight is received and written before the
  fetch clock stops (R2-1, section Clock gates and WFI).

FENCE.I waits until the store buffer is empty and then invalidates the I-cache (DR-6). After a
reset both caches clear their tag arrays, one set a cycle, before the first fetch completes.


Bus unit
--------

The bus unit connects to one synchronous SRAM of 256 K words of 39 bits (32 data and 7 check bits
of an extended Hamming code). It runs on ``bus_clk``, and its pin registers are clocked by it. The
transfer rules, the code and the order of requests are given in Puffin-MCU interface, section
External memory bus. A read takes two bus cycles, and reads can follow each other in consecutive
cycles. A write takes one cycle. A sub-word store is a read-modify-write of its word with no other
transfer in between.

A single-bit error is corrected and counted in ``BUS_CORRECTED``. A double-bit error is counted in
``BUS_UNCORRECTABLE``. On a fetch or a load of the word the access faults. A read-modify-write that
meets one writes the merged word with check bits 0 and 1 inverted so that it stays uncorrectable,
keeps its word address in ``BUS_ERROR_ADDR``, sets ``STATUS.BUS_ERROR`` and raises the bus error
interrupt, since the store has already retired.

Stores reach the bus in program order, one transfer a store. Refills are ordered against them by
the rules in section Refills.


SPI register port
-----------------

The SPI port is a mode 0 target of 48-bit frames on ``spi_sck``, with its registers listed in
Puffin-MCU interface, section SPI register port. It holds the error counters, the error status, the
CPU reset and BIST control and the injection registers.

The frame logic runs on ``spi_clk`` and is reset directly by ``spi_cs_n`` high or ``rst_n``, because
SCK runs only inside a frame and a synchronizer on it would lose the first bits (DR-5). Its release
is timed against the first rising SCK edge. The MISO register resets to the first bit of the
response (1, the top bit of 0xA5), so the first bit is on the pin as soon as ``spi_cs_n`` falls.
A received word and its request are held in registers that only ``rst_n`` resets until the core
domain has taken them, so a frame whose ``spi_cs_n`` rises 25 ns after the last edge still writes.

The request crosses into the core clock domain through a two-flop synchronizer. For a read, the
turnaround byte gives 8 SCK periods, 400 ns at 20 MHz or about 46 core cycles, for the command to
cross and the register value to come back. The value is stable before SCK samples it, and the
constraints give that crossing its written reason.


Memory BIST
-----------

BIST runs a March C- test on all nine arrays at once through their ``A_BIST_*`` ports, at the core
clock, with solid data backgrounds. Shallower arrays ignore the addresses they do not have. Read
data arrives 6.4 ns after the edge, so a comparator stands beside each array and compares in the
following cycle. BIST is started and read back over SPI while the CPU is held in reset, and its
length and result bits are given in Puffin-MCU interface, section Memory BIST.


Clocking
--------

============= ================================================= ============ ================
Clock         Source                                            Period (ns)  Modes
============= ================================================= ============ ================
core_clk      pad ``clk``                                       8.547        func
bus_clk       core_clk through the bus unit clock gate, every   25.641       func
              third cycle
bus_fwd_clk   bus_clk on pad ``bus_clk``                        25.641       func
spi_clk       pad ``spi_sck``, asynchronous                     50.0         func
scan_clk      pad ``clk``                                       40.0         shift, capture
============= ================================================= ============ ================

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, with 5% OCV.

The bus clock is divided on a clock gate. A divide-by-three counter on core_clk enables the bus
unit clock gate one cycle in three, and the constraints define bus_clk on the gate's output as
core_clk divided by three. bus_clk is high for half a core period (4.27 ns) in each 25.641 ns, and
its rising edges coincide with rising edges of core_clk. The gate stands near the root with the
others, so the tree balances bus and core sinks together and transfers between the two domains are
ordinary synchronous paths. The same gate stops the bus clock in WFI.

bus_clk leaves the chip on the ``bus_clk`` pad as the forwarded clock, bus_fwd_clk, against which
the bus ports are timed. spi_clk reaches only the SPI frame logic. Its crossings into the core
domain are asynchronous and go through the synchronizer and held registers of section SPI register
port.

Clock gates and WFI
~~~~~~~~~~~~~~~~~~~

The clock gates stand near the root. Trunks down to the last gating level use double width and
spacing. Skew is at most 0.6 ns and insertion delay at most 3.5 ns from the ``clk`` pad.

============= =========================================================== ====================================
Gate          Covers                                                      Closes in WFI
============= =========================================================== ====================================
fetch         IF, I-cache control and arrays                              once no I-cache refill is in flight
                                                                          and its last word is written
execute       ID, EX, register file, multiply and divide                  when the WFI has retired
memory        MEM, WB, D-cache control and arrays, write buffer, store    once the store buffer and the write
              buffer                                                      buffer are empty and no bus
                                                                          transfer is in flight
commit        C1 to C3, PC, CSRs, recovery unit, checkpoint array         when the WFI has retired
bus           bus unit and pin registers (bus_clk)                        with the memory gate
SPI registers core-clock side of the SPI port, counters, injection        when the WFI has retired, and
                                                                          opens for each SPI request
BIST          BIST controller, comparators, array BIST clocks             closed except while BIST runs
============= =========================================================== ====================================

The divider, the wake-up synchronizer, the reset synchronizers and the gate enables run on the
ungated core clock. The SPI register gate is the only one that opens while the core sleeps, for each
request from the frame logic, so a host can poll the counters.

WFI retires, and then, while no interrupt is pending and enabled in ``mie``, the gates close as the
table gives. The memory and bus gates wait for the store buffer (DR-7), so a store issued just
before the WFI is on the bus before the clocks stop. The fetch gate waits for an I-cache refill
(R2-1), because a refill stopped half way would leave the fetch unit waiting on wake-up for words
that never arrive. Younger instructions already in the pipeline are held or flushed as the RTL
decides, and these rules hold either way. ``STATUS.SLEEPING`` reads 1 while the core sleeps. When
an interrupt becomes pending and enabled, all gates open together. A CPU reset request also wakes
the core, so that the bus unit can reach a quiet point before the reset takes effect.

With the gates near the root, a sleeping core leaves running only the root trunk, the ungated logic
and the SPI port. That is how standard-cell power in WFI, with a host polling over SPI, stays at or
below 15% of full load.

Test mode
~~~~~~~~~

In test mode (``test_mode`` 1) every register runs on ``clk``. Each clock gate's test enable is
driven by ``test_mode``, so every gate is open and bus_clk follows clk. A clock mux puts the SPI
frame logic on clk. Every asynchronous reset then comes from ``rst_n`` alone, so neither
``spi_cs_n`` nor a reset synchronizer can reset a flop during shift. The four chains shift at
25 MHz. With the estimated 5,000 flops they are about 1,250 flops long, which takes 50 us a load.


Resets
------

The chip has three resets. Each one alone does the following.

===================== ============================================ ==========================================
Reset                 Resets                                       Keeps
===================== ============================================ ==========================================
``rst_n`` low         everything, asserted asynchronously          nothing
CPU reset bit         pipeline, caches, recovery unit, bus unit    SPI port and registers, error counters,
                                                                   ``STATUS.ERR`` and ``BUS_ERROR``,
                                                                   ``BUS_ERROR_ADDR``, BIST
``spi_cs_n`` high     SPI frame logic                              received word and its request, every
                                                                   register
===================== ============================================ ==========================================

``rst_n`` is released through a synchronizer in each clock domain (core_clk and bus_clk). The SPI
frame logic has none and is released by ``spi_cs_n`` falling. After release both caches clear
their tags and the CPU fetches from address 0.

The CPU reset bit (``CONTROL.CPU_RESET``) is a request to the bus unit, which completes the transfer
in flight and then lets the reset take effect at a bus cycle boundary (DR-12). A read-modify-write
that has started counts as one transfer and completes its write. Queued stores that have not
started are discarded. While the bit is set the bus stays idle and ``STATUS.CPU_IN_RESET`` reads 1.
Clearing it restarts the CPU as after ``rst_n``, including the tag clear.

No port accepts a transfer while the logic behind it is in reset. SPI frames are ignored while
``rst_n`` is low, and the bus is idle while the CPU is in reset. A frame that starts in the first
SCK cycle after a reset ends must work, and so must the first bus transfer after the CPU reset is
cleared.


Modes
-----

======== ============= =========== =============================================================
Mode     ``test_mode`` ``scan_en`` Clocks and pins
======== ============= =========== =============================================================
func     0             0           core_clk, bus_clk, bus_fwd_clk, spi_clk
shift    1             1           scan_clk on ``clk``, scan in on ``bus_data[3:0]``, scan out on
                                   ``bus_addr[3:0]``
capture  1             0           scan_clk on ``clk``
======== ============= =========== =============================================================


Port timing
-----------

============== ============ ======== ========= ======== =======================================
Ports          Clock        In (ns)  Out (ns)  Load     Left inside the chip (ns)
============== ============ ======== ========= ======== =======================================
``bus_*``      bus_fwd_clk  12       11        10 pF    13.39 in, 14.39 out, see below
``spi_*``      spi_clk      20       20        10 pF    29.75 each way
scan in, out   scan_clk     10       10        10 pF    29.75 each way
other pads                                     10 pF    asynchronous or static
============== ============ ======== ========= ======== =======================================

Each figure on the right is the period less the external delay and 0.25 ns of uncertainty. For the
bus, 25.641 - 12 - 0.25 = 13.39 ns from the pin to the input register and 25.641 - 11 - 0.25 =
14.39 ns from the output register to the pin. The SRAM launches and samples on bus_fwd_clk, which
reaches its pin later than bus_clk reaches the pin registers by the path through the ``bus_clk``
pad. That delay is taken from the input budget and added to the output budget. Output hold at the
SRAM (minimum delay 0) is met by the pin registers' clock-to-output and voter delay, because the
outputs and the forwarded clock leave from the same edge through pads of the same kind.

The SPI output is launched by the rising SCK edge that takes the previous MOSI bit, so MISO has a
whole SCK period less 20 ns (50 - 20 - 0.25 = 29.75 ns, including SCK's own way in), since half a
period cannot cover the pad delays into 10 pF. ``spi_mosi`` and ``spi_cs_n`` are timed against the
rising edge with the same 20 ns. The minimum input delay is 0, so the MOSI path must not be shorter
than the SCK path to the capture flop. The scan figures are a quarter of the 40 ns scan period.

``irq`` is synchronized, ``rst_n`` is asserted asynchronously and released through synchronizers,
``test_mode`` and ``scan_en`` are static within a mode, and ``err`` is a sticky status read at any
time. The constraints give each of these its written reason.


Floorplan
---------

Size
~~~~

The core size rests on this cell estimate. The first synthesis replaces it, and the outline is
fixed at RTL freeze from the first layout's cell area. G is set within its range to come nearest
32,000 cells. If the count is still off, the planned size is corrected, and no logic is added and
no function cut to reach it.

============================================ ======== ========
Unit                                         Flops    Cells
============================================ ======== ========
fetch and I-cache control                    250      2,500
decode and register file                     1,100    5,500
execute, multiply, divide                    400      4,500
CSRs and traps                               350      2,000
memory stage, D-cache control, store buffer  400      3,000
commit stage, triplicated                    1,000    2,500
recovery unit and checkpoint                 350      2,000
parity groups at G = 12                      300      5,400
bus unit                                     250      2,000
SPI port, counters, injection                300      1,500
memory BIST                                  250      2,500
clocks, resets, test muxes                   50       500
total                                        5,000    33,900
============================================ ======== ========

Die and pads
~~~~~~~~~~~~

The die is set by the pad ring. The pad cells are 80 um wide and 180 um deep, with 180 um corner
cells. The west side carries 23 pads, so the ring is 23 x 80 + 2 x 180 = 2,200 um on a side. The
other sides carry 22 pads (1,760 um) and are filled to the same length. The kit's 70 um bond pads
and a 70 um allowance for the seal ring lie outside the ring, which gives a die of
2,200 + 2 x 140 = 2,480 um square. Inside the pads the ring leaves 2,200 - 2 x 180 = 1,840 um, which holds the core and a
76 um band on each side for the core supply ring. The chip is pad-limited, since the core alone
would need a ring of only 1,688 + 2 x 180 = 2,048 um and the supply ring.

The 89 pads are 71 signal pads, five VDD and five VSS for the core and four IOVDD and IOVSS pairs.
Each side has one VDD, one VSS, one IOVDD and one IOVSS. The clock, reset, SPI and test pins and
``irq`` and ``err`` are on the west side. The 61 bus pins run clockwise from the north-west corner
in the order ``bus_clk``, strobes, address, data, check bits. With 18 bus pins on each of the
north, east and south sides, the last 7 bus pins and the fifth VDD and VSS fill the west side to 23,
at its south end.

========= ======================================================================== ======
Side      Pads                                                                     Count
========= ======================================================================== ======
North     ``bus_clk``, three strobes, 14 address bits, four supplies               22
East      4 address bits, 14 data bits, four supplies                              22
South     18 data bits, four supplies                                              22
West      ``clk``, ``rst_n``, ``spi_*``, ``test_mode``, ``scan_en``, ``irq``,      23
          ``err``, four supplies, the 7 check bits, the fifth VDD and VSS
========= ======================================================================== ======

If the drop map asks for the fifth VDD and VSS on another side, that side gives two bus pins to the
west side, and the counts stay the same.

Core
~~~~

The core is square at 53% utilization, counting cells and SRAMs.

====================================== ==============
Item                                   Area (mm2)
====================================== ==============
cells after scan, tree and repair      0.670 (estimate)
4 x 512x64 (784.48 x 191.34 um)        0.600
2 x 512x16 (236.80 x 191.34 um)        0.091
2 x 256x32 (416.64 x 118.78 um)        0.099
1 x 64x64 (784.48 x 64.36 um)          0.050
total                                  1.510
====================================== ==============

1.510 / 0.53 = 2.850 mm2, so the core is 1,688 um on a side. The 20 um halos around the arrays
take at most 0.28 mm2, so the cells fill about 0.670 / (2.850 - 0.840 - 0.28) = 39% of the rows
that remain.

Macro placement
~~~~~~~~~~~~~~~

Metal5 is horizontal and is the only signal layer over an SRAM, so wires cross an array from west
to east and never from north to south. The kit's macros have their signal pins on the bottom edge
in R0, and arrays are placed in R0 or MX only, with a 20 um halo and at least 80 um between facing
pin edges.

================================= ================================ ============ ===========
Arrays                            Place                            Orientation  Pins face
================================= ================================ ============ ===========
I-cache way 0 and way 1           row along the north core edge,   R0           south
                                  from the west edge
I-cache tag and parity            below the fetch strip            MX           north
D-cache way 0 and way 1           row along the south core edge,   MX           north
                                  from the west edge
D-cache tag and parity            above the memory strip           R0           south
Checkpoint                        centre band, by the recovery     R0 or MX     the recovery
                                  unit                                          unit
================================= ================================ ============ ===========

Each row is 784.48 + 40 + 784.48 = 1,608.96 um long with a double halo between the ways, which
leaves a channel of 79 um at its east end. The north and south bus pins reach the bus unit on the
east side through these channels. The check bits on the west side reach it over the south row on
Metal5.

The fetch strip under the north row holds IF and the I-cache control, with the I-cache tag and
parity arrays on its far side facing it. Its height is at least the 80 um between facing pin edges,
of which 40 um lies outside the halos. The I-cache control (about 0.05 mm2 at the estimate's average
of 20 um2 a cell) therefore also spreads into the centre band beside the tag and parity arrays.
The memory strip above the south row is laid out the same way for MEM and the D-cache. Each edge
zone is 191.34 + 80 + 191.34 = 462.68 um deep, which leaves a centre band of
1,688 - 2 x 462.68 = 762.6 um between the parity arrays. Decode, execute, the register file, the
commit stage and the recovery unit with its checkpoint array fill the centre band. Its west end holds the clock, reset, SPI and BIST control,
and its east end the bus unit. The three copies of the commit stage, PC and CSRs are placed in
three separate regions of the band.


Power plan
----------

TopMetal1 and TopMetal2 carry only the core ring and the supply mesh, and signals use Metal1 to
Metal5. The ring lies in the 76 um band between the pads and the core. The Metal1 rails are
strapped to TopMetal1, and Metal5 stripes cross the arrays' Metal4 supply pins. The grid is fed
only from the pads. Stripe widths and pitches are set from the drop and current-density reports.

Peak load is the greater of two cases, a cache-resident loop that reads both caches and writes the
checkpoint every cycle (the workload run) and BIST on all arrays at once (the bist run).

================================ ==========================================================
Target                           Limit
================================ ==========================================================
Static IR drop                   2% a rail at 1.25 times peak power, which is 2 / 1.25 =
                                 1.6% at the workload's power, as sign-off measures it
Supply EM                        every supply wire and via under half the technology LEF's
                                 DC limit at 1.25 times peak current, which is 0.5 / 1.25 =
                                 40% of the limit at peak current
Idle power                       standard-cell power in WFI, with a host polling over SPI,
                                 at most 15% of full load
================================ ==========================================================

The chip is one level, so the whole drop budget belongs to it.


Known limits
------------

These weaknesses are accepted in the design.

Window on computed values (DR-11)
  An upset in a grouped flop late in the cycle can pass into a value computed in that cycle before
  the flop's own check sees it. Where the destination makes fresh protection from that value (the
  commit stage entry and the array address pins), the error escapes. The window is the
  flop's check path less its shortest path to the destination. At G = 12 the check path is four
  XOR levels and the OR over the register's groups, about 1.1 to 1.5 ns at the slow corner at the
  kit's light-load XOR delay of about 0.25 ns a level. For a one-gate path that is up to about 15%
  of the cycle, for upsets in flops that are loaded in that cycle. At a destination that predicts
  parity from the same value, the window opens only where the path and the destination's
  prediction tree together are faster than the source check. This is an estimate from library
  delays, and the trial netlist's timing replaces it.

Devices with read side effects (DR-4)
  A replay can repeat a load, so such devices are not supported on the bus. The whole space is
  cacheable memory.

Transients in logic
  The scheme covers upsets in flops and arrays. A transient in combinational logic that reaches a
  flop and its predicted parity alike is not detected. This matches the upset model of Cheng et
  al., "Cross-Layer Resilience Exploration", section "Case Study".

Scrubbing during sleep
  The triplicated flops are scrubbed only while their clock runs. During a long WFI, a second
  upset in another copy of the same bit can outvote the good copy.

Double faults in one register
  A register word whose parity fails while its checkpoint word has two bad bits cannot be
  restored. This lies outside the single-upset model, and the outcome is undefined.

Sub-word store into an uncorrectable word
  The merged word is written uncorrectable and reported through the bus error interrupt. The other
  bytes of that word are lost.

Recovery bound
  The 48-cycle bound assumes that every access of the replay hits. A miss adds its refill time.

BIST backgrounds
  March C- with solid backgrounds does not target coupling between bits of the same word.
