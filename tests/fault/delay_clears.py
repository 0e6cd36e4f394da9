#!/usr/bin/env python3
"""Copies an RTL folder with the clears of the bus unit, and of the core side that feeds it,
delayed as in the layout. The macros named below set the delays in ns, and the simulation defines
them. Usage: delay_clears.py SOURCE_RTL OUTPUT_RTL"""

import re
import shutil
import sys
from pathlib import Path

# delayed net: the clear it delays, its macro, and the instances that take it
BUS_CLEARS = {
    "control_rst_n": ("rst_n", "PUFFIN_CONTROL_CLEAR_NS", ["u_control", "u_report", "u_report_addr"]),
    "strobes_rst_n": ("rst_n", "PUFFIN_STROBES_CLEAR_NS", ["u_strobes"]),
    "sources_rst_n": ("rst_n", "PUFFIN_SOURCES_CLEAR_NS", ["u_addr", "u_data", "u_ecc", "u_data_oe", "u_ecc_oe"]),
    "pin_registers_rst_n": ("pins_rst_n", "PUFFIN_PINS_CLEAR_NS", ["u_strobe_pins", "u_pins"]),
}

MEMSYS_CLEARS = {
    "core_rst_n": ("rst_n", "PUFFIN_CONTROL_CLEAR_NS", ["u_icache", "u_dcache", "u_store_buffer", "u_events"]),
}


def fail(text):
    sys.exit(f"delay_clears.py: {text}")


def reconnect(text, module, instance, old_net, new_net):
    start = re.search(rf"\b{instance}\s*\(", text)
    if not start:
        fail(f"{module} has no instance {instance}")
    end = text.find(");", start.end())
    body = text[start.end():end]
    port = re.compile(rf"(\.rst_n\s*\(\s*){old_net}(\s*\))")
    if len(port.findall(body)) != 1:
        fail(f"{instance} in {module} does not take its clear from {old_net}")
    return text[:start.end()] + port.sub(rf"\g<1>{new_net}\g<2>", body) + text[end:]


def delay_clears(path, module, clears):
    text = path.read_text()
    header = re.search(rf"^module {module}\b.*?^\);\n", text, re.S | re.M)
    if not header:
        fail(f"{path} has no header of module {module}")

    # delay instances after the ports
    lines = ["", "  // clears as the layout delays them"]
    lines += [f"  logic {net};" for net in clears]
    for net, (source, macro, _) in clears.items():
        lines += [
            "",
            f"  puffin_clear_delay #(.DELAY_NS(`{macro})) u_{net.removesuffix('_rst_n')}_clear (",
            f"    .rst_n         ({source}),",
            f"    .delayed_rst_n ({net})",
            "  );",
        ]
    text = text[:header.end()] + "\n".join(lines) + "\n" + text[header.end():]

    for net, (source, _, instances) in clears.items():
        for instance in instances:
            text = reconnect(text, module, instance, source, net)
    path.write_text(text)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = Path(sys.argv[1])
    output = Path(sys.argv[2])
    if not (source / "puffin_bus.sv").is_file():
        fail(f"{source} holds no puffin_bus.sv")
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    delay_clears(output / "puffin_bus.sv", "puffin_bus", BUS_CLEARS)
    delay_clears(output / "puffin_memsys.sv", "puffin_memsys", MEMSYS_CLEARS)


if __name__ == "__main__":
    main()
