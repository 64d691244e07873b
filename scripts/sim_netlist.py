#!/usr/bin/env python3
# Simulation copy of a netlist

import argparse
import glob
import re
import sys

VT_SUFFIX = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t)_(SL|L)\b")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LINE = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9]*_ASAP7_75t_R)(\s+)")


def progress(text):
    print(f"sim-netlist: {text}", flush=True)


def cell_ports(model_files):
    """Port names and directions of each kit cell, from its model."""
    ports = {}
    for path in model_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            name, order, body = match.groups()
            direction = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            ports[name] = [(port.strip(), direction.get(port.strip())) for port in order.split(",")]
    return ports


def main():
    parser = argparse.ArgumentParser(description="write a netlist copy for zero-delay simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--settle", default="", help="regular expression of register cells given an output delay")
    parser.add_argument("--delay", default="0.01", help="that delay in ns")
    arguments = parser.parse_args()

    model_files = sorted(glob.glob(f"{arguments.models}/asap7sc7p5t_*.v"))
    if not model_files:
        progress(f"FAIL: no cell models in {arguments.models}")
        return 2
    ports = cell_ports(model_files)
    progress(f"read {len(ports)} cell models from {arguments.models}")
    settle = re.compile(arguments.settle) if arguments.settle else None

    # Collect the declared nets
    with open(arguments.netlist) as file:
        source = file.readlines()
    nets = set()
    for line in source:
        declaration = DECLARATION.match(line)
        if declaration:
            nets.update(name.strip() for name in declaration.group(1).split(","))

    # Map every threshold flavour to the RVT model, which is the only one the kit ships
    used = {}
    renamed = 0
    dropped = 0
    clashes = []
    lines = []
    for line in source:
        line, count = VT_SUFFIX.subn(r"\1_R", line)
        renamed += count
        match = CELL_LINE.match(line)
        if match:
            cell = match.group(2)
            # Leave out taps, fill and decap, which have no pins and no model
            if PHYSICAL_ONLY.match(cell) and line.rstrip().endswith("();"):
                dropped += 1
                continue
            used[cell] = used.get(cell, 0) + 1
            rest = line[match.end():]
            name = rest.split()[0]
            # Rename an instance that shares its name with a net, which Verilog forbids
            if name in nets:
                clashes.append(name)
                rest = rest.replace(name, f"{name}_instance", 1)
            if settle and settle.match(cell):
                cell = f"{cell}_settled"
            line = f"{match.group(1)}{cell}{match.group(3)}{rest}"
        lines.append(line)
    if clashes:
        progress(f"NOTE {len(clashes)} instances share a net's name and were renamed: {', '.join(clashes[:4])}")
    missing = sorted(cell for cell in used if cell not in ports)
    if missing:
        progress(f"FAIL: no model for {', '.join(missing[:8])}")
        return 1
    progress(f"{sum(used.values())} cell instances of {len(used)} kinds, {renamed} names moved to RVT, "
             f"{dropped} taps and fill cells left out")

    # Give the chosen registers a clock-to-output delay, so that a zero-delay
    # clock tree cannot race the data from one register into the next
    wrappers = []
    for cell in sorted(used):
        if not (settle and settle.match(cell)):
            continue
        pins = ports[cell]
        outputs = [pin for pin, direction in pins if direction == "output"]
        inputs = [pin for pin, direction in pins if direction == "input"]
        if not outputs or len(outputs) + len(inputs) != len(pins):
            progress(f"FAIL: ports of {cell} not understood")
            return 1
        text = [f"module {cell}_settled ({', '.join(pin for pin, _ in pins)});"]
        text.append(f"  input {', '.join(inputs)};")
        text.append(f"  output {', '.join(outputs)};")
        for pin in outputs:
            text.append(f"  wire {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin, _ in pins)
        text.append(f"  {cell} register ({connections});")
        for pin in outputs:
            text.append(f"  assign #({arguments.delay}) {pin} = {pin}_cell;")
        text.append("endmodule")
        wrappers.append("\n".join(text))
    with open(arguments.output, "w") as file:
        file.write(f"// Generated by scripts/sim_netlist.py from {arguments.netlist}\n")
        file.write("`timescale 1ns/1ps\n")
        file.writelines(lines)
        file.write("\n" + "\n\n".join(wrappers) + "\n")
    progress(f"wrote {arguments.output}, {len(wrappers)} register kinds with a {arguments.delay} ns output delay")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        progress(f"FAIL: {error}")
        sys.exit(2)
