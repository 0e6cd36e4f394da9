# Puffin-MCU, one flat level: pad ring, core logic and nine SRAMs.
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is a ceiling at twice that
cells = 64000

# slow 1.08 V 125 C for setup, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[limits]
# 2 % at 1.25 times peak power is 1.6 % at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, 117 MHz from the clk pad
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.25]

# bus clock, core clock divided by three, and its forwarded copy on the bus_clk pad
[[timing.clock]]
name = ["bus_clk", "bus_fwd_clk"]
modes = ["func"]
period_ns = 25.641
uncertainty_ns = [0.05, 0.25]

# spi_sck, 20 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["spi_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan clock on the clk pad, 25 MHz in shift and capture
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# external SRAM bus against the forwarded clock, 10 pF on the board
[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 11.0]
load_ff = 10000.0

# SPI register port against spi_sck
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000.0

# every other pad drives a board trace
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# sustained workload: instructions retired per 1000 cycles of hit-only code
[[goal]]
figure = "bench_ipc_permille"
min = 1000

# recovery: worst cycles from the error flag until the oldest unretired instruction retires again, on cache hits
[[goal]]
figure = "bench_recovery_cycles"
max = 48

# outline at RTL freeze: the core sized for 53 % utilization, inside a 2,488 um square die
[[goal]]
figure = "die_area_um2"
max = 6200000

# power at the sustained workload: the whole run, functional mode, typical corner, kit power for the arrays
[power]
workload = "test=workload"
from_ns = 0
mode = "func"
corner = "typ_1p20V_25C"

# power recovery: at least 8 % below the 79.47 mW of release 1.2
[[goal]]
figure = "power_mw"
max = 73.0
