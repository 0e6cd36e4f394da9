Puffin-MCU release 2.2
======================

Release 2.2 is release 2.1 with five faults of the RTL mended, each shown at the pins by a run of
the fault bench (``make fault-bench``) that fails on release 2.1's RTL and passes on this one. Its
pins and pin order, die and core outline, pads, array places, supply grid, reset tree and clocks
stay as they were, and it is laid out afresh on every layer by the same flow. It is **not signed
off**, for the same reason as the releases before it, the board load of the bus data pads (Open
items below).

Contents
--------

The layout of release 2.2 is that of run S14, ``make signoff`` from a clean checkout of commit
75e23ac. Nothing built is committed. As for release 2.1, ``make signoff`` synthesizes the RTL,
lays it out from the floorplan on, builds the GDS, rebuilds release 2.0's final layout for the
frozen check, and runs the sign-off, the project's own checks and the hand-off views. The scripts
of the earlier ECOs stay in the tree for the releases that used them and are not part of this
build (README, section Releases).

Changes since release 2.1
-------------------------

- Bus pins in resets. The bus pin registers take the bus unit's reset only through their inputs,
  at a pin edge. ``rst_n`` sets the three strobes at once, while the clock divider, the pin phase
  and the other 96 pin registers are cleared three core edges after the fall
  (``u_resets.u_root_late``), once the next pin edge has loaded the idle values. A write on the
  pins when ``rst_n`` falls keeps its address, data and drive until the SRAM has sampled it. The
  CPU reset hold is taken at a pin edge, so no address pin moves off its phase in a CPU reset.
- Throughput. The D-cache's write buffer has a second entry, and MEM reads its word again in the
  cycle in which WB replays. A body of four hitting loads and one word store retires 60
  instructions in 60 cycles (155 in release 2.1).
- Injections. Every injection register write is held as a request (``u_regs.u_inject``,
  triplicated) until the core takes it while awake, so a write in the cycle of a pipeline flush or
  while the core sleeps acts once. The core falls asleep only once no error flag, recovery or group
  injection is pending.
- Event counters in sleep. The memory clock gate stays open until the bus report's count and error
  pulses have cleared, so ``BUS_CORRECTED`` and ``BUS_UNCORRECTABLE`` count each word once and
  ``STATUS.BUS_ERROR`` can be cleared while the core sleeps.
- BIST start with release. A CONTROL write that starts BIST and clears CPU_RESET keeps the CPU in
  reset until BIST ends.

The interface states the new rules for ``rst_n`` and the bus pins and for injection writes, and
the specification the gate table, the sleep entry and the write buffer. No parity group, voter,
copy or SEC-DED bit was removed, and G stays 8.

Figures
-------

=========================== ================================== ==================================
Figure                      Release 2.2 (run S14)              Release 2.1 (run S13)
=========================== ================================== ==================================
power, sign-off's figure    59.80 mW                           59.53 mW
power by energy per access  71.46 mW                           71.18 mW
setup slack, every mode     +0.167 ns (check path bound)       +0.196 ns
hold slack, every mode      +0.129 ns (fast corner)            +0.125 ns
throughput, recovery        1000 per mille, 42 cycles          1000 per mille, 42 cycles
cells after synthesis       29,788                             29,217
clock skew, insertion delay 0.345 ns, 2.343 ns                 0.368 ns, 2.296 ns
static IR drop, EM at peak  0.73 %, 7.4 % of the DC limit      0.77 %, 7.7 % of the DC limit
idle ratio                  2.7 %                              3.0 %
scan chains                 1,391 to 1,392                     1,364 to 1,365
bus pads' board load        10.29 pF, open                     10.29 pF, open
=========================== ================================== ==================================

The run record Release 2.2 sign-off gives the sign-off's lines and the development runs.

Verdict
-------

Run S14 gave SIGNOFF OPEN, 28 checks passed and the board load open. The frozen check passed on
pins, pin order and outline against release 2.0, every one of the project's own checks passed,
the power by energy per access among them (71.459 mW), and every view was built and read back.
The release run, the kit's extra DRC rules, the stricter antenna deck and the upset window were not
run on S14.

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load). In run S14 each of the nine
  capacitance items, three modes at three corners, has 39 pins over the limit, the pads of
  ``bus_data[31:0]`` and ``bus_ecc[6:0]``, and no other pin.

Setup and power worse than release 2.1
  The worst setup check, the parity group check of ``u_cpu.u_memory.u_wb_data``, keeps +0.167 ns,
  against +0.196 ns in release 2.1 and the flow's target of +0.20 ns. The power rises by 0.27 mW
  by the sign-off's figure and by 0.28 mW per access, both still inside the limit of 73.0 mW. No
  layout round was run to win them back.

Survivors of the mutant draw
  Survivors 1 and 105 (release 2.1's mutant 1 and control mutant 104) fail the probe's runs in
  ``make hold-probe-mutants``, and control survivor 96 fails ``make fault-bench-mutant-96``.
  Survivor 5 inverts a stored check bit of store buffer entry 1, and no run kills it.

Protocol models
  ``memory_pipeline`` keeps one write buffer entry, so the second entry is checked by simulation
  alone.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
