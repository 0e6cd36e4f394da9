include = ["signoff/puffin.limits.toml"]
design = "design.json"

# the build folder, which make passes when it is not build/
[vars]
build = "build"

[files]
synth = "$build/synth/puffin_top.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the kit's views with the pad ring's
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/puffin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puffin_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/puffin_capture.sdc"]

# the tester drives and strobes every data pin in test mode
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# output pads
[[timing.macro_pin]]
name = ["*/pad"]
reason = "the board load of 10 pF lies above the Liberty limit of the output pads; it lies inside the delay tables of the output-only pads (to 15 and 30 pF), and 0.16 to 0.37 pF beyond the 10 pF end of the bidirectional pads' tables, whose own pin capacitance comes on top, so those stay open in the electrical check"

# asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "SCK runs only inside a frame, so rst_n clears the SPI registers directly and their release is timed against the first SCK edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, taken by the root synchronizer, which it clears at once; every other register of the core clock domains is cleared and released by the timed chain behind it, and the bus and CPU resets are released through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every reset from the pin"

[[crossing]]
scheme = "other"
from = ["bus_data"]
to = ["u_core.u_memsys.u_bus.read_q"]
modes = ["func"]
reason = "bus_data is timed against bus_fwd_clk by its port budget; the only exception on it cuts the scan data pins of the four chain heads, which functional mode never selects, and that exception is why the search takes bus_data[3:0] for asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["irq"]
reason = "external interrupt pin, taken through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func"]
reason = "chip select clears the SPI frame logic directly, and its release is timed against the first SCK edge as an input of spi_clk"

# spi hand-off
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle_q", "u_core.u_spi.write_toggle_q"]
modes = ["func"]
reason = "request toggles of the SPI port, synchronized into the core clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command_q", "u_core.u_spi.data_q"]
modes = ["func"]
reason = "received command and word, held until the core clock domain has taken the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.snapshot_q"]
modes = ["func"]
reason = "register contents, loaded during the turnaround bits and held while the frame shifts them out"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout stages swap in the scan flops and stitch the chains, and test mode reroutes the shared bus pins"

# The layout is made anew. The frozen check holds its pins, their order and the outline to release
# 2.2's final layout, which make rebuilds from its commit, and whose pins and outline release 2.3's
# metal-only ECO kept.
[frozen]
start = "$build/release-2.2/build/final.def"
keep = ["pins", "pin_order", "outline"]

# The kit's extra rules take over an hour on this die in one thread; the release leaves them out
# for designs of over 10,000 cells as well.
[decks]
extra_rules = false

# The fetch hold, the held set and the way memo: pairs in both words of an entry with the hold on
# and off, stalls and interrupts, every event that clears the held word, FETCH_CONTROL written in a
# running loop, injection into each of the three hold registers, reads of one way with hits in
# either way, and every event that clears the held set. Its programs are in tests/hold. The premise
# checks of the array pins (tb/puffin_array_premise.sv) are bound into every puffin_sram. The hold
# probe (tb/puffin_hold_probe.sv) reaches inside the design and puts in the tag parity error of
# hold_tags, so it is left out here and bound in only by make hold-bench.
[[extra_bench]]
top = "puffin_hold_tb"
files = ["model/puffin_ref.sv", "tb/puffin_tb_sram.sv", "tb/puffin_tb_spi.sv", "tb/puffin_hold_tb.sv",
         "tb/puffin_array_premise.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold_pairs", "+test=hold_pairs +hold_off=1", "+test=hold_stalls", "+test=hold_clears",
            "+test=hold_control", "+test=hold_group", "+test=hold_group +group=664", "+test=hold_group +group=665",
            "+test=hold_ways", "+test=hold_ways +hold_off=1", "+test=hold_tags"]
