Release 1.0 runs
================

Release 1.0 rests on two runs of the sign-off command on one database. Run S7 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit f032a5c in an
empty build folder, recorded in the run record Closure sign-off, runs S6 and S7. The release run
is ``signoff run signoff/puffin.toml --release -D build=BUILD --out OUT -j 6`` from a second clean
checkout, of commit b4d5927, which differs from f032a5c only in the renewed ``runs/signoff.csv``,
documents and scripts that build no part of the layout, on S7's build folder with an output
folder of its own. It took 36 min 48 s. The kit's extra DRC rules and the stricter antenna deck
ran on S7's GDS beside it.

Verdicts
--------

=========================== ===================================================================
Run                         Verdict
=========================== ===================================================================
S7, ``make signoff``        SIGNOFF OPEN, 27 passed, electrical open; own checks and views pass;
                            exit 0 after 64 min 48 s
release run                 SIGNOFF FAIL, 28 passed, electrical failed; exit 1
extra DRC rules (S7 GDS)    drc passed, 0 markers counted, 66 min on 4 threads
stricter antenna deck       PASS, 0 markers
=========================== ===================================================================

A release allows nothing open, so the one item that ``signoff/pending`` lists fails there. The
release run passed every other check, record included, which compares the figures with
``runs/signoff.csv`` as S7 wrote it. Lock, frozen, rebuilt, levels and faults were not
applicable, as in S7.

The failing item, quoted from the release run in each mode and corner (the bracket is the
pending row of that commit)::

   FAIL  electrical   19 of 28 items passed, 883 s
        fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_pad_bus_data_0/pad 1.029e+04 fF (at most 1e+04), u_pad_bus_data_1/pad 1.029e+04 fF (at most 1e+04) [open: 39 bus_data and bus_ecc pads carry 10.29 pF against 10 pF ...]
        fail capacitance/func/typ_1p20V_25C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04) ...
        fail capacitance/func/fast_1p32V_m40C: 39 pins over; worst u_pad_bus_data_0/pad 1.028e+04 fF (at most 1e+04) ...

and the same nine lines for the shift and capture modes. The cause and the three pads tried are in
the run record Bus pads and the board load.

The extra rules' run (``make drc-extra``) passed DRC with this note::

   note: not counted: 1129 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The stricter antenna deck (``make antenna-strict``) found no marker on the S7 GDS, as on S5 and S6::

   antenna_strict: 0 markers on 0 gates
   PASS antenna_strict: every marker is a metal ratio of at most 220 against the limit of 200, which the closing notes let stand

Hand-off views
--------------

S7's ``make signoff`` built the views into ``build/views`` and read each back, all passing: the GDS
with seal ring and fill (one top cell 2,488 um square, 24 seal-ring shapes), the LEF abstract (71
signal and 4 supply pins on 89 pads), Liberty at the slow, typical and fast corners (each linked
in a wrapper), the netlist (140,090 instances, 43,985 nets, 71 ports) and the netlist with
supplies (every supply pin on VDD, VSS, IOVDD or IOVSS), SPEF at the three corners (every driver
of 43,983 nets annotated) and the SDC of the func, shift and capture modes (no warning).
``make views-cases`` on the same build then failed both damaged views, as it must::

   truncated_spef: FAIL views_spef: read_spef truncated.spef: [ERROR STA-1670] .../views/cases/truncated.spef line 1613483, syntax error
   missing_port: FAIL views_sdc: func: 1 warnings reading missing_port.sdc, first: [WARNING STA-0366] port 'bus_parity' not found.

Notes of the release run
------------------------

The release run printed these notes on what its checks left out, which stand for the release:

- The router's checker skips some ``LEF58_ENCLOSURE`` rules, and nets with a non-default rule are
  held to the LEF's spacing, not to the rule's. The project's trunk check measures the trunks.
- The antenna check has no ``ANTENNAGATEAREA`` for the inputs of the bond pads and of the output
  and bidirectional pads.
- LVS takes the arrays, bond pads, corner cells and pad fillers as black boxes.
- The power figure leaves out glitch power, since the activity comes from a run without cell
  delays, and the IR-drop check leaves out the pads' own current.
- The multicycle paths of the functional constraints (the bus pins' launch) rest on the project's
  own assertion, the bus bench's check that no strobe or address changes while ``bus_clk`` is
  high.
- The extraction rules are nominal only, and the slow and fast corners take 1.12 and 0.88 times
  their capacitance.
