Puffin-MCU design review
========================

The plan for Puffin-MCU was reviewed against its requirements before design work started. Every
finding came with a concrete case that fails under the plan as it stood, and the design was changed
for each one. The Puffin-MCU specification describes the result. Findings R2-1 to R2-4 come from a
second reading of the corrected plan.

A finding is serious when its case loses or corrupts data, hangs the core or misses one of the
specification's limits, and minor otherwise. The last column names the testbench run or layout run
that shows the case closed. No run has been made yet, so every entry there is planned.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A divide is the oldest unretired instruction when the flag rises. Reloading all 31
       registers at one a cycle ends at cycle 33, and the replayed divide retires near cycle 72,
       beyond the 48-cycle limit.
     - serious
     - The register file is written at retirement from the voted C3 value, with forwarding from
       WB and C1 to C3. Recovery reloads only a word whose parity failed, and the divide retires
       again at cycle 41 (42 with a reload).
     - recovery run with a divide, and separately a register parity error, at the head,
       ``FIGURE recovery_cycles`` at most 48 (planned)
   * - DR-2
     - The commit hold flag was also the sticky ``err`` status, so nothing retired after the first
       upset. A group whose flops are disabled (an idle divider) kept mismatching after recovery
       and held the flag for ever.
     - serious
     - The flush clears the flag and resets every grouped flop with its parity flop. A separate
       sticky status bit drives ``err`` and is cleared over SPI.
     - - recovery run with two injections into the same held group in a row, both of which
         recover before the program completes (planned)
       - spi run, in which ``err`` stays set until cleared (planned)
   * - DR-3
     - A retired sub-word store meets a double-bit error in its read-modify-write, or an upset hits
       a merge or bus output register. The store cannot be replayed, so it is lost, written to a
       wrong address or written with fresh check bits over bad data.
     - serious
     - Store buffer entries are codewords and are freed only when the write completes. The merge
       works between codeword registers, and the bus output registers are triplicated. Recovery
       leaves the bus unit running. A double-bit error in a merge writes the word with check bits
       0 and 1 inverted, keeps the address for SPI and raises the bus error interrupt.
     - - bus_ecc run with a byte store to a word that has a double-bit error, after which a load
         of it faults and ``BUS_ERROR_ADDR`` shows it (planned)
       - recovery run with a recovery while a store is queued, which must reach the bus once
         (planned)
   * - DR-4
     - A load from an uncached device window is replayed after an unrelated upset and reads a FIFO
       twice.
     - serious
     - The uncached window is removed. The whole space is cacheable, and devices with read side
       effects are not supported on the bus.
     - None needed. The restriction is stated in the Puffin-MCU specification, section Known
       limits, and in the Puffin-MCU interface, section Memory map.
   * - DR-5
     - The SPI frame logic, released through a synchronizer on SCK, which runs only inside a frame,
       loses the first two bits of every frame. A ``spi_cs_n`` rise 25 ns after the last edge can
       clear a write before the core takes it.
     - serious
     - ``spi_cs_n`` or ``rst_n`` resets the frame logic directly, and its release is timed against
       the first SCK edge. The first MISO bit is on the pin when ``spi_cs_n`` falls. A received
       word is held until the core takes it.
     - - spi run with frames at the shortest CS-to-SCK lead and with CS rising 25 ns after the
         last edge (planned)
       - resets run with a frame in the first cycle after each reset (planned)
       - the exception's reason in the constraints (planned)
   * - DR-6
     - A load misses on a line that an older store, not yet on the bus, also writes. The refill
       reads memory first and installs the old word. FENCE.I followed by a jump can refill the
       I-cache before the new code reaches memory.
     - serious
     - A refill waits until every older store to its line has been written on the bus. FENCE.I
       waits for an empty store buffer.
     - - ordering run with a store and then a load of another word of an absent line, and with a
         store, FENCE.I and a jump to the stored code (planned)
       - pipeline model (planned)
   * - DR-7
     - WFI right after a store stops the bus unit with the store still buffered, so a host that
       waits for it never sees it.
     - serious
     - The memory stage and bus unit clocks stop only when the store buffer is empty and no
       transfer is in flight.
     - wfi run with a store and then WFI, whose write must appear on the bus before the clocks
       stop (planned)
   * - DR-8
     - Stores written into the single-port D-cache at retirement collide with loads. Stalling the
       load drops a store-and-load loop below one instruction a cycle, and deferring the write
       without a match returns stale data.
     - serious
     - A one-entry write buffer writes the data arrays in a cycle without a load and takes part in
       the load match. The throughput figure is defined over the straight-line body without the
       loop branch.
     - - workload run with a full-word store every four instructions, ``FIGURE ipc_permille``
         at least 1000 (planned)
       - ordering run with a load of the buffered word right after its store (planned)
       - pipeline model (planned)
   * - DR-9
     - An upset in a fill data register writes a wrong instruction or datum whose parity was made
       from the same register, and a later hit returns it unflagged.
     - serious
     - Fill data carries byte parity generated at the ECC decoder from the checked word. Recovery
       also invalidates a line being filled.
     - - cache_parity run with a fill parity injection, after which the next read of the line
         refetches it (planned)
       - recovery run with a recovery during a refill (planned)
   * - DR-10
     - The array-output registers were in predicted-parity groups. An XOR tree behind a 6.4 ns
       array read misses setup by 0.07 ns at G = 12, before skew and wire.
     - serious
     - The array-output registers carry the stored array parity instead and are left out of the
       groups.
     - trial placement run, with slow-corner timing of every array read path (planned)
   * - DR-11
     - An upset in a pass-through field late in the cycle misses its group's check and moves on,
       and the next stage predicts fresh parity from the corrupted value, so the error escapes.
     - serious
     - Pass-through fields carry their stored parity from stage to stage. The window that remains
       on values computed in the cycle is estimated and accepted in the specification, section
       Known limits.
     - - mutants on the parity carry in sign-off (planned)
       - trial placement run, whose check-path delays replace the estimate (planned)
   * - DR-12
     - A CPU reset asserted in the middle of a bus write changes strobes inside the external SRAM's
       setup window.
     - minor
     - The CPU reset takes effect at a bus cycle boundary after any transfer in flight.
     - resets run with a CPU reset in mid-traffic and stores queued (planned)
   * - DR-13
     - The size table undercounted the commit stage, and G moves the count by only a few hundred
       cells, so G alone cannot reach 32,000 cells.
     - minor
     - The commit stage is estimated at about 1,000 flops. If the count is off with G set, the
       planned size is corrected, with no padding and no cut.
     - first synthesis run, with the cell count and the chosen G in its run record (planned)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - WFI retires while the I-cache is being refilled. Its clock stops before the last words
       arrive, and on wake-up the fetch waits for a refill that never completes, so the core hangs.
     - serious
     - The fetch and I-cache clock keeps running until any I-cache refill has been received and
       written.
     - wfi run with WFI while an I-cache refill is in flight, then an interrupt, after which the
       program continues (planned)
   * - R2-2
     - A store to line A in way 0 looks up its set and waits in the write buffer. A load misses on
       line B of the same set, and its refill replaces A. The buffer then writes A's word into
       B's line.
     - serious
     - A refill of a set starts only when no looked-up store to that set is still waiting to write
       the data arrays.
     - - ordering run with that sequence, followed by loads of A and B checked against the
         reference model (planned)
       - pipeline model (planned)
   * - R2-3
     - A recovery aborts a refill whose reads are still on the bus. The next refill takes the late
       words of the old line as its own data.
     - serious
     - The words of the aborted refill are discarded. The bus unit drains the reads already issued,
       and a new refill starts only after that.
     - - recovery run with an injection during a refill, followed by a miss on another line that
         must hold none of the old line's words (planned)
       - pipeline model (planned)
   * - R2-4
     - A refill brings a line in which a word other than the requested one is uncorrectable. The
       access completes, and a later read of that word hits and returns bad data as good.
     - serious
     - An uncorrectable fill word is written with all four byte parity bits inverted, so a later
       access finds a parity error, refetches the line and faults. Only the requested word faults
       the access that caused the refill.
     - bus_ecc run with a refill that has an uncorrectable word beside the requested one, whose
       later load faults, also after a byte store to it (planned)
