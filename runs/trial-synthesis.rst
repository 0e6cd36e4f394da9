Trial synthesis and the parity group size
=========================================

The whole RTL was synthesized at the slow corner with the technology LEF, the triplicated
registers kept by policy and the pads barred as buffers (``make synth``). The counts below are
from ``build/synth/counts.txt``; logic cells exclude buffers and ties, and every count excludes
the 9 SRAMs and 89 pads.

========= ============ =========== ========== ===============================
G         Cells        Logic cells Registers  Clock estimate at 8.547 ns
========= ============ =========== ========== ===============================
12        30,540       29,197      4,846      missed by 0.38 ns
8         30,564       29,070      4,886      missed by 0.25 ns
24        30,412       29,241      4,810      missed by 0.50 ns
========= ============ =========== ========== ===============================

The first synthesis at the planned G = 12 gave 30,540 cells against the plan's 32,000. Each
grouped flop costs about two XOR gates whatever G is, so G moves the count by only about 150
cells. G = 8 comes nearest the plan and has the shallowest compare tree, so it was chosen. The
planned size is corrected to about 30,600 cells. Nothing was added to reach a size, and no
function was cut.

The synthesis estimate's latest path at every G runs from the ``rst_n`` pad to the reset pins of
the bus clock synchronizer, which is an asynchronous input bounded by its own maximum delay and
not a register-to-register path.

Against the plan's size table the register file with its continuous word check (6,599 cells) and
the CSRs with their triplicated 64-bit counters (3,210) are the largest departures, and the bus
unit holds 297 triplicated pin registers.
