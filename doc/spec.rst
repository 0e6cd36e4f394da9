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
hit.

========== ===================================================================================
Stage      Work
========== ===================================================================================
IF         I-cache read of both ways, the parity array and the tag array, unless the arrays
           still hold the word (section Fetch hold)
ID         way select, tag and byte parity check, decode, register read, forwarding
EX         ALU, shifter, branch resolution, multiply and divide, D-cache address
MEM        D-cache read
WB         way select, tag and byte parity check, load alignment, match against pending stores
           and the write buffer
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
groups, because an XOR tree in front of them does not fit in 1.56 ns (DR-10). In the trial
placement (slow corner, ideal clocks) the array read paths have between +0.35 ns and +1.03 ns of
slack, the BIST compare paths included. The arrays need up to 1.05 ns of hold at the slow corner,
and hold repair on their address, data and mask pins must keep margin at the fast corner too.

Multiply and divide
~~~~~~~~~~~~~~~~~~~

Multiply takes 4 cycles in EX. The multiplier operand is taken in digits of 11, 11 and 10 bits, one
digit in each of the first three cycles, and the fourth cycle only reads the result registers. A
step of 8 by 32 bits a cycle would have put its last step into that fourth cycle, and about 9 ns
of logic in front of the result mux and the parity tree. Divide is restoring and takes 33 cycles,
with the RISC-V results for division by zero and overflow. Both stall the pipeline behind them.

Stalls and flushes
~~~~~~~~~~~~~~~~~~

Branches are resolved in EX, and fetch continues on the fall-through path until then. A CSR
instruction waits in ID until every older instruction has retired, because the CSRs change only at
retirement. MRET, WFI and FENCE.I retire with a pipeline flush and a refetch of the next PC, and
after a WFI fetch stays stopped until the core wakes. The table gives the costs with every access
hitting, except after FENCE.I, which empties the I-cache.

===================================== ================================================
Case                                  Cycles
===================================== ================================================
taken branch, JAL, JALR               3 (2 lost to the refetch)
MUL, MULH, MULHSU, MULHU              4
DIV, DIVU, REM, REMU                  33
user of a load result                 2 lost at distance 1, 1 at distance 2, none from
                                      distance 3
CSR instruction                       about 6, for the older instructions to retire
MRET, WFI                             about 9, flush and refetch
FENCE.I                               about 9, plus 256 for the I-cache tag clear and
                                      the refills of the code that follows
recovery                              10, or 42 with a divide at the head
===================================== ================================================

Retirement and stores
~~~~~~~~~~~~~~~~~~~~~

An instruction retires at the end of C3 if the commit hold flag stayed clear. Architectural state
changes only at retirement, which covers the register file and its checkpoint word, the PC and
CSRs, the D-cache contents and the release of a store to the store buffer. The register file is
written from the voted C3 value, and ID forwards from EX, MEM, WB and C1 to C3. Nothing retires in
the cycle in which the flag is seen. Interrupts are taken at C3, with the PC of the next unretired
instruction in ``mepc``.

A store looks up the D-cache like a load. When it leaves WB it joins a queue of pending stores
(three entries), which holds stores that have looked up the cache and not yet retired. A store
retires only when the store buffer has a free entry and, if it hit, the write buffer has a free
entry. At retirement a store that hit moves to the two-entry write buffer, and every store goes to
the store buffer, which writes it to the bus. A store that missed is not allocated and skips the
write buffer.

The write buffer writes its older entry into the data arrays in any cycle in which no load reads
the arrays and no fill word is written, and the younger entry moves up in the cycle after. With
two entries a store every fourth instruction always finds a free one, because the buffer is
emptied in the cycles of the stores' own lookups that no load takes. A load in WB whose word
address matches a pending store or either write buffer entry waits until that store has been
written into the data arrays (DR-8). A waiting load does not read the
arrays, so it does not hold off the write buffer that it waits for.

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
registered XOR tree compares it with the parity of the Q outputs every cycle. G is 8
(``puffin_pkg::PARITY_GROUP``), chosen from the trial synthesis in section Size. The check tree
(eight data bits and the stored parity bit) has four XOR levels.

The functional constraints bound each group's check path, from its data and parity flops to its
error flop, to 2.5 ns without clock latency. Nothing else keeps these paths short, since they have
most of the cycle to spare, and an upset reaches the check in its own cycle only if the path is
short (section Known limits).

A field that passes unchanged from one stage to the next carries its stored parity with it instead
of predicting it again. An upset late in the cycle that the source group misses then shows up as a
mismatch at the destination (DR-11). A carried field is held in a pipeline register of its own, so
that its groups line up from stage to stage. C1 keeps the group parity that WB carried and checks
it once more, so that a late upset in WB cannot pass into the triplicated stages unflagged.

The group results of each pipeline register are ORed locally, and the local results are ORed into
the commit hold flag register beside the commit stage. This OR crosses about a millimetre of core
and must close in one cycle. No register may be added to it, because the group register and the
flag register are the two fixed stages on which the commit hold is built. In the trial placement
the worst path into the flag register (a multiplier group to the flag) has +5.26 ns of slack.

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
cannot keep the flag set after recovery (DR-2). The caches' refill registers are not flushed,
because recovery still needs the line that they hold, and they clear a held error by a load of
their own (section Refills). A separate sticky bit, ``STATUS.ERR``, is set when the flag rises,
drives the ``err`` pin and is cleared over SPI. The flush signal (``pipe_kill``) also pulses when
MRET, WFI or FENCE.I retires.

Pipeline register numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

``INJECT_GROUP`` takes a 10-bit pipeline register number. Each ``puffin_preg`` instance takes its
number from its ``ID`` parameter, and an injection inverts the stored parity of its first group
(bits 7:0). Instances are named below ``puffin_core``. A carried register takes its parity from the
register named, and the others predict it. Numbers that are not listed hit nothing.

====== ======================================= ====== ============================================
Number Register                                Bits   Parity
====== ======================================= ====== ============================================
0      ``u_cpu.u_fetch.u_if_state``            1      predicted
1      ``u_cpu.u_fetch.u_if_pc``               30     carried from the ID PC when IF asks again,
                                                      predicted otherwise
2      ``u_cpu.u_fetch.u_id_state``            2      predicted
3      ``u_cpu.u_fetch.u_id_pc``               30     carried from the IF PC
4      ``u_cpu.u_fetch.u_id_instr``            33     predicted
5      ``u_cpu.u_execute.u_state``             3      predicted
6      ``u_cpu.u_execute.u_pc``                30     carried from ID
7      ``u_cpu.u_execute.u_rd``                5      predicted
8      ``u_cpu.u_execute.u_operand_a``         32     predicted, also holds a finished multiply
                                                      or divide result
9      ``u_cpu.u_execute.u_operand_b``         32     predicted
10     ``u_cpu.u_execute.u_imm``               32     predicted
11     ``u_cpu.u_execute.u_control``           24     predicted
12     ``u_cpu.u_memory.u_mem_state``          1      predicted
13     ``u_cpu.u_memory.u_mem_rd``             5      carried from EX
14     ``u_cpu.u_memory.u_mem_data``           72     predicted
15     ``u_cpu.u_memory.u_wb_state``           1      predicted
16     ``u_cpu.u_memory.u_wb_rd``              5      carried from MEM
17     ``u_cpu.u_memory.u_wb_data``            72     carried from MEM
600    ``u_cpu.u_execute.u_muldiv.u_operand``  33     predicted
601    ``u_cpu.u_execute.u_muldiv.u_accum``    33     predicted
602    ``u_cpu.u_execute.u_muldiv.u_shift``    32     predicted
603    ``u_cpu.u_execute.u_muldiv.u_control``  10     predicted
640    ``u_memsys.u_icache.u_control``         13     predicted
641    ``u_memsys.u_icache.u_refill``          22     predicted
642    ``u_memsys.u_icache.u_fault``           19     predicted
643    ``u_memsys.u_icache.u_if_addr``         18     predicted
644    ``u_memsys.u_icache.u_id_addr``         18     carried from 643
645    ``u_memsys.u_icache.u_flags``           2      predicted
656    ``u_memsys.u_dcache.u_mem``             24     predicted
657    ``u_memsys.u_dcache.u_wb``              24     carried from 656
658    ``u_memsys.u_dcache.u_flags``           5      predicted
659    ``u_memsys.u_dcache.u_pend_index``      30     predicted
660    ``u_memsys.u_dcache.u_control``         12     predicted
661    ``u_memsys.u_dcache.u_refill``          22     predicted
662    ``u_memsys.u_dcache.u_fault``           19     predicted
663    ``u_memsys.u_icache.u_hold``            10     predicted
664    ``u_memsys.u_icache.u_tag_hold``        9      predicted
665    ``u_memsys.u_icache.u_ways``            7      predicted
====== ======================================= ====== ============================================

Commit stage, PC and CSRs
~~~~~~~~~~~~~~~~~~~~~~~~~

C1 to C3, the PC and the CSRs are triplicated flops with majority voters (``puffin_tmr_reg``). A
copy that is not loaded in a cycle reloads the vote, so a single upset is scrubbed in one cycle.
Synthesis must keep all three copies, and the floorplan places each copy in its own region so that
one strike cannot upset two copies of a bit (section Regions).

Register file
~~~~~~~~~~~~~

The register file holds x1 to x31 in flops, 32 bits and one parity bit a word. The parity is
generated when the word is written from C3. Every word's parity is checked every cycle, so the
recovery unit finds a failing word in one cycle. A failed check on a read in ID is registered and
joins the group results into the commit hold flag, but only when the operand really comes from the
register file and not from forwarding. Each word that recovery reloads is counted once in
``REGFILE_PARITY``.

Each word's 32 data flops are clocked through a clock gate of their own, which opens only in a
cycle that writes the word, so the 992 data flops of the register file take a clock edge about
once a write rather than every cycle. The 31 parity flops stay on the commit clock, since an
injection inverts a parity bit in any cycle. Test mode opens every gate.

Checkpoint
~~~~~~~~~~

The recovery unit keeps a SEC-DED copy of each register in the 64x64 checkpoint array, one word per
register, in the (39,32) code of the bus (Puffin-MCU interface, section Check bits). The word is
written at retirement together with the register file. After reset all 31 words are written with
zero while the caches clear their tags. The array is single-port, and nothing retires during a
recovery, so the reload and the write-back of a corrected word never meet a retirement write. A
corrected word is counted in ``CHECKPOINT_CORRECTED``.

Retired stores
~~~~~~~~~~~~~~

A store cannot be replayed once it has retired, so nothing that holds one is protected by parity
alone (DR-3).

- The store buffer has two entries. Each holds the data as a 39-bit codeword and the byte strobes
  and word address as a 28-bit codeword. Its head and tail pointers are triplicated, and an entry is
  freed only when its bus write has completed. At the workload's store rate an entry is held for at
  most 6 core cycles.
- A single upset in a queued entry is corrected on the way out. Two upsets in the data write the
  word with check bits 0 and 1 inverted and raise the bus error interrupt. Two upsets in the
  address drop the store and raise the bus error interrupt. Neither is counted in
  ``BUS_UNCORRECTABLE``.
- The write buffer has triplicated control. Its data carries byte parity computed from the
  corrected word at retirement, and that parity is written with it into the D-cache.
- Read-modify-write corrects, merges and re-encodes between codeword registers.
- The bus pin registers are triplicated, with the voters at the pads (section Bus unit).
- Recovery leaves the bus unit and the write buffer running, so a retired store reaches the bus
  once and the cache once, even when a recovery happens while it is queued.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI registers, the reset control, BIST and the bus error report keep their state across a
recovery, so parity cannot protect them. Each of their registers whose upset would reset the CPU,
start BIST, raise an interrupt or change a reported error is triplicated with ``puffin_tmr_reg``,
like the commit stage, and the reset synchronizers are three chains with a vote
(``puffin_reset_sync``). Instances are named below ``puffin_core``.

========================== ==== ===================================== ======================================
Register                   Bits Instance                              Upset of a single flop
========================== ==== ===================================== ======================================
``CONTROL.CPU_RESET`` and  2    ``u_regs.u_control``                  resets the CPU, or starts BIST with the
the BIST start pulse                                                  CPU running
``STATUS.ERR`` and         2    ``u_regs.u_error_status``             raises ``err`` or the bus error
``STATUS.BUS_ERROR``                                                  interrupt, or loses either
``BUS_ERROR_ADDR``         18   ``u_regs.u_bus_error_addr``           reports a wrong address
bus error pulse            1    ``u_memsys.u_events.u_error_set``     raises the bus error interrupt
CPU reset hold             1    ``u_resets.u_hold``                   resets the CPU and the bus unit at once
reset synchronizers        6    ``u_resets.u_sync_root``,             resets the chip, or the CPU and the bus
                                ``u_sync_bus`` and ``u_sync_cpu``     unit
bus report flags and       21   ``u_memsys.u_bus.u_report`` and       reports an error that did not happen,
address                         ``u_report_addr``                     loses one, or reports a wrong address
BIST busy                  1    ``u_bist.u_busy``                     hands every array to BIST while the CPU
                                                                      runs
injection requests         6    ``u_regs.u_inject``                   makes an injection that was not
                                                                      written, or loses one
reset chain                5    ``u_resets.u_root_late``              resets the chip, or stops the bus pins
                                                                      without a reset
========================== ==== ===================================== ======================================

The bus unit's sequencer with the store buffer's head pointer, the store buffer's tail pointer, the
write buffer's control and the receiver of the report toggle are triplicated in their own units,
and the store buffer entries are codewords. A write request from the SPI frame logic is taken only
while the held command is a write. An upset in the write toggle, its synchronizer or the flag that
marks it taken would otherwise write the last word received into the register that was last read,
which for ``CONTROL`` resets the CPU.

The other registers of these units stay single flops, for the reasons below.

======================================== ==================================================================
Registers                                Reason
======================================== ==================================================================
SPI frame counter, shift register, MISO  reset by ``spi_cs_n`` before every frame
SPI command and word hold registers      reloaded by every frame and read within three core cycles of
                                         the request
SPI request toggles, their               an upset repeats the last write frame, which writes the same
synchronizers and taken flags            value again, or renews the read snapshot; a repeated clear loses
                                         the events of the few cycles between, and a repeated injection
                                         makes one more corrected error
read snapshot                            reloaded by every read
injection operands                       an upset moves a pending injection to another register or bit,
                                         which the scheme corrects and counts like any other upset
error counters, ``RECOVERY_CYCLES``      an upset only miscounts
and its measurement, count pulses
BIST sequence, result and comparators    used only while BIST runs with the CPU held in reset, and
                                         cleared by the next start
armed checkpoint injection               an upset inverts one bit of one checkpoint word, which SEC-DED
                                         corrects
======================================== ==================================================================

The upset bench covers these registers with the ``control_upset`` program, which stores a byte
into a word with two wrong check bits, loads from a line whose word 1 has one wrong bit and word 2
two, and then streams 1,024 stores. Each run names one bit group (``cpu_reset``, ``bist_start``,
``err``, ``bus_error``, ``bus_error_addr``, ``bus_error_set``, ``cpu_hold`` and ``bist_busy``),
and the bench's probe inverts one copy of it in the middle of a cycle and releases it just before
the edge, after the bus error for ``bus_error_addr`` and among the stores for the others. A run
passes when every write matches the reference model, the bus counters at the end equal the
corrected and uncorrectable reads seen on the bus while the other counters and ``STATUS`` read
clear, no chip, bus unit or CPU reset, BIST start, ``err`` or bus error follows, and the copy
agrees with the others two cycles later. The BIST busy copy is the exception and stays upset,
because the BIST clock stops between runs. The ``spi_write_request`` run inverts the taken flag of
the write request after a read of ``CONTROL``. Every run failed on the single flops of the earlier
RTL.

The same program covers the reset synchronizers and the bus unit's report. A synchronizer run
upsets one of the 18 synchronizer flops to 0 among the stores. It is named after the synchronizer,
the chain and the stage (``bus_sync_copy1_first`` is the first stage of chain 1 in ``u_sync_bus``),
and passes when no reset follows and the chain agrees with the other two again two edges of its own
clock later. A report run upsets one copy of the report in the first core cycle after the bus edge
that loads it, so the copy holds the upset value over the core edges that take the flags and the
address. ``report_corrected`` and ``report_uncorrectable`` clear their flag on the line's corrected
and uncorrectable reads, ``report_error_set`` sets its flag on a clean read, and ``report_addr``
inverts bit 4 of the address that comes with the program's bus error. A report run passes when
the counters, ``STATUS``, ``BUS_ERROR_ADDR`` and the bus error interrupt are as without the upset,
and the copy agrees with the others after the next bus edge. Each of these runs failed on release
1.0, whose synchronizers and report flags were single flops.

Recovery sequence
~~~~~~~~~~~~~~~~~

When the commit hold flag rises, the recovery unit does the following.

1. It flushes the pipeline and C1 to C3, which clears the flag.
2. It takes the PC and CSRs from their voted copies and restarts fetch at the oldest unretired
   instruction.
3. It returns the cache state machines to a clean point and invalidates any line being filled. The
   words of the aborted refill are dropped (R2-3). A cache also invalidates the line into which it
   wrote a fill word in the three cycles before the flag, and drops its fault record (section
   Refills).
4. It reloads from the checkpoint only a register word whose parity failed, and writes a corrected
   checkpoint word back.
5. It counts the recovery in ``RECOVERY`` and its length in ``RECOVERY_CYCLES``.

The oldest unretired instruction must retire again within 48 cycles of the flag with all accesses
hitting. The recovery run reports the worst case as ``FIGURE recovery_cycles``, counted as
``RECOVERY_CYCLES`` counts, and the specification's limit is 48. The worst case is a divide at the
head of the pipeline (DR-1), which the recovery run reports at 42 cycles.

=========== ==================================================================================
Cycle       Step
=========== ==================================================================================
1           flag set, flush at the end of the cycle
2           restart PC on the I-cache address pins
3           IF
4           ID
5 to 37     EX, divide
38          MEM
39          WB
40 to 42    C1 to C3, the divide retires at the end of cycle 42
=========== ==================================================================================

Without a divide the same sequence takes 10 cycles. When the divide's operand register is the one
being reloaded, the checkpoint array is read in cycle 1, and the corrected word is written into the
register file at the end of cycle 3, before ID reads it. The reload therefore adds no cycle, and the
recovery run, which also reloads the divisor, reports 42 cycles as its worst case. Reloading all 31
registers instead, one a cycle, would put the divide's retirement near cycle 72.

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
Tags             RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78  tag word of the set
Checkpoint       RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   one (39,32) codeword for each register
================ ================================= ================ ==========================================

Each cache has two data arrays, a parity array and a tag array. The tag word of a set holds both
ways and the replacement bit.

========= =========================================================================
Bits      Content
========= =========================================================================
7:0       way 0 tag
8         way 0 valid
9         way 0 parity, even over bits 9:0
17:10     way 1 tag
18        way 1 valid
19        way 1 parity, even over bits 19:10
20        round-robin bit, the way to replace next
31:21     unused
========= =========================================================================

A refill replaces an invalid way if the set has one, and otherwise the way named by the round-robin
bit. Each fill points the bit at the other way.

Lookup
~~~~~~

The I-cache reads both ways, the parity array and the tag array in IF, and ID compares the tags,
selects the way and checks the byte parity of the selected word. The D-cache does the same in MEM
and WB. The parity check covers all four bytes of the addressed word, whatever the access size.

When WB's copy of the array outputs was lost or has gone stale during a stall, WB reads the arrays
again. This replay takes 2 cycles and happens only after a stall. In the replay cycle no new
request can reach the arrays, so MEM reads its own word again in that cycle, and the loads behind
it read normally.

Fetch hold
~~~~~~~~~~

The kit's arrays keep their outputs from one read to the next: the model changes ``A_DOUT`` only on
a read or a write. Each read of the I-cache returns one 64-bit entry, two instructions, so in
straight-line code every second fetch would read the same entry again. When the next fetch has the
same data array index (A[11:3]) as the last read, and the arrays have not been written or tested
since, the I-cache leaves all four arrays disabled. The ID-stage registers reload as usual through
their word mux from the held outputs, so A[2] picks the other instruction of the entry, and ID
selects the way, compares the tag with the full address and checks the byte parity exactly as after
a read. Equal indexes are enough, because the arrays return the same entry for any address with
that index. No clock gate is put on the ID-stage registers, since each holds only the addressed
word of its way and not the pair (R2P-1). The hold costs no cycle, and the instruction stream is
the same with or without it.

The held index and its valid flag are pipeline register 663 (``u_icache.u_hold``), which loads
only on a read or a clear. The match is computed from registered values alone: the held index and
valid flag against the fetch PC, the fetch PC plus 4 and the ID PC, and the next-PC mux's existing
selects pick one of the three match bits (R2P-2). A restart after reset or recovery and a redirect
from EX (branches, jumps, traps and MRET) always read. The valid flag is cleared in every cycle in
which the I-cache is not in lookup (a fill word, an invalidation, the clear after reset or FENCE.I,
a refill with injected parity all happen there), by an invalidation request, by BIST, by a parity
error of any I-cache register, by recovery, which flushes the register, and by reset. A parity
error found in a held entry invalidates the line as after a read, and the refetch reads again.

The tag array is held in the same way. It is indexed by A[11:4], one set of both ways' tags per
16-byte line, so in straight-line code it needs one read a line rather than one an entry. When the
next fetch's set index equals that of the last tag read, and nothing has written, invalidated,
cleared or tested the I-cache since, the tag array is left disabled and ID compares the held tags
with the full address as after a read. The held set index and its valid flag are pipeline
register 664 (``u_icache.u_tag_hold``), which loads only on a tag read or a clear. Every event that
clears the fetch hold's valid flag clears it too.

The way memo reads one data way where the way is known. Once a cycle has passed since the last tag
read, the tag output register holds the held set. A candidate of the next fetch in that set is
compared there, in the fetch cycle, with each way's tag and valid bit, and when exactly one way
hits and both ways' tag parity is good, only that way's data array and the parity array are read.
Any doubt (no hit, two hits or a tag parity error) reads both ways. In straight-line code the
second entry of each line is read from one way. The way is not taken from ID's compare of the
previous entry, since that result comes two cycles after its read, when the next entry has
already been fetched (R21-1).

Each request carries a way-read bit for each way to ID, and the hold keeps the ways whose outputs
hold the held entry. These bits, with the memo's valid flag, are pipeline register 665
(``u_icache.u_ways``). A hit in ID in a way that was not read finds that way's output holding
another entry, so nothing of its word is used: no parity check, error, counter or invalidation
sees it, and the fetch is repeated with every array enabled (R21-2). A repeat needs two lines of
one set fetched back to back, or an upset, and costs one cycle.

Every match, for the tag hold and the memo as for the fetch hold, comes from registered values
(the held indexes and flags, the tag output register and the fetch PC, fetch PC plus 4 and ID PC),
and the next-PC mux's existing selects pick the data arrays' reads, the parity array's and the tag
array's for the chosen candidate.

The holds and the memo are turned off together by ``FETCH_CONTROL.HOLD_OFF`` (Puffin-MCU
interface, section Fetch control), after which every fetch reads all four arrays as in release
1.2. The bit resets to 0 with
``rst_n``, so boot code runs with the hold on, and it is triplicated with a vote, since one upset
would otherwise turn a hold that was switched off in flight back on without a sign (R2P-5).

The enable pins of the I-cache arrays (``A_MEN``, ``A_REN`` and ``A_WEN``) have a budget of their
own. Their paths start at the fetch and ID registers, the hold registers, the tag output register
and the register file, whose read parity check enters ID's stall term, pass the next-PC selects
and the matches, and must
arrive 1.0 ns before the clock edge at the slow corner, after the arrays' own setup on ``A_MEN``
(0.32 to 0.46 ns in the slow Liberty, more at a slow input transition). The address pins, by
contrast, need no setup.

Write policy
~~~~~~~~~~~~

The D-cache writes through and allocates on read misses only. A store hit writes its bytes and
their parity through the byte masks, from the write buffer (section Retirement and stores). Because
no line is ever dirty, a line can always be invalidated without loss.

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

- A D-cache refill starts only when the pending-store queue, the write buffer and the store buffer
  are all empty. This is stronger than waiting for the older stores to the line (DR-6) and to the
  set (R2-2), and it also covers stores that are still in C1 to C3 (model counterexample 2).
- While a refill runs, accesses to its set wait until it ends. Hits in other sets continue.
- A fill word with an uncorrectable error is written with all four of its byte parity bits
  inverted. Only the requested word faults the access, and its fault is kept in a one-entry record
  beside the refill. A later read that finds all four parity bits wrong refetches the line and is
  not counted as a cache parity error. The refetch faults the access if the word is still
  uncorrectable (R2-4). All four bits are inverted because a sub-word store hit rewrites the parity
  of its own bytes only. Recovery clears the record, since an upset refill register may have
  written it; the marked word then refetches and faults again if it is still uncorrectable.
- Recovery abandons a refill in flight and invalidates its line. The cache does not tag bus
  responses. It drains the remaining words of the abandoned refill and discards them, and issues
  the new request only after that, so no word of the old line is taken as the new line's data
  (R2-3). Hits are served during the drain.
- A triplicated in-flight bit beside the request toggle is set by each request and cleared by the
  last word of its burst. A cache issues a request only with the bit clear, and a drain ends when
  it clears, so an upset state register can neither start a refill into an old burst nor wait for
  a word that never comes.
- The flag of an upset in the refill control comes two cycles after it, or three for an upset late
  in its cycle (DR-11), and by then the last fill word may have made the line valid, or a word or
  the tag may have gone to another set or way (model counterexample 9). Each cache therefore keeps
  the set and way of the last fill word that it wrote, with the cycles since, in a triplicated
  record (``u_recent``). A recovery that comes within three cycles of that write first spends one
  cycle invalidating that way of that set, through the state used for a parity invalidation, before
  it drains or returns to lookups. That set and way are the ones the write used, even if the refill
  register was upset, since the record is loaded from the same register. A fill that ended normally
  is then refetched, which costs time only after such a recovery.
- A flush takes priority over a refill. A burst that the bus unit takes in the cycle of the flush
  is drained and discarded too (model counterexample 8).
- When the core is about to sleep, an I-cache refill in flight is received and written before the
  fetch clock stops (R2-1, section Clock gates and WFI).

Each cache's refill register (line, word, way, mask and bad bits) is loaded only in the cycles in
which a field changes: a miss, a parity invalidation, an uncorrectable requested word and the
invalidation that recovery starts. In every other cycle it keeps its value and its stored parity,
so an upset is flagged at the next edge even when it comes too late for the check of its own cycle
(DR-11). The register also loads in the cycle after its own error flop is set. This gives a held
upset fresh parity, so that the error ends after one recovery instead of raising the flag again.

Triplicating the refill line, way, state and count registers would also close counterexample 9,
but it puts a voter between those registers and the address, enable and mask pins of the tag and
data arrays, whose paths are the tightest of the design (section Stage timing). The record and the
in-flight bit reach only the next-state logic and the clock gate enable, and no array pin. With
them, every single upset of the refill state (outside the tag clear, section Known limits), of the
refill register (line, way, word, mask and bad bits) and of the handshake leaves no
bad line valid and no refill waiting after recovery, so the caches use them.

FENCE.I waits until the store buffer is empty and then invalidates the I-cache (DR-6). After a
reset both caches clear their tag arrays, one set a cycle, before the first fetch completes.


Bus unit
--------

The bus unit connects to one synchronous SRAM of 256 K words of 39 bits (32 data and 7 check bits
of an extended Hamming code). It runs on ``bus_clk``, and its pin registers are clocked by it. The
transfer rules, the code and the order of requests are given in Puffin-MCU interface, section
External memory bus. A read takes two bus cycles, and reads can follow each other in consecutive
cycles. A write takes one cycle.

A sub-word store is a read-modify-write of its word, which takes four bus cycles (the read, its
data, the merge from the codeword registers and the write) with no other transfer in between. A
single-bit error is corrected and counted in ``BUS_CORRECTED``. A double-bit error is counted in
``BUS_UNCORRECTABLE``. On a fetch or a load of the word the access faults. A read-modify-write that
meets one writes the merged word with check bits 0 and 1 inverted so that it stays uncorrectable,
keeps its word address in ``BUS_ERROR_ADDR``, sets ``STATUS.BUS_ERROR`` and raises the bus error
interrupt, since the store has already retired.

The next pin values (address, strobes, data, check bits and one output enable per pin) are held
in triplicated registers on ``bus_clk``. While the bus is idle the address and data registers
follow the next possible transfer. The pin registers copy them one core cycle after each
``bus_clk`` edge, on the pin gate's clock, and are triplicated too, with voters at the outputs.
The bus unit's own reset reaches them only through these inputs (section Resets).
Every output therefore changes one core period (8.547 ns) after the forwarded clock edge at which
the SRAM sampled the value before, so output hold at the SRAM does not rest on the pads' delays or
on delay cells. The extra stage costs no bus cycle, because the SRAM samples each value at the
edge after its launch as before.

Output timing of the bus is derived as follows, for the slow corner. A value is launched 8.547 ns
after a forwarded edge and sampled at the next, 25.641 ns after it, so it has 17.094 ns less the
SRAM's 11 ns, or 6.094 ns, plus the forwarded clock's own latency to the pad, for the pin gate's
latency, the register, the wire and the output pad at 10 pF (4.4 ns). For hold, the 8.547 ns
stand against the difference between the two pads' delays and the two clock latencies. On the
first layout with the later launch, sign-off's extraction gave the worst output setup slack as
0.87 ns at the slow corner and the worst output hold slack as 6.92 ns, with no delay cell before
a bus pad (run record Bus output hold).

The core and bus clocks come from one tree, and requests and results pass between them as toggles.
A cache flips its request toggle for each refill, and the bus unit answers on an acknowledge toggle
and flips that cache's fill toggle for each fill word. The bus unit also flips one report toggle in
each bus cycle. The receiver acts in the first core cycle after a toggle has changed.

Stores reach the bus in program order, one transfer a store. Refills are ordered against them by
the rules in section Refills.


Protocol models
---------------

Two Murphi models check the order of loads, stores, refills and recovery in the D-cache and store
path (``make model``). Both pass. Each rule under test is a switch in the model, and for each
listed switch ``make model`` also builds a variant with that rule off and requires it to fail with
the error expected for it. Every variant fails as expected.

=================== =============================================== ========== =========
Model               Level                                           States     Time
=================== =============================================== ========== =========
``store_release``   the units as steps in any interleaving, with    4,503,685  59 s
                    refill requests, fill words and write
                    completions as one-slot messages
``memory_pipeline`` MEM, WB, C1 to C3, the write buffer, the store  4,316,406  124 s
                    buffer, refills and the bus unit, one rule a
                    core cycle, with upsets and recovery
=================== =============================================== ========== =========

The times are for 2 threads. Both models check that every load returns the last retired value, that
the cache holds the retired value of every valid word, that every retired store reaches memory once
and in order, and that no fill word is taken by another refill. ``store_release`` also checks that the
program retires and the stores drain. ``memory_pipeline`` checks instead that no more than 29
cycles pass without a retirement (a flush, the restart, two queued stores and a refill), and also
that no corrupted instruction retires and no corrupted line is valid after recovery.

With a rule switched off the models gave these counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Rule switched off
     - Counterexample
     - Outcome
   * - 1
     - a load waits on a matching store
     - A load right after a store to its word returns the old value.
     - Confirms DR-8. The load waits 5 cycles behind such a store.
   * - 2
     - a refill waits for stores to its line in C1 to C3
     - With the refill compared against the store buffer only, a store still in C1 to C3 reaches
       memory after the refill has read the line, and the cache keeps the old word.
     - The refill compare must also cover stores in C1 to C3 and the write buffer. The RTL blocks
       every D-cache refill while any of them is occupied (section Refills).
   * - 3
     - a refill waits for stores to its line in the store buffer (DR-6)
     - The refill installs the old word.
     - Confirms DR-6.
   * - 4
     - a refill waits for looked-up stores to its set (R2-2)
     - The write buffer writes into the line being filled.
     - Confirms R2-2.
   * - 5
     - only a load that reads the arrays holds off the write buffer
     - Read literally, "the next cycle without a load in MEM" lets a load that waits on the match
       hold off the write buffer it waits for, and the core deadlocks.
     - Only a load that reads the arrays in that cycle holds off the write buffer.
   * - 6
     - recovery keeps the write buffer
     - Recovery clears the write buffer, and a retired store never reaches the cache.
     - Recovery never resets the write buffer, since it holds a retired store.
   * - 7
     - the words of an aborted refill are dropped (R2-3)
     - A late word of the aborted refill is taken as data of the next.
     - Confirms R2-3.
   * - 8
     - a burst taken at the flush edge is dropped
     - A burst that the bus unit takes in the cycle of the flush delivers words to no refill.
     - A flush takes priority, and such a burst is discarded too.
   * - 9
     - recovery invalidates the line of a recent fill
     - An upset in the refill control in the last fill cycle makes the line valid. The flag is
       seen two cycles later, when nothing is being filled, and the bad line stays valid.
     - Recovery must also invalidate the line whose fill ended in the two cycles before the flag
       is seen, or the refill line, way and count registers must be triplicated. Both caches
       invalidate the target of any fill word written in the three cycles before the flag (two,
       and one more for an upset late in its cycle), section Refills.
   * - 10
     - the write buffer carries parity made from the corrected word
     - A write buffer that is only in a parity group writes a corrupted word with fresh parity.
     - Confirms that the write buffer must hold parity made from the corrected word.

Writing the models also settled the conditions under which a store retires, that a store that
missed skips the write buffer and that nothing retires in the cycle in which the flag is seen
(section Retirement and stores). The victim way, and the bus order of a refill against stores to
other lines, are left free. ``memory_pipeline`` also passes with two commit stages, so C3 is one
cycle of margin.

The models are cut to the smallest size at which requests collide. They use lines of two words,
programs of three instructions over four word addresses, data values 0 to 2 and word stores only,
so read-modify-write and the bus code are not modelled. The write buffer has one entry in
``memory_pipeline`` and two in the RTL, so the second entry, and MEM's own read in a replay cycle,
are covered by simulation alone. They leave out the I-cache, FENCE.I, WFI,
the CPU reset, branches, multiply and divide, traps, the register reload and the 48-cycle bound.
Each run has at most one upset, and none in the store buffer, the bus unit, the arrays or the fill
data.


SPI register port
-----------------

The SPI port is a mode 0 target of 48-bit frames on ``spi_sck``, with its registers listed in
Puffin-MCU interface, section SPI register port. It holds the error counters, the error status, the
CPU reset and BIST control and the injection registers.

The frame logic runs on ``spi_clk`` and is reset directly by ``spi_cs_n`` high or ``rst_n``, because
SCK runs only inside a frame and a synchronizer on it would lose the first bits (DR-5). Its release
is timed against the first rising SCK edge. Every frame flop resets to 0. The MISO flop holds the
inverted bit, so the pin shows 1, the top bit of 0xA5, as soon as ``spi_cs_n`` falls.

At the 48th SCK edge of a write the received word goes into a hold register and a write toggle
flips. Only ``rst_n`` resets them, so a frame whose ``spi_cs_n`` rises 25 ns after the last edge
still writes. The core side synchronizes the toggle on the free-running core clock and then takes
the word.

A read flips a second toggle at bit 8, and the core side takes a snapshot of the register, as it
was before the frame's own write. The turnaround byte gives the snapshot 8 SCK periods, 400 ns at
20 MHz or about 46 core cycles, to settle. Each later MISO bit is launched on the rising SCK edge
before the one that takes it. The constraints give both crossings their written reason.


Memory BIST
-----------

BIST runs a March C- test on all nine arrays at once through their ``A_BIST_*`` ports, at the core
clock, with solid data backgrounds. Shallower arrays ignore the addresses they do not have. It does
one operation a cycle, 10 for each of 512 addresses, and 4 more cycles to drain the comparators, so
it is busy for 5,124 cycles. Read data arrives 6.4 ns after the edge, so each wrapper compares the
data a byte at a time in the cycle after the read and combines the bytes one cycle later. BIST is
started and read back over SPI while the CPU is held in reset, and its result bits are given in
Puffin-MCU interface, section Memory BIST.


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
domain are asynchronous and go through the toggles and hold registers of section SPI register port.

Clock gates and WFI
~~~~~~~~~~~~~~~~~~~

The clock gates are placed side by side at the core centre, where the trunk from the ``clk`` pad
ends, and held there through the first global placement, so that the placer builds each unit around
its gate. The tree builder then moves each gate toward the centre of its registers and buffers the
trunk to it. In runs S6 and S7 the gates stood between 145 and 690 um from the die's centre (a
straight line from the DEF placement), each at the head of its gated tree. Trunks down to the last
gating level, which are the nets from the ``clk`` pad to the gates and each gate's output net as
far as the first buffers, are routed at twice the technology LEF's minimum width and spacing on
every layer. The spacing holds to every shape of another net on the same layer and is measured on
the routed wires. Every buffer on a clock net of the rule keeps four sites (1.92 um) free on either
side, so that the router can reach its pins at that width. The trunk check allows a single-width
taper of at most 4 um at a pin. Skew is at most 0.6 ns and insertion delay at most 3.5 ns from the
``clk`` pad.

============= =========================================================== ================================
Gate          Covers                                                      Enable
============= =========================================================== ================================
fetch         IF, I-cache control and arrays                              not sleeping, or an I-cache
                                                                          refill busy
execute       ID, EX, multiply and divide                                 not sleeping
memory        MEM, WB, D-cache control and arrays, write buffer, store    not sleeping, the memory
              buffer                                                      system busy, or a bus error
                                                                          event not yet counted
commit        C1 to C3, PC, CSRs, recovery unit, checkpoint array,        not sleeping
              register file
register file one gate for each word, below the commit gate               a write of the word
store buffer  one gate for each entry, below the memory gate              a store written into
                                                                          the entry
bus           bus unit (bus_clk)                                          bus phase, and the memory
                                                                          gate's enable
bus pins      bus pin registers                                           the bus gate's enable, one
                                                                          cycle late
SPI registers core-clock side of the SPI port, counters, injection        not sleeping, or register
                                                                          activity
counters      one gate for each event counter, below the SPI register     the counter's event or a
              gate                                                        write of it
read snapshot the SPI read snapshot, below the SPI register gate          a read command
BIST          BIST controller, comparators, array BIST clocks             BIST running
============= =========================================================== ================================

The memory system is busy while the D-cache is busy, the store buffer holds a store, a bus transfer
is in flight or a toggle between the core and bus clocks has not been answered. The divider, the
sleep state, the wake-up and ``irq`` synchronizers, the reset synchronizers and the gate enables
run on the free-running core clock. The divider, the pin phase and the sleep state are
triplicated, because an upset in any of them would shorten a bus cycle or stop or wake the core. The SPI register gate is the only one that opens while the core
sleeps, for each request from the frame logic, so a host can poll the counters.

WFI retires, and then, while no interrupt is pending and enabled in ``mie``, the core sleeps and
the gates close as the table gives. It falls asleep only once no error flag, recovery or
``INJECT_GROUP`` request is pending, because the commit clock stops with it and would hold such an
event, and its count, through the sleep. An injection register written while the core sleeps is
held as a request and acts at the wake-up. The memory and bus gates wait for the store buffer (DR-7), so a
store issued just before the WFI is on the bus before the clocks stop. The fetch gate waits for an
I-cache refill (R2-1), because a refill stopped half way would leave the fetch unit waiting on
wake-up for words that never arrive. ``STATUS.SLEEPING`` reads 1 while the core sleeps. The wake-up
condition passes through a synchronizer, and when it is seen all gates open together. A CPU reset
request also clears the sleep state, so that the bus unit can reach a quiet point before the reset
takes effect.

With the gates at the first level of the tree, a sleeping core leaves running only the root
trunk, the ungated logic and the SPI port. That is how standard-cell power in WFI, with a host polling over SPI, stays at or
below 15% of full load.

Test mode
~~~~~~~~~

In test mode (``test_mode`` 1) every register runs on ``clk``. Each clock gate's test enable is
driven by ``test_mode``, so every gate is open and bus_clk follows clk. A clock mux puts the SPI
frame logic on clk. Every asynchronous reset then comes straight from ``rst_n`` through the kit's
mux cells, so neither ``spi_cs_n`` nor a reset synchronizer can reset a flop during shift. The scan
enable of the flops is ``scan_en`` AND ``test_mode``, so a stray ``scan_en`` cannot disturb
functional mode. The four chains shift at 25 MHz. In run S7 (release 1.0) they hold 1,329 flops
each, which takes about 53.2 us a load. The ECO of release 1.1 (run S9) puts each new flop behind
the nearest flop of a chain, and the longest chain holds 1,392 flops, 55.7 us a load. Release 1.2
(run S10) balances them to 1,343, 1,343, 1,342 and 1,342 flops by rewiring scan inputs only, 53.7 us
a load. Every layout balances the chains at insertion: the longest chain holds at most 1 % more
flops than the shortest. The chain order of each layout is a hand-off view (Puffin-MCU integration
notes, section Scan chains), since test patterns depend on it.


Resets
------

The chip has three resets. Each one alone does the following.

===================== ============================================ ==========================================
Reset                 Resets                                       Keeps
===================== ============================================ ==========================================
``rst_n`` low         everything, on ``clk`` edges                 nothing
CPU reset bit         pipeline, caches, recovery unit, bus unit    SPI port and registers, error counters,
                                                                   ``STATUS.ERR`` and ``BUS_ERROR``,
                                                                   ``BUS_ERROR_ADDR``, BIST
``spi_cs_n`` high     SPI frame logic                              received word and its request, every
                                                                   register
===================== ============================================ ==========================================

``rst_n`` clears only the root synchronizer (``u_resets.u_sync_root``) and the SPI port at once.
A five-stage chain behind the synchronizer (``u_resets.u_root_late``, triplicated like the
synchronizers) takes the rest of the chip into reset on core clock edges, so the fall reaches no
register behind the bus pins between two edges. Its first stage takes the synchronizer's output,
which can fall at any time. From the edge after the second stage falls, ``bus_stop`` makes every
bus pin register load its idle value, which is also its reset value: strobes high, address, data
and check bits 0, and no data pin driven. The pins therefore go idle together at the first pin
edge from the third core edge after the fall reaches the chain. The fall reaches the chain within
one core period less its setup time (5.3 ns at the slow corner, ``make reset-window``), so the
pins are idle no later than the sixth core edge after the fall. The fifth stage falls at the fifth edge and clears every other register of
the core, bus and CPU domains, the clock divider and the pin registers, which by then hold their
reset values. The stop lasts from the second stage to the fifth, so a fall that the chain takes
for a single cycle also stops the pins before the clear, and it ends with the clear's release.
A transfer that reached the pins before the stop stays there until the next pin edge, one core
period after the rising edge of ``bus_clk`` at which the SRAM takes it, so a write is written
whole. ``bus_clk`` rises at most once more, with the bus idle, and stops once the divider is
cleared. ``rst_n`` therefore needs ``clk``. After power-up with ``rst_n`` low, the chain, the
divider and the pin registers start at unknown values, and the pins and ``bus_clk`` are defined
once ``clk`` has run five cycles. The chain releases everything five core edges after the root
synchronizer, which takes two edges after ``rst_n`` rises, and the bus clock and CPU domains are
then released through their own synchronizers, the bus side first and then the core side. The
SPI frame logic has no synchronizer and is released by ``spi_cs_n`` falling. After release both
caches clear their tags, the checkpoint is cleared and the CPU fetches from address 0.

Each reset synchronizer (``puffin_reset_sync``) is three two-stage chains with a majority vote
ahead of its reset mux, because one upset to 0 in a single chain would reset the chip or the CPU.
All chains clear at once and release on the same edge, so the clear takes effect at once and the
release still takes two edges of the domain's clock. An upset chain refills from its input within
two edges.

The CPU reset bit (``CONTROL.CPU_RESET``) is a request. It is taken only when the bus unit reports a
quiet bus cycle boundary, after the transfer in flight (DR-12), and only at a pin edge, so that the
bus unit's clear reaches the pin registers through their inputs at their next load. It is held
while BIST runs, and a write that starts BIST and clears the bit keeps it as well. A
read-modify-write that has started counts as one transfer and completes its write. Queued stores
that have not started are discarded. While the bit is set the bus stays idle and
``STATUS.CPU_IN_RESET`` reads 1. Clearing it restarts the CPU as after ``rst_n``, including the tag
clear.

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
pad. That delay is taken from the input budget and added to the output budget. The outputs launch
one core period after the forwarded edge, so their budget to the pin is 2 x 8.547 - 11 - 0.25 =
5.84 ns plus that delay, and output hold at the SRAM (minimum delay 0) has the core period less
the difference of the two pads' delays and latencies (section Bus unit).

The SPI output is launched by the rising SCK edge that takes the previous MOSI bit, so MISO has a
whole SCK period less 20 ns (50 - 20 - 0.25 = 29.75 ns, including SCK's own way in), since half a
period cannot cover the pad delays into 10 pF. ``spi_mosi`` and ``spi_cs_n`` are timed against the
rising edge with the same 20 ns. The release of the frame logic is therefore timed for
``spi_cs_n`` falling 50 - 20 = 30 ns before the first rising SCK edge, which the interface gives as
the minimum lead. The minimum input delay is 0, so the MOSI path must not be shorter than the SCK
path to the capture flop. The scan figures are a quarter of the 40 ns scan period.

``irq`` is synchronized, ``rst_n`` reaches the root synchronizer and the SPI port at once and the
rest through the timed chain behind it, ``test_mode`` and ``scan_en`` are static within a mode,
and ``err`` is a sticky status read at any time. The constraints give each of these its written reason.


Floorplan
---------

Size
~~~~

The plan estimated 33,900 cells and set a target of 32,000, to be reached by the choice of G and
otherwise corrected. The trial synthesis at the slow corner gave these counts.

====== ========== ==========
G      Cells      Registers
====== ========== ==========
8      30,564     4,886
12     30,540     4,846
24     30,412     4,810
====== ========== ==========

G moves the count by only about 150 cells (DR-13). G = 8 comes nearest 32,000 and is used. The
planned size is corrected to about 30,600 cells, and no logic is added and no function cut to
reach the old figure. The frozen RTL, with the caches' recent-fill record, synthesizes to 30,768
cells and 4,958 registers (run S4), and to 30,674 cells with the check-path bound of run S5. With
the protected control state, the bus pin stage and the refill registers loaded on change it
synthesizes to 31,503 cells and 5,316 registers (run S7, as the sign-off counts them).
Synthesized alone, the larger units give the following counts.

============================================ ======== ========
Unit                                         Flops    Cells
============================================ ======== ========
register file                                1,023    6,599
CSRs, with triplicated 64-bit counters       879      3,210
execute, without multiply and divide         181      2,972
D-cache                                      367      2,643
commit stage                                 715      2,060
bus unit, 297 flops in the pin registers     444      1,806
I-cache                                      209      1,290
memory stage                                 178      979
recovery unit                                87       973
decode                                       1        893
fetch                                        112      837
store buffer                                 140      730
============================================ ======== ========

The core outline was fixed at RTL freeze from the first layout's cell area (section Core).

Die and pads
~~~~~~~~~~~~

The die is set by the pad ring. The pad cells are 80 um wide and 180 um deep, with 180 um corner
cells. The kit's supply pads break the contact spacing rule (Cnt.b) where they abut other pads, so
each supply pad has a 1 um filler on either side. The west side carries 23 pads and needs
23 x 80 + 8 = 1,848 um with its fillers, so the ring is 1,848 + 2 x 180 = 2,208 um on a side. The
other sides carry 22 pads and are filled to the same length. The kit's 70 um bond pads and a 70 um
allowance for the seal ring lie outside the ring, which gives a die of 2,208 + 2 x 140 = 2,488 um
square, 8 um more than the plan's 2,480 um. Inside the pads the ring leaves 1,848 um, which holds
the core and the band for the core supply ring. The chip is pad-limited.

The 89 pads are 71 signal pads, five VDD and five VSS for the core and four IOVDD and IOVSS pairs.
Each side has one VDD, one VSS, one IOVDD and one IOVSS. The clock, reset, SPI and test pins and
``irq`` and ``err`` are on the west side. The 61 bus pins run clockwise from the north-west corner
in the order ``bus_clk``, strobes, address, data, check bits. With 18 bus pins on each of the
north, east and south sides, the last 7 bus pins (the check bits) take the south end of the west
side, and the fifth VDD and VSS stand among the west side's other pins, which fills it to 23.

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

The core is sized for 53% utilization from the netlist's cell area, with an allowance for scan,
the clock tree and repair, and the SRAMs.

====================================== ==============
Item                                   Area (mm2)
====================================== ==============
4 x 512x64 (784.48 x 191.34 um)        0.600
2 x 512x16 (236.80 x 191.34 um)        0.091
2 x 256x32 (416.64 x 118.78 um)        0.099
1 x 64x64 (784.48 x 64.36 um)          0.050
SRAMs                                  0.840
====================================== ==============

The outline was fixed at RTL freeze from the frozen netlist's first layout. Its standard cells,
counted with their scan twins, take 561,637 um2, and with 1.18 times that for the clock tree and
repair and the arrays' 0.840 mm2 a core of 53% utilization is 1,684.1 um on a side. Rounded to
whole sites and rows, the core is 1,684.32 x 1,685.88 um (2.840 mm2) inside the 2,488 um die
(6.190 mm2). The trial placement, from the G = 12 netlist, had a core of 1,673.76 x 1,674.54 um.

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
leaves a channel of about 75 um at its east end in the 1,684.32 um core. The north and south bus
pins reach the bus unit on the east side through these channels. The check bits on the west side
reach it over the south row on Metal5.

The fetch strip under the north row holds IF and the I-cache control, with the I-cache tag and
parity arrays on its far side facing it. Its height is at least the 80 um between facing pin edges,
of which 40 um lies outside the halos, so the I-cache control also spreads into the centre band
beside the tag and parity arrays. The memory strip above the south row is laid out the same way
for MEM and the D-cache. Each edge zone is 191.34 + 80 + 191.34 = 462.68 um deep, which leaves a
centre band of 1,685.88 - 2 x 462.68 = 760.52 um between the parity arrays. Decode, execute, the
register file, the commit stage and the recovery unit with its checkpoint array fill the centre
band. Its west end holds the clock, reset, SPI and BIST control, and its east end the bus unit.

Regions
~~~~~~~

Each unit's triplicated registers are placed in three regions side by side, one for each copy.

==================== =================================================
Unit                 Regions
==================== =================================================
bus unit             east end of the centre band
I-cache              fetch strip
rest of the memory   memory strip
system
CPU                  centre band, above the checkpoint array
==================== =================================================


Power plan
----------

TopMetal1 and TopMetal2 carry only the core ring and the supply mesh, and signals use Metal1 to
Metal5. The ring lies in the band between the pads and the core. The Metal1 rails are strapped to
TopMetal1, and Metal5 stripes cross the arrays' Metal4 supply pins. The grid is fed only from the
pads. Stripe widths and pitches are set from the drop and current-density reports.

Peak load is the greatest of three cases. The first is a cache-resident loop that reads both caches
and writes the checkpoint every cycle, with ``FETCH_CONTROL.HOLD_OFF`` set over SPI before it starts
(the peak_hold_off run, R2P-3). The second is the same loop with the fetch hold on, which reads the
I-cache arrays in about half of its cycles (the peak run). The third is BIST on all arrays at once
(the bist run). A hold-off run whose write was lost would look like the peak run, so the grid
checks fail unless every I-cache array is enabled in at least 90% of the hold-off run's window.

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
Power at the workload            at most 73.0 mW for the whole chip, pads and arrays
                                 included, in the workload run from 0 ns to its end, in
                                 functional mode at the typical corner (1.20 V, 25 C) with
                                 the typical extraction, both as sign-off measures it and
                                 by energy per access
================================ ==========================================================

The power by energy per access is the sign-off's figure with each array's clock-pin power
replaced by its reads per cycle times the read energy plus its writes per cycle times the write
energy, from the kit's typical Liberty (``make power-per-access``). The arrays' other pins and
every other cell stay as the sign-off reports them. Release 1.2 drew 79.47 mW in that run by the
sign-off's figure. The fetch hold (section Fetch hold) and a clock gate for each register file word
(section Clock gates and WFI) took release 2.0 to 62.32 mW by the sign-off but left it at 74.37 mW
by energy per access. The tag hold and way memo (section Fetch hold) and the clock gates of the
store buffer entries, the event counters and the SPI read snapshot take release 2.1 below the
limit by both measures (section Known limits, Array power in the sign-off's figure).

The chip is one level, so the whole drop budget belongs to it.


Known limits
------------

These weaknesses are accepted in the design or not yet closed.

Window on computed values (DR-11)
  An upset in a grouped flop late in the cycle can pass into a value computed in that cycle before
  the flop's own check sees it. This includes a register file word upset during its own read. Where
  the destination makes fresh protection from that value (the commit stage entry and the array
  address pins), the error escapes. The window is the flop's check path less its shortest path to
  the destination. At G = 8 the check path is four XOR levels and the OR over the register's
  groups, about 1.1 to 1.5 ns at the slow corner at the kit's light-load XOR delay of about 0.25 ns
  a level. For a one-gate path that is up to about 15% of the cycle, for upsets in flops that are
  loaded in that cycle. At a destination that predicts parity from the same value, the window opens
  only where the path and the destination's prediction tree together are faster than the source
  check. That was the estimate from library delays. With the check paths unbounded, the routed
  layout of run S4 had check paths of up to 4.28 ns and a widest window of 3.28 ns (38% of the
  cycle), in the I-cache refill register, which reloads its own value every cycle and so predicts
  fresh parity from an upset bit. With the check paths bounded to 2.5 ns (section Parity groups),
  run S5 measures check paths of 0.29 to 1.53 ns and a widest window of 0.83 ns (9.7% of the
  cycle), in the D-cache refill register, at the slow corner (``make upset-window``). The I-cache
  refill register followed with 0.80 ns. Both reloaded their own value every cycle. They are now
  loaded only when a field changes (section Refills), and on the layout rebuilt with that change
  the widest window is 0.66 ns (7.7% of the cycle), from the D-cache refill register into the
  predicted parity of the fault record. The refill registers' windows into their own parity fell
  from 0.83 and 0.69 ns to 0.46 and 0.48 ns. Those paths remain open only in the cycles in which
  the register loads, for the fields that it keeps then, and the path into the fault record only in
  the last fill cycle, after which the held upset is flagged and recovery drops the record. The
  commit stage entry shows no window from a register that is not checked again. On the layout of
  release 1.0 (run S7) the widest window is 0.79 ns (9.3% of the cycle), from the I-cache refill
  register into predicted parity, on that of release 1.2 (run S10) 0.78 ns (9.2%), between the
  same registers, on that of release 2.0 (run S11) 0.73 ns (8.5%), from the I-cache control
  register into predicted parity, on that of release 2.1 (run S13) 0.70 ns (8.2%), from the
  divider's operand register, on that of release 2.3 (run S15) 0.72 ns (8.4%), from the I-cache
  refill register, and on that of release 2.4 (run S16) 0.66 ns (7.7%), from the D-cache refill
  register. The figures are static upper bounds for each flop.

Double error in a checkpoint word
  A register word whose parity fails while its checkpoint word has two bad bits is reloaded as read
  and counted nowhere. This lies outside the single-upset model.

Upset during the tag clear
  After a reset each cache, and after FENCE.I the I-cache, clears its tags one set a cycle. An upset of the state or the
  set counter during the clear, or one that clears the I-cache's pending-clear bit, can leave sets
  uncleared, and recovery does not restart the clear. An upset that sets the pending-clear bit only
  clears the I-cache once more. Upsets in the refill control itself are covered (model
  counterexample 9, section Refills).

Devices with read side effects (DR-4)
  A replay can repeat a load, so such devices are not supported on the bus. The whole space is
  cacheable memory.

Transients in logic
  The scheme covers upsets in flops and arrays. A transient in combinational logic that reaches a
  flop and its predicted parity alike is not detected. This matches the upset model of Cheng et
  al., "Cross-Layer Resilience Exploration", section "Case Study".

Scrubbing during sleep
  The triplicated flops are scrubbed only while their clock runs. During a long WFI, a second
  upset in another copy of the same bit can outvote the good copy. The BIST clock runs only during
  BIST, so an upset copy of the BIST busy bit stays until the next BIST start, and a second upset
  in another copy starts BIST over the arrays while the CPU runs.

Transients on the reset nets
  The vote protects the synchronizer flops, not the reset distribution behind it. A transient on
  the voter's output, the reset mux or the buffer tree of a reset net resets the flops below that
  point. The upset bench upsets flops only, and places no upset within the two edges of a release.

Reset tree of the CPU reset
  Since release 2.0 the CPU synchronizer's copies, its vote and the reset mux stand at the centre
  of the CPU reset's 3,746 loads, and the net below the mux is a placed tree of 585 buffers in four
  levels, which the later repairs leave as it is. The tree is built for a fanout of eight by
  location alone, without regard to the arrays that lie between its loads, and its slews are not
  balanced. The root reset and the bus reset have no tree of their own and keep the repairs' buffering. The
  reset release has +4.108 ns of recovery slack at the slow corner in release 2.0 (run S11),
  where release 1.2 had +0.099 ns behind a chain of 36 repair buffers.

Array power in the sign-off's figure
  The sign-off's power figure weighs the states of an array's ``A_MEN``, ``A_WEN`` and ``A_REN``
  as if the three pins were independent, as static power analysis evaluates the Liberty's states.
  The enables are strongly correlated, so the figure understates the arrays. On release 1.2's
  workload run the arrays' per-cycle energies give 34.86 mW against 26.41 mW reported, and on
  release 2.0's clock pins 25.61 mW against 13.56 mW (run records Power of release 1.2 and
  Release 2.0 sign-off). By that measure release 2.0 draws 74.37 mW at the workload and misses the limit
  of 73.0 mW, which only the sign-off's figure of 62.32 mW meets. For these arrays the sign-off's
  figure does not serve the design, since the enables are never independent: ``A_REN`` and
  ``A_WEN`` are never high together, and neither is high without ``A_MEN``. From release 2.1 on
  the limit is judged by both figures, the sign-off's and the power by energy per access, in
  which each array's clock-pin power is its reads and writes per cycle times the Liberty's
  energies and the rest of the chip is as the sign-off reports it. Release 2.1 draws 59.53 mW by
  the sign-off and 71.18 mW by energy per access (run S13), and the own check
  ``make power-per-access`` judges the second. The premise that it rests on is asserted on all
  nine arrays in every run of the extra bench. Both figures leave glitch power out, since the
  sign-off's activity comes from a run without cell delays.

Sub-word store into an uncorrectable word
  The merged word is written uncorrectable and reported through the bus error interrupt. The other
  bytes of that word are lost.

Loads after a refill
  When a load is held in MEM during a refill, the loads that follow it can each read the arrays
  again before the pipeline settles, so in the testbench (recovery_timing run) 40 loads after such
  a refill took 48 cycles instead of 40. The data are correct, and the throughput figure, which is
  measured on the workload's straight-line body, is not affected.

Recovery bound
  The 48-cycle bound assumes that every access of the replay hits. A miss adds its refill time.

BIST backgrounds
  March C- with solid backgrounds does not target coupling between bits of the same word.
