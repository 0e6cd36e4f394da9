Hand-off views
==============

Puffin-MCU is handed to chip integration as one flat level, ``puffin_top``, with its pad ring on a
die of 2,488 um square. ``make views`` writes the views below from the final database
(``build/final.odb``) into ``build/views``, then reads each one back in a fresh session of the tool
that would take it in. The target fails when a view is missing, cannot be read, or fails its
read-back. ``make signoff`` runs it after the sign-off command and the project's own checks, so a
clean rebuild ends with the views.

Views
-----

============== ============== ===================================== =========================================
View           Target         File in ``build/views``               Read back
============== ============== ===================================== =========================================
GDS            ``make gds``   ``puffin_top.gds``, a link to         KLayout: one top cell ``puffin_top`` of
                              ``build/final.gds``, with seal ring   the die's size, with seal ring and fill
                              and fill                              shapes
LEF abstract   ``make views`` ``puffin_top.lef``                    OpenROAD: macro of class BLOCK and of the
                                                                    die's size, with obstructions and a pin
                                                                    with shapes for every pin of the DEF
timing models  ``make views`` ``puffin_top_slow_1p08V_125C.lib``,   OpenROAD, with the abstract: the same
                              ``puffin_top_typ_1p20V_25C.lib``,     signal pins and directions, a wrapper
                              ``puffin_top_fast_1p32V_m40C.lib``    that places the block links, each corner
                                                                    times outputs and input hold, and the
                                                                    latest output comes later the slower
                                                                    the corner
netlist        ``make views`` ``puffin_top.v``                      OpenROAD: links to the kit's LEF and
                                                                    slow Liberty with no warning, and holds
                                                                    the DEF's instances and signal ports
supply netlist ``make views`` ``puffin_top_supplies.v``             OpenROAD: links to the kit's LEF, and
                                                                    every supply pin is on VDD, VSS, IOVDD
                                                                    or IOVSS
parasitics     ``make views`` ``puffin_top_slow_1p08V_125C.spef``,  OpenROAD, on the netlist with the
                              ``puffin_top_typ_1p20V_25C.spef``,    corner's Liberty: read with no warning,
                              ``puffin_top_fast_1p32V_m40C.spef``   and no driver left unannotated, wholly
                                                                    or in part
constraints    ``make views`` ``puffin_top_func.sdc``,              OpenROAD, on the netlist: read with no
                              ``puffin_top_shift.sdc``,             warning, so every name matches an
                              ``puffin_top_capture.sdc``            object, and at least one clock
scan chains    ``make views`` ``puffin_top_scan.txt``               OpenROAD, on the netlist: every link
                                                                    traced back from its scan data pin,
                                                                    every scan flop in exactly one chain,
                                                                    the stated lengths, and the longest
                                                                    chain at most 1 % longer than the
                                                                    shortest
============== ============== ===================================== =========================================

Each read-back prints one line that starts with ``PASS`` or ``FAIL`` and names its check
(``views_gds``, ``views_abstract``, ``views_netlist``, ``views_supplies``, ``views_spef``,
``views_sdc`` and ``views_scan``). Logs are written to ``build/views/logs``.

Corners
-------

Each corner is written in a session of its own, since a session that holds several corners gives
every model the slow corner's clock-to-output delays. The session extracts the final layout with
the corner's rules, writes the SPEF, reads it back into the timer and writes the timing model from
the functional constraints, with clocks propagated.

===================== =============================================== ==============================
Corner                Liberty of cells, pads and arrays               Extraction
===================== =============================================== ==============================
slow 1.08 V 125 C     ``slow_1p08V_125C``, ``slow_1p08V_3p0V_125C``,  maximum RC: nominal
                      ``slow_1p08V_125C``                             capacitance times 1.12
typical 1.20 V 25 C   ``typ_1p20V_25C``, ``typ_1p2V_3p3V_25C``,       nominal rules
                      ``typ_1p20V_25C``
fast 1.32 V -40 C     ``fast_1p32V_m40C``, ``fast_1p32V_3p6V_m40C``,  minimum RC: nominal
                      ``fast_1p32V_m55C``                             capacitance divided by 1.12
===================== =============================================== ==============================

The arrays have no fast view at -40 C, so their -55 C view stands in, as in the flow. The
minimum RC mirrors the flow's maximum RC and leaves resistance at its nominal value. The kit's
own minimum rules take about 0.90 of the capacitance and 0.83 of the resistance, so the fast SPEF
overstates wire resistance by about a fifth, which can hide a hold miss on a long data wire.

The models time every port against the ``clk`` pin. The constraints set input transitions and no
driving cell, so no cell of the slow library enters the models of the other corners. Note that
the router leaves out exceptions given with ``-through`` or ``-to`` when it writes a model. These
are the bound on ``err``, the bounds of the parity group checks and the cut paths from
``bus_data[3:0]`` to the scan data pins of the chain heads, so a model can be tighter than flat
timing at those pins. In the slow model the setup time of ``bus_data[0]`` is 0.40 ns above that of
``bus_data[4]``, which may be the cut path. This has not been checked against flat timing.

Netlists and constraints
------------------------

Both netlists hold every instance of the final database, the pad ring's fillers, corners and bond
pads included, so that every instance that the SPEF names is present. The kit gives those pad
ring cells no Liberty view, and they are the only cells that the netlist read-back accepts without
one. In the netlist without supplies, the bond pads of the supply pads are tied to constants. The
standard cells' Liberty has no supply pins, so the netlist with supplies is linked to LEF alone.

The constraints of each mode are written from the final database after the mode's SDC is read
with the clock tree marked as built and clocks propagated, so each file is flat and needs none of
the files that the committed constraints source.

Scan chains
-----------

The chain view gives the shift order that ATPG needs for the layout at hand. It is traced on the
final database, not copied from placement, because repair can buffer a scan link and a metal ECO
can rewire scan inputs. Each chain starts at the core pin (``p2c``) of the pad of its scan input,
goes from each register's scan data pin (``SCD``) through its ``Q`` to the next register's scan data
pin, and ends at input ``A1`` of its scan output mux. Buffers, delay cells and inverters may lie on
a link, and each link states whether it inverts. The file holds one block per chain.

============================================================================== ==========================================
Line                                                                           Meaning
============================================================================== ==========================================
``chain N scan_in PORT scan_out PORT length L inversions I``                   chain ``N`` from ``bus_data[N]`` to
                                                                               ``bus_addr[N]``, ``L`` registers, ``I``
                                                                               inverting links in all
``register K INSTANCE scan_input NET inverted 0|1``                            the ``K``-th register in shift order, the
                                                                               net on its scan data pin, and whether
                                                                               the link into it inverts
``mux INSTANCE input NET inverted 0|1 output_inverted 0|1``                    the scan output mux, the net on its
                                                                               ``A1`` pin, and the inversions on either
                                                                               side of it
``end``                                                                        end of the chain
============================================================================== ==========================================

The read-back parses every line and links the netlist view. From each scan data pin it walks
back through buffers and inverters and must reach the ``Q`` of the register listed before it, or
the scan input pad for the first register, with the stated inversion. The mux must drive its scan
output pad in the same way. Every scan flop of the netlist must be listed exactly once, and each
chain must hold as many registers as its length states. The longest chain may hold at most 1 % more
registers than the shortest.

======= =========================================== ========================== ====================
Release Layout                                      Chain lengths              Balance
======= =========================================== ========================== ====================
1.0     run S7                                      1,329, 1,329, 1,329, 1,329 passes
1.1     rebuilt from its commit as the start of     1,320, 1,392, 1,329, 1,329 fails, 5.45 % apart
        run S10
1.2     run S10                                     1,343, 1,343, 1,342, 1,342 passes, 0.07 % apart
======= =========================================== ========================== ====================

On each of these layouts the traced order equals the chain list that the flow wrote when it
stitched or last rewired the chains, and no link inverts.

Damaged views
-------------

``make views-cases`` reads four damaged views, and fails unless each read-back fails with its own
``FAIL`` line. Both are made from the views of the last ``make views``.

================= =========================================================== ==============
Case              Damage                                                      Check
================= =========================================================== ==============
truncated_spef    the slow corner's SPEF cut off half way                     ``views_spef``
missing_port      the functional constraints with a line that names the port  ``views_sdc``
                  ``bus_parity``, which the chip lacks
swapped_registers registers 100 and 101 of chain 1 trade places, each with    ``views_scan``
                  its own scan input net
missing_register  register 500 of chain 2 left out, and the chain's length    ``views_scan``
                  lowered to match
================= =========================================================== ==============

The scan cases must fail on a link (``does not reach``), not on the balance rule, which fails on
its own where the chains are unbalanced.

What is not checked
-------------------

No top level has placed the abstract or timed the models against the flat design, and the GDS
read-back runs no DRC or LVS, which sign-off covers on ``build/final.gds``.
