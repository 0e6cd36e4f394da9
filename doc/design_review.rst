Puffin-MCU design review
========================

The plan for Puffin-MCU was reviewed against its requirements before design work started. Every
finding came with a concrete case that fails under the plan as it stood, and the design was changed
for each one. The Puffin-MCU specification describes the result. Findings R2-1 to R2-4 come from a
second reading of the corrected plan, R2-5 to R2-7 from a reading of the frozen design and its
layout records, R3-1 to R3-3 from a reading of release 1.0, R4-1 to R4-6 from a reading of release
1.1, R5-1, R5-2 and R2P-1 to R2P-5 from readings of release 1.2 and of the plan for release 2.0,
R6-1, R6-2, R21-1 and R21-2 from readings of release 2.0 and of the plan for release 2.1, and R7-1
to R7-3 from a reading of release 2.1's record, which changed tests and records only.

A finding is serious when its case loses or corrupts data, hangs the core or misses one of the
specification's limits, and minor otherwise. The last column names the testbench run, protocol
model or layout run that shows the case closed. A testbench run marked as passing passes on the
current RTL. A model entry means that ``make model`` passes and that the model's variant with the
rule switched off fails. Whatever no run covers yet is marked planned.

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
       again at cycle 42.
     - recovery run, with a divide at the head and upsets of its operand's register word, passes
       (``FIGURE recovery_cycles`` 42)
   * - DR-2
     - The commit hold flag was also the sticky ``err`` status, so nothing retired after the first
       upset. A group whose flops are disabled (an idle divider) kept mismatching after recovery
       and held the flag for ever.
     - serious
     - The flush clears the flag and resets every grouped flop with its parity flop. A separate
       sticky status bit drives ``err`` and is cleared over SPI.
     - recovery run, with two injections into one group in a row and ``err`` set until cleared,
       passes
   * - DR-3
     - A retired sub-word store meets a double-bit error in its read-modify-write, or an upset hits
       a merge or bus output register. The store cannot be replayed, so it is lost, written to a
       wrong address or written with fresh check bits over bad data.
     - serious
     - Store buffer entries are codewords and are freed only when the write completes. The merge
       works between codeword registers, and the bus output registers are triplicated. Recovery
       leaves the bus unit running. A double-bit error in a merge writes the word with check bits
       0 and 1 inverted, keeps the address for SPI and raises the bus error interrupt.
     - - bus_ecc run, with a byte store into a word that has a double-bit error, passes
       - recovery run, with a recovery while stores are queued, each of which reaches the bus
         once, passes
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
     - - spi run, with a 30 ns CS-to-SCK lead and CS rising 25 ns after the last edge, passes
       - resets run, with a frame in the first core cycle after ``rst_n``, passes
       - the crossing's written reason in the functional-mode constraints
       - sign-off run S5, recovery check from ``spi_cs_n`` to the frame logic met with 26.9 ns to
         spare (functional mode, slow corner)
   * - DR-6
     - A load misses on a line that an older store, not yet on the bus, also writes. The refill
       reads memory first and installs the old word. FENCE.I followed by a jump can refill the
       I-cache before the new code reaches memory.
     - serious
     - A refill waits until every older store to its line has been written on the bus. FENCE.I
       waits for an empty store buffer.
     - - ordering run, with a store and then a load of another word of an absent line, and a
         store, FENCE.I and a jump to the stored code, passes
       - both protocol models
   * - DR-7
     - WFI right after a store stops the bus unit with the store still buffered, so a host that
       waits for it never sees it.
     - serious
     - The memory stage and bus unit clocks stop only when the store buffer is empty and no
       transfer is in flight.
     - wfi run, with a store and then WFI, passes
   * - DR-8
     - Stores written into the single-port D-cache at retirement collide with loads. Stalling the
       load drops a store-and-load loop below one instruction a cycle, and deferring the write
       without a match returns stale data.
     - serious
     - A two-entry write buffer writes the data arrays in a cycle in
       which no load reads them and takes part in the load match. The throughput figure is defined over the straight-line body without the
       loop branch.
     - - workload run, with a full-word store every four instructions, passes
         (``FIGURE ipc_permille`` 1000)
       - ordering run, with a load of the buffered word right after its store, passes
       - both protocol models
   * - DR-9
     - An upset in a fill data register writes a wrong instruction or datum whose parity was made
       from the same register, and a later hit returns it unflagged.
     - serious
     - Fill data carries byte parity generated at the ECC decoder from the checked word. Recovery
       also invalidates a line being filled.
     - cache_parity run, with ``INJECT_FILL`` and a recovery during a refill, passes
   * - DR-10
     - The array-output registers were in predicted-parity groups. An XOR tree behind a 6.4 ns
       array read misses setup by 0.07 ns at G = 12, before skew and wire.
     - serious
     - The array-output registers carry the stored array parity instead and are left out of the
       groups.
     - - trial placement run, array read paths +0.35 ns to +1.03 ns at the slow corner with
         ideal clocks
       - run S5, array read paths +0.268 ns to +1.363 ns at the slow corner on extracted wires,
         and sign-off setup met in every mode and corner
   * - DR-11
     - An upset in a pass-through field late in the cycle misses its group's check and moves on,
       and the next stage predicts fresh parity from the corrupted value, so the error escapes.
     - serious
     - Pass-through fields carry their stored parity from stage to stage. The window that remains
       on values computed in the cycle is kept short by a bound on the check paths, measured and
       accepted in the specification, section Known limits.
     - - listed in the specification, section Known limits
       - recovery_timing run, with ``INJECT_GROUP`` into each register that carries its parity
         and each register it takes the parity from, during loads and calls, passes
       - refill_upset runs of the upset bench with ``dcache_carried`` and ``icache_carried``, which
         invert an address bit on its way from the D-cache MEM register to WB and from the I-cache
         IF address to ID after the source's check has settled, pass (both fail with the carry
         replaced by prediction)
       - pipeline_upset runs of the upset bench, which invert a PC bit from ID to EX, a destination
         register bit from EX to MEM, and a result bit from MEM to WB and from WB to C1, each after
         the source's check has settled, pass (each fails with the carry replaced by prediction)
       - refill_upset runs with ``dcache_late`` and ``icache_late``, which invert a set bit of a
         refill register that waits for a fill word and keep its error flop clear over that edge,
         pass (both fail on the RTL that reloaded the register every cycle)
       - ``make upset-window`` on the routed layout, which measures the window (``runs/``,
         upset window): 38 % of the cycle in run S4, and 9.7 % in run S5 with the check paths
         bounded by the constraints, within the estimate
   * - DR-12
     - A CPU reset asserted in the middle of a bus write changes strobes inside the external SRAM's
       setup window.
     - minor
     - The CPU reset takes effect at a bus cycle boundary after any transfer in flight.
     - resets run, with a CPU reset in mid-traffic and stores queued, passes
   * - DR-13
     - The size table undercounted the commit stage, and G moves the count by only a few hundred
       cells, so G alone cannot reach 32,000 cells.
     - minor
     - The commit stage is estimated at about 1,000 flops. If the count is off with G set, the
       planned size is corrected, with no padding and no cut.
     - trial synthesis, 30,564 cells at G = 8, the planned size corrected to about 30,600
       cells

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
     - wfi run, with WFI as the last word of its line and the next line not yet cached,
       passes
   * - R2-2
     - A store to line A in way 0 looks up its set and waits in the write buffer. A load misses on
       line B of the same set, and its refill replaces A. The buffer then writes A's word into
       B's line.
     - serious
     - A refill of a set starts only when no looked-up store to that set is still waiting to write
       the data arrays.
     - - ordering run, with that sequence and loads of A and B, passes
       - both protocol models
   * - R2-3
     - A recovery aborts a refill whose reads are still on the bus. The next refill takes the late
       words of the old line as its own data.
     - serious
     - The words of the aborted refill are discarded. The cache drains the reads already issued,
       and a new refill starts only after that.
     - - cache_parity run, with an upset while a refill is partly delivered, passes
       - both protocol models
   * - R2-4
     - A refill brings a line in which a word other than the requested one is uncorrectable. The
       access completes, and a later read of that word hits and returns bad data as good.
     - serious
     - An uncorrectable fill word is written with all four byte parity bits inverted, so a later
       access finds a parity error, refetches the line and faults. Only the requested word faults
       the access that caused the refill.
     - bus_ecc run, with a refill that has an uncorrectable word beside the requested one, passes
   * - R2-5
     - ``CONTROL.CPU_RESET`` is one flop. A single upset sets it, the CPU is held in reset and
       flight software restarts. The same holds for other state that recovery cannot flush and
       that has neither triplication nor a code (BIST start and busy, the error status bits, the
       bus error address and pulse, the CPU reset hold, the clock divider and the sleep state).
     - serious
     - Each such register is triplicated with voted feedback, and an SPI write request is taken
       only while the held command is a write. The reset synchronizers and the bus report flags
       stayed single flops in release 1.0. Release 1.1 makes each synchronizer three chains with
       a vote and triplicates the report, by an ECO on the release 1.0 layout.
     - control_upset runs of the upset bench, one for each register group, each inverting one
       copy, pass (each fails on the single flop of the RTL before)
   * - R2-6
     - The power grid checks take IR drop and EM at 1.25 times the mixed workload's power. The
       specification defines peak load as the greater of a cache-resident loop that reads both
       caches and writes the checkpoint every cycle, and BIST on all arrays at once, so the grid
       was never judged at peak.
     - serious
     - A peak-loop program joins the power bench, and the grid checks take the greater of its
       power and the BIST run's, at 1.25 times.
     - ``make ir-drop`` and ``make em`` on the final layout of run S7: the loop drew 83.84 mW and
       BIST 66.12 mW, and at 1.25 times the loop's power the drop was 1.61 % and the worst wire
       8.6 % of the DC limit (estimates)
   * - R2-7
     - Output hold at the external SRAM rested on the forwarded clock pad being slower than the
       data pads, whose falling edge is 0.4 ns faster than its rising one, so the flow put 155
       delay cells before the bus pads in run S5, and a change of pad or load could break it.
     - serious
     - The bus outputs launch from a pin stage one core cycle after each ``bus_clk`` edge, which
       gives a core period of hold whatever the pads.
     - bus runs, whose SRAM model fails on any strobe or address change while ``bus_clk`` is
       high (it fails on the RTL before), and ``make bus-pin-timing`` on the sign-off's extraction
       (run record Bus output hold)

Protocol models
---------------

The protocol models (Puffin-MCU specification, section Protocol models) found these cases in the
corrected plan. Each is a rule that the plan did not state, and the model fails with it switched
off.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A store that missed is still in C1 to C3 when a load misses on another word of its line.
       The refill checks only the store buffer, reads the line before the store is written and
       installs the old word (counterexample 2).
     - serious
     - The refill compare also covers stores in C1 to C3 and the write buffer. A D-cache refill
       starts only when the pending-store queue, the write buffer and the store buffer are empty.
     - - both protocol models
       - ordering run, with a store and then a load of another word of an absent line, passes
   * - M-2
     - A load waits on a match with the write buffer. Read literally, the load in MEM keeps the
       write buffer from writing, and the core deadlocks (counterexample 5).
     - serious
     - Only a load that reads the arrays in that cycle holds off the write buffer.
     - - both protocol models
       - ordering run, with a load of the buffered word right after its store, passes
   * - M-3
     - Recovery clears the write buffer while it holds a retired store, and the cache keeps the
       old word (counterexample 6).
     - serious
     - Recovery never resets the write buffer.
     - - ``store_release`` model
       - recovery_timing run, with the flush moved in steps over a store hit that waits in the
         write buffer behind a stream of loads, passes
   * - M-4
     - The bus unit takes a refill burst in the cycle of the flush, and its words reach no refill
       or the next one (counterexample 8).
     - serious
     - A flush takes priority, and a burst taken at the flush edge is drained and discarded too.
     - - ``memory_pipeline`` model
       - recovery_timing run, with the flush moved one cycle a step over the start of a D-cache
         burst and of an I-cache burst, and the cycle in which the bus unit takes each burst met
         at least once, passes
       - the same run of the upset bench, which counts those cycles inside the design as well,
         passes
   * - M-5
     - An upset in the refill control in the last fill cycle makes the line valid. The flag is
       seen two cycles later, when nothing is being filled, and the bad line stays valid
       (counterexample 9).
     - serious
     - Recovery also invalidates the way and set into which a fill word was written in the three
       cycles before the flag, and a triplicated in-flight bit ends a drain when the burst is over.
     - - ``memory_pipeline`` model
       - refill_upset runs of the upset bench, which invert a set bit, a tag bit or the way bit of
         either cache's refill register, or a D-cache state bit, in the last fill cycle, pass (they
         failed on the RTL before the fix)

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The worst VSS drop of release 1.0 (run S7) doubled from run S6 to 13.3 mV, 1.61 % of the
       2 % budget, on Metal1 rails just west of the checkpoint array, and no record gave the
       cause. Rows stop at the arrays' halos, and where a TopMetal1 strap of the rail's net runs
       inside a halo just past the rail ends, the grid has no via stack there. 88 rail ends at
       four array edges hang up to 55 um from their last via, and S7's clock root buffer moved
       onto one of them.
     - minor
     - The ECO of release 1.1 runs each such rail on under the strap and copies the via stack of
       its nearest crossing there (``flow/grid_patch.tcl``), and the signal nets in the way are
       routed again.
     - run record Supply drop beside the checkpoint array, with the drop maps before and after,
       and ``make ir-drop`` on the final layout of release 1.1 (run S8)
   * - R3-2
     - The README and the release notes named a tag ``v1.0`` that the repository does not hold.
     - minor
     - They name the release commits instead, 28f365c for release 1.0 and the commit of run S8
       for release 1.1.
     - README, section Releases, and both release notes
   * - R3-3
     - The README said that OpenROAD draws the layout picture, while ``make picture`` runs
       ``flow/layout_picture.py`` in KLayout.
     - minor
     - The README names KLayout for the layout picture and OpenROAD for the pictures of single
       stages (``make stage-picture``).
     - README, section Building and testing

Fourth round
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The grid script leaves rail ends unfed wherever the next strap of the rail's net lies in an
       array's halo, so every new layout repeats the gap that the ECO of release 1.1 patched. A
       measure of every rail end found 204 of 1,194 ends beyond half the mesh pitch in a fresh
       layout, not 88: 116 more end where the next strap of their net lies over an array.
     - minor
     - ``flow/pdn.tcl`` runs each such rail on into the halo under a strap of its net, with a
       copy of its last via stack, and adds a short strap in the middle of the halo, tied to the
       TopMetal2 mesh, where none runs there. The floorplan check's item ``rail_ends`` and the own
       check ``make rail-ends`` measure the farthest rail end from its stack.
     - ``make ci-flow`` in continuous integration (24.60 um farthest, 0 ends beyond 30 um on a
       fresh layout) and its bad input ``tests/cases/floorplan_rail_end_unfed.tcl``; ``make
       rail-ends`` on the final layout of run S10 and its case ``rail_ends_unfed``; 204 ends
       beyond on release 1.0, 150 on release 1.1
   * - R4-2
     - The kit's extra DRC rules, the stricter antenna deck and the upset window were not run on
       release 1.1.
     - minor
     - All three were run on release 1.2.
     - run record Release 1.2 sign-off, section Checks not in the sign-off run
   * - R4-3
     - The worst setup path of release 1.1 is the reset release from the CPU synchronizer's vote
       into the commit stage (+0.102 ns, recovery, slow corner), lengthened by the vote.
     - minor
     - None in release 1.2, whose ECO routes no wire of that path again; it reads +0.099 ns
       there. Release 2.0, laid out on every layer, places the synchronizer's three copies, the
       vote and the reset mux at the centre of the CPU reset's loads and builds the net below the
       mux as a placed buffer tree of four levels (``flow/place.tcl``, setting ``reset_trees``).
     - run record Release 2.0 sign-off, section Reset release; the sign-off's recovery items of
       run S11
   * - R4-4
     - Scan chain 1 holds 1,392 flops against 1,320 to 1,329, which sets the load time.
     - minor
     - The metal-only ECO moves runs of 23, 26 and 13 flops between neighbouring chains by
       rewiring nine scan inputs, with hold met in shift and capture at every corner and no new
       cell: 1,343, 1,343, 1,342 and 1,342 flops.
     - scan shift check on the final netlist of run S10, ``make netlist-changes``, and the
       sign-off's shift and capture modes
   * - R4-5
     - The flow's wiring check finds a loop on Metal1 of ``eco_tree_net_22``, and the trunk rule's
       coverage is not stated.
     - minor
     - A net with a loop is routed again alone with its vias kept in the pins on Metal1. The
       trunk rule covers the nets from the ``clk`` pad down to the clock gates' outputs, the last
       gating level, as the specification's clock tree target states; the four tree nets below
       the gates that keep single-width wire are not trunks.
     - the final report of run S10 (no wiring fault), and the trunk rule check (14 trunks, all
       wide); run record Release 1.2 sign-off, section Trunk rule
   * - R4-6
     - The run record of the functional ECO gave E13's +0.102 ns as the test modes' figure, while
       the record of release 1.1 gave it as the functional reset release.
     - minor
     - The run record of the functional ECO now gives the figure from S9's report: the
       functional mode's recovery check at the slow corner, with +0.622 ns in shift and capture.
     - run record Functional ECO of release 1.1

Fifth round
-----------

Findings R5-1 and R5-2 come from a reading of release 1.2, and R2P-1 to R2P-5 from a reading of
the plan for release 2.0 (Puffin-MCU specification, section Fetch hold).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - Release 1.2's record held the frozen check's logic item open with a ``tool:`` reason. The
       item allows only sizes, buffers, inverter pairs, cloned gates and swaps of like pins, and a
       rewired scan input is none of these, so the check was right to report the nine registers.
     - minor
     - The nine registers are listed under the check's ``except`` with their reason, and the
       pending row is gone.
     - run R5-1, the frozen check alone on the build of run S10: 8 of 8 items pass (run record
       Release 1.2 sign-off, section Correction of the frozen result)
   * - R5-2
     - The chain order that ATPG needs is in no hand-off view, so every layout that repairs or
       rewires a scan link needs its order taken from the flow's own files by hand.
     - minor
     - ``make views`` writes the chain list traced on the final database and reads it back
       against the netlist view, with the longest chain at most 1 % longer than the shortest.
     - ``make views`` on run S11 (1,346, 1,347, 1,346 and 1,347 registers, 0.07 % apart); ``make views-cases``, whose swapped and missing
       registers fail the read-back
   * - R2P-1
     - With a clock gate on the ID-stage copies, ``lw a0`` at 0x100 and ``lw a1`` at 0x104 read
       as ``lw a0`` twice, since each copy holds only the addressed word of its way.
     - critical
     - No clock gate on the ID-stage copies. They reload through their word mux from the arrays'
       held outputs, and address bit 2 picks the other word.
     - extra bench run hold_pairs, with the hold on and off (``make hold-bench``: 5,100 of 10,521 fetches held with the hold on, 170 with it off, each with the right word, and every store equal to the reference model's; the run fails on a copy of the RTL whose word select ignores a held fetch (``make hold-bench-bad-input``)); the locked bench
       passes unchanged
   * - R2P-2
     - An address compare in front of ``A_MEN`` and ``A_REN`` after the redirect, miss and stall
       terms needs about 2.3 ns more than the address pins, and fails setup or costs a cycle.
     - serious
     - The match comes from registered values alone (the held index and valid flag against the
       fetch PC, the fetch PC plus 4 and the ID PC), and the next-PC mux's selects pick one.
       Redirects and restarts always read. The enable pins have a budget of 1.0 ns.
     - ``make enable-pin-timing`` on run S11's database and extraction (1.051 ns at least, at the tag array), and its bad
       input; ``bench_ipc_permille`` 1000 in run S11
   * - R2P-3
     - The grid checks' peak run, the locked peak loop, draws less with the hold on than the
       requirements' peak, which reads both caches in every cycle.
     - serious
     - A peak run with ``FETCH_CONTROL.HOLD_OFF`` set, in the power analysis's own wrapper. The
       peak is the greatest of that run, the peak loop with the hold on and BIST, and the checks
       fail unless every I-cache array is enabled in at least 90 % of the hold-off run's window.
     - ``make ir-drop`` and ``make em`` on run S11 (the peak_hold_off run sets the peak at 80.94 mW in the core, against 65.04 mW with the hold on), and their cases
       ``ir_drop_hold_not_off`` and ``em_hold_not_off``
   * - R2P-4
     - A control bit at an address that the locked spi run probes fails that run, and no locked
       run turns the hold off or injects the new group.
     - serious
     - ``FETCH_CONTROL`` at SPI address 0x15. The hold's cases are in an additional bench of the
       same top, and the locked bench meets the coverage and mutant bars alone.
     - extra bench runs (all six pass in ``make hold-bench`` and in the sign-off's coverage and mutant runs); coverage and mutants with and without it (lines 99.646 % and 99.557 %, mutants 29 of 30 and control mutants 19 of 20 both ways, run record Release 2.0 sign-off, section Function)
   * - R2P-5
     - One upset of a single control flop turns a hold that was switched off in flight on again
       without a sign.
     - serious
     - ``FETCH_CONTROL`` is triplicated with a vote, and ``rst_n`` clears it (hold on).
     - upset bench runs ``hold_upset/fetch_control_copy0_off`` to ``copy2_on`` and the six runs
       on the hold register, which pass, and ``make upset-bench-hold-unguarded``, where each
       fails with every copy upset at once or the hold register's check held quiet

Sixth round
-----------

Findings R6-1 and R6-2 come from a reading of release 2.0, and R21-1 and R21-2 from a reading of
the plan for release 2.1 (Puffin-MCU specification, section Fetch hold).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Release 2.0 met the power limit of 73.0 mW only by the sign-off's figure (62.32 mW), which
       weighs each state of an array's ``A_MEN``, ``A_WEN`` and ``A_REN`` by the product of their
       duty cycles. The design never raises ``A_REN`` and ``A_WEN`` together nor either without
       ``A_MEN``, so by reads and writes per cycle times the Liberty's energies the chip drew
       74.37 mW.
     - serious
     - The limit is judged by both figures. An own check gives the chip's power with each array's
       clock-pin power taken per access, and its premise is asserted on all nine arrays in the
       extra bench. Release 2.0's record states both figures.
     - ``make power-per-access`` on run S13 (71.18 mW, against 74.37 mW on S11), its cases
       ``power_per_access_low_limit`` and ``power_per_access_no_read_enable``;
       ``tb/puffin_array_premise.sv`` in every extra bench run, and ``make hold-bench-bad-premise``
   * - R6-2
     - Release 2.0's I-cache enable pins kept only 51 ps beyond their budget of 1.0 ns (run S11),
       on a path from a register file word through its read parity check and ID's stall term, and
       the tag hold and the way memo add terms to the same pins. The layout flow did not time the
       budget, so a new layout could lose it (layout L6 kept 0.843 ns).
     - serious
     - The new terms come from registered values and join at the next-PC mux's existing selects.
       The layout flow times the budget as a maximum delay into the enable pins, 0.2 ns inside it
       for the clock skew that it leaves out, so the repairs keep it.
     - ``make enable-pin-timing`` on run S13 (1.460 ns at least), and its case
       ``enable_pin_timing_over_budget``
   * - R21-1
     - With the way taken from ID's compare of the previous entry, the memo loads two cycles after
       a read, when straight-line code has already fetched the line's second entry from both ways.
       The memo would act only after stalls, and way 1's reads would stay.
     - serious
     - The way is found in the fetch cycle from the tag output register (each way's tag, valid bit
       and tag parity) against the candidate's tag. Exactly one clean hit reads one way, and any
       doubt reads both.
     - the probe's counts in ``make hold-bench`` (hold_ways: 551 fetches from way 0 alone and
       171 from way 1 alone); I-cache way 1 reads fall from 0.449 to 0.297 a cycle in the workload
       (run S13); ``make power-per-access`` on run S13
   * - R21-2
     - An upset that makes the memo read way 0 for a line in way 1 leaves ID comparing tags that
       hit way 1, whose output still holds the previous entry. Byte parity flags 15 cases in 16
       and invalidates a good line; in the rest a wrong instruction retires.
     - serious
     - A way-read bit for each way travels to ID in pipeline register 665. A hit in a way that was
       not read uses nothing of its word and repeats the fetch with every array enabled.
     - upset bench runs ``memo_upset/*`` (17 runs of the tag hold's valid and index flops and of
       each way-read bit, all pass) and ``make upset-bench-memo-unguarded``, where each fails; the
       extra bench on a copy with both the memo and the way-read bits broken fails with a wrong
       store (``make hold-probe-bad-inputs``). A copy that only ignores the way-read bits passes the
       extra bench (``make hold-bench-bad-unread``, a listed miss)

Seventh round
-------------

Findings R7-1 to R7-3 come from a reading of release 2.1's run record and the sign-off's mutant
notes of run S13. None changes the RTL, the constraints or the layout, and release 2.1's figures
stand.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Three mutants of the sign-off's draw survive release 2.1's benches. Mutant 6 inverts address
       check bit 2 of store buffer entry 0 on its way to the bus unit, which corrects it without a
       count, and no test upset a queued entry. Mutant 1 (the memo's way-1 hit for PC plus 4 held
       at 0) was caught by the probe only on a copy made by hand, and control mutant 104 (the fetch
       clock gate's busy term held at 1) had no test, since no bench watched the gate in sleep.
     - minor
     - Upset runs of the store buffer entries, where one upset in entry 0's address codeword
       becomes a double error under mutant 6 and drops the store with the bus error interrupt. A
       probe check that the fetch clock gate is closed in every cycle of sleep without a busy
       refill and open in every other, with a test that sleeps three times while the host polls
       over SPI. Each mutant is a patch under ``tests/`` whose copy must fail in ``make ci``.
     - ``store_upset/*`` in ``make upset-bench`` (9 runs, all pass) and ``make
       upset-bench-mutant-6`` (4 runs fail on the bus error interrupt); ``make
       upset-bench-store-bad-inputs``; hold_sleep in ``make hold-bench`` and ``make
       hold-probe-mutants`` (mutants 1 and 104 and a gate that ignores a busy refill each fail)
   * - R7-2
     - The tag hold's valid flop was upset only from 1 to 0. An upset that sets it while it is 0
       can make a fetch skip the tag array and take its tags from the tag output register, which
       may still hold the set read before a refill or a recovery.
     - serious
     - No design change: the register's parity flags the upset at the next edge and a recovery
       follows. Four runs set the flop in a fill word, in the first lookup after a refill, in a
       recovery's restart and in the first lookup after a recovery that invalidated the refilled
       line, in a loop that refills one set three times a pass.
     - ``evict_upset/*`` in ``make upset-bench`` (4 runs, all pass); in ``make
       upset-bench-memo-unguarded`` the two lookup runs store a wrong word and the fill and
       restart runs fail on the missing flag
   * - R7-3
     - The help line of ``make hold-bench-bad-unread`` said that the copy must fail, though it
       passes and is a listed miss. The README's list of documents left out release 2.1's notes,
       its upset rows did not name the runs, and the board load's pending row named runs S2 to S11
       only.
     - minor
     - The help line, the README's rows and list and the pending row are corrected.
     - ``make help``; the README; the pending row (runs S2 to S13), which ``signoff lock`` passes
