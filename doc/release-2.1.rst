Puffin-MCU release 2.1
======================

Release 2.1 is release 2.0 with the power limit of 73.0 mW met by both of its measures, the
sign-off's figure and the power by the arrays' energy per access. Release 2.0 met it only by the
first (62.32 mW) and drew 74.37 mW by the second. Release 2.1 draws 59.53 mW and 71.18 mW. Its
function, pins and pin order, die and core outline, pads, array places, supply grid, reset tree,
clocks and every target of the specification stay as they were, and it is laid out afresh on every
layer. It is **not signed off**, for the same reason as the releases before it, the board load of
the bus data pads (Open items below).

Contents
--------

The layout of release 2.1 is that of run S13, ``make signoff`` from a clean checkout of commit
ce08c01. Nothing built is committed. ``make signoff`` synthesizes the RTL, lays it out from the
floorplan on, builds the GDS, and rebuilds the final layout of release 2.0 from its commit
(``make release-2.0``), which the frozen check compares with on pins, pin order and outline. It
then runs the sign-off, the project's own checks, the power by energy per access among them, and
the hand-off views.

Releases 1.0, 1.1, 1.2 and 2.0 stay buildable. ``make release-1.0``, ``make release-1.1``, ``make
release-1.2`` and ``make release-2.0`` rebuild their final layouts from their commits, and a
checkout of each release commit builds it with ``make signoff``.

Changes since release 2.0
-------------------------

- Tag hold (specification, section Fetch hold). The tag array is left disabled when the next
  fetch's set index equals that of the last tag read and nothing has written, invalidated,
  cleared or tested the I-cache since, so straight-line code reads it once a line. The held set
  and its valid flag are pipeline register 664.
- Way memo. When the tag output register holds the set of the next fetch, its tags, valid bits and
  tag parity are compared with the candidate's tag in the fetch cycle, and exactly one clean hit
  reads only that way's data array and the parity array (R21-1). Way-read bits travel to ID in
  pipeline register 665, and a hit in a way that was not read is not used and repeats the fetch
  with every array enabled (R21-2).
- ``FETCH_CONTROL.HOLD_OFF`` turns the fetch hold, the tag hold and the way memo off together. No
  register or address is new.
- Clock gates for the two store buffer entries, the seven event counters and the SPI read
  snapshot, about 280 flops that the workload loads only now and then. With the tag hold and way
  memo alone, layout L4 drew 73.11 mW by energy per access.
- The BIST compare in each array wrapper works on four bits a flop rather than eight, one gate
  level less behind the arrays' 6.8 ns read, where the worst setup paths lay.
- The layout flow times the I-cache enable pins' budget of 1.0 ns (R6-2), routes clock trunks on
  Metal3 to Metal5, keeps larger repair margins and routes again the nets beside a narrow trunk
  and any net with a loop of wire (run record Release 2.1 sign-off, section Development runs).
- An own check, ``make power-per-access``, judges the power by energy per access (R6-1), and the
  extra bench asserts its premise on all nine arrays.

No parity group, voter, copy or SEC-DED bit was removed or left unclocked, and G stays 8. The
gated flops are none of them. The locked testbench passes unchanged with a throughput of 1000 per
mille and a recovery of 42 cycles. A tag hold or way memo for the D-cache was not made: its
address comes from the EX adder, and its enable pins kept only 0.95 to 1.36 ns at the slow corner
in release 2.0, so a match on the address would not fit in front of them.

Figures
-------

=========================== ================================== ==================================
Figure                      Release 2.1 (run S13)              Release 2.0 (run S11)
=========================== ================================== ==================================
power, sign-off's figure    59.53 mW                           62.32 mW
power by energy per access  71.18 mW                           74.37 mW
I-cache reads a cycle       way 0 and parity 0.449, way 1      0.449 for each array
                            0.297, tag 0.297
setup slack, every mode     +0.196 ns (check path bound)       +0.224 ns
hold slack, every mode      +0.125 ns (fast corner)            +0.126 ns (fast corner)
I-cache enable pins, slow   1.460 ns at least (budget 1.0 ns)  1.051 ns at least
cells after synthesis       29,217                             29,052
clock skew, insertion delay 0.368 ns, 2.296 ns                 0.334 ns, 2.204 ns
static IR drop, EM at peak  0.77 %, 7.7 % of the DC limit      0.69 %, 7.2 % of the DC limit
idle ratio                  3.0 %                              2.7 %
scan chains                 1,364, 1,365, 1,365, 1,365         1,346, 1,347, 1,346, 1,347
late-upset window           0.700 ns, 8.2 %                    0.731 ns, 8.5 %
bus pads' board load        10.29 pF, open                     10.29 pF, open
=========================== ================================== ==================================

The power figures and the IR-drop and EM figures are at the typical corner and rest on the arrays'
abstract views. The run record Release 2.1 sign-off gives power by unit, by kind and by array
access for both releases and both measures, timing in every mode and corner, and the development
runs.

Verdict
-------

Run S13 gave SIGNOFF OPEN, 28 checks passed and the board load open. The frozen check passed on
pins, pin order and outline against release 2.0, every one of the project's own checks passed,
the power by energy per access among them (71.177 mW), and every view was built and read back.
The release run on the same build gave SIGNOFF FAIL, 30 checks passed and only the electrical
check failed on the board load, because a release allows no open item. On a build of the same
commit whose final DEF and GDS equal S13's (development run L14a), the stricter antenna deck found
no marker, the kit's extra DRC rules found no marker outside the pads' black boxes in 863 rules,
and the late-upset window is 0.700 ns, 8.2 % of the cycle. The worst setup check, +0.196 ns,
misses the target of +0.20 ns by 4 ps (run record Release 2.1 sign-off, section Timing).

Open items
----------

Board load on the bus data pads
  Unchanged from release 1.0 (run record Bus pads and the board load).

Survivors of the mutant draw
  Mutants 1 and 6 and control mutant 104 of the sign-off's draw survive. Mutant 1 stops the memo
  from reading way 1 alone for the fetch PC plus 4, and mutant 104 holds the fetch clock gate
  open; both change power alone. Mutant 6 inverts a stored check bit of a store buffer entry,
  which the bus unit's decoder corrects without a count. They still survive the sign-off's bench,
  which sees only the pins, but each now fails a run of its own on a copy of the RTL in ``make
  ci``: the probe's hold_ways and hold_sleep for mutants 1 and 104, and the store buffer's upset
  runs on entry 0's address codeword for mutant 6 (Runs, section Function runs after release 2.1).

Worst setup
  The worst setup check of the sign-off, a parity group's check path bounded to 2.5 ns, keeps
  +0.196 ns, 4 ps short of the target of +0.20 ns. Every path timed against the clock alone keeps
  at least +0.226 ns.

Way-read bits
  A design copy whose ID ignores the way-read bits passes the extra bench (``make
  hold-bench-bad-unread``). With a correct memo no fetch from the pins hits a way that was not
  read, so only upsets (``make upset-bench-memo-unguarded``) and the probe of ``make hold-bench``
  reach that term.

The specification, section Known limits, lists the design's other limits, and the integration
notes those that bear on the board.
