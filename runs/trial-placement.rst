Trial placement
===============

``make ci-flow`` synthesizes the design, builds the floorplan, pad ring and grid, swaps in the
scan flops, places at the slow corner, stitches four scan chains by location and repairs. The
floorplan check then holds the result to the plan.

Run P1 (early RTL)
------------------

The first netlist of the whole chip placed with a worst setup slack of -5.731 ns. Both failing
endpoints were the scan data pins of the first flops of chains 0 and 3, which the functional
constraints timed from the ``bus_data`` inputs although the scan enable is held low in that
mode. Every other endpoint had at least +0.024 ns. The same run showed three faults in the RTL.

- The test-mode bypass of the reset synchronizers was written as a conditional, which synthesis
  built from gates with an extra term, so the raw ``rst_n`` reached about 4,250 flop clears in
  functional mode. The bypasses are now kit mux cells, which case analysis cuts.
- The BIST comparators compared 64 bits of read data in the cycle in which the data arrives,
  with -0.03 to -0.24 ns after placement. They now compare a byte at a time and combine the
  bytes one cycle later.
- ``irq`` reached the CPU without a synchronizer. It now enters through one on the free-running
  clock.

The functional constraints now cut the scan data pins from ``bus_data[3:0]``, with the reason in
the file, and the shift mode times them against the scan clock.

Runs P2 and P3 (full RTL)
-------------------------

With the memory system complete, the placement gate first stopped on one unconstrained endpoint,
the first stage of the interrupt synchronizer, which only the maximum delay of the asynchronous
input times. The gate now counts an endpoint as unconstrained only when no path with a finite
slack reaches it.

Figures of run P3 (G = 8), from ``build/place.log``:

============================================ =====================================
Die                                          2,488 um square
Core                                         2,828,350 um2, 1,673.76 x 1,674.54 um
Utilization (cells and macros over the core) 51.03 %
Worst setup slack, total negative slack      +0.363 ns, 0 ns
Scan chains                                  1,221, 1,222, 1,221 and 1,222 registers
============================================ =====================================

The array read paths, worst slack from each array's data outputs (DR-10):

========================= =========== ================================
Array                     Slack (ns)  Worst endpoint
========================= =========== ================================
D-cache way 0 (512x64)    +0.363      BIST byte compare
D-cache way 1 (512x64)    +0.365      BIST byte compare
I-cache way 0 (512x64)    +0.369      BIST byte compare
I-cache way 1 (512x64)    +0.379      BIST byte compare
D-cache parity (512x16)   +0.398      BIST byte compare
checkpoint (64x64)        +0.575      BIST byte compare
I-cache parity (512x16)   +0.700      BIST byte compare
I-cache tags (256x32)     +0.762      BIST byte compare
D-cache tags (256x32)     +1.281      BIST byte compare
========================= =========== ================================

The error flag path, from the latest group error register into the flag register beside the
commit stage, has +5.358 ns.

The die is 8 um wider than the plan's 2,480 um, because the kit's supply pads break the contact
spacing rule when they abut another pad and each gets a filler on both sides.

Not judged at this stage: hold, clock skew and insertion delay, routing, and the fast corner.
