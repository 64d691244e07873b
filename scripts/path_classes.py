#!/usr/bin/env python3
"""Path classes: endpoints of a timing report grouped by the register banks or ports at both ends.

Reads one report of scripts/path_table.tcl (one path an endpoint) and prints, for each class, the endpoint
count, the count below zero, the worst slack and its path; then the worst port path of each edge.
A class is the pair (start bank, end bank). A bank is a register's name with its bit indices and cell suffix
taken off, a port's name without its index, or a register file's instance. Gate-enable ends are marked.
"""

import argparse
import re
import sys

from path_table import parse

# Port prefixes by edge, as flow/config.tcl orders the pins
EDGES = (
    ("south (core_clk)", ("req_", "wb_", "rsp_", "cpl_", "snp_", "core_")),
    ("west (lnk01_clk)", ("l0_", "l1_", "lnk01_")),
    ("east (lnk23_clk)", ("l2_", "l3_", "lnk23_")),
    ("north (pclk)", ("apb_", "pclk")),
)


def bank(name):
    """Name of the bank that a register, gate, register file or port belongs to."""
    name = re.sub(r"\$_.*$", "", name)                       # cell suffix of a register
    name = re.sub(r"\.u_icg(_copy_\d+)?$", ".u_icg", name)    # clock gate copies
    name = re.sub(r"\[\d+\]", "[*]", name)                   # bit and generate indices
    name = re.sub(r"_copy_\d+", "", name)
    return name


def unit(name):
    """Top-level unit of a bank, with link and lane numbers folded."""
    if "." not in name:
        return "port " + re.sub(r"^(l[0-3]|lnk01|lnk23)_", "link_", name) if is_port(name) else name
    return re.sub(r"_l[0-3](?=$|_)", "_l*", name.split(".")[0])


def is_port(name):
    return "." not in name and "$" not in name and "/" not in name


def edge(port):
    for label, prefixes in EDGES:
        if port.startswith(prefixes):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=None, help="keep endpoints below this slack (ps)")
    parser.add_argument("--top", type=int, default=40, help="classes to print")
    parser.add_argument("--units", action="store_true", help="class by the units at both ends, not the banks")
    args = parser.parse_args()
    with open(args.report) as file:
        paths = parse(file.read())
    if not paths:
        sys.exit(f"classes: no path in {args.report}")
    if args.below is not None:
        paths = [path for path in paths if path["slack"] < args.below]
    classes = {}
    for path in paths:
        start = bank(path["start"])
        end = bank(path["end"])
        if args.units:
            start, end = unit(start), unit(end)
        if path["class"] == "gate enable":
            end += " (gate enable)"
        classes.setdefault((start, end), []).append(path)
    ordered = sorted(classes.items(), key=lambda item: item[1][0]["slack"])
    negative = sum(1 for path in paths if path["slack"] < 0)
    print(f"classes: {len(paths)} endpoints in {len(classes)} classes, {negative} below 0 ps")
    print("endpoints  below0  worst(ps)  cells  R/L/SL  cell(ps)  launch(ps)  start bank -> end bank")
    for (start, end), members in ordered[:args.top]:
        worst = members[0]
        below = sum(1 for path in members if path["slack"] < 0)
        mix = "/".join(str(worst["flavours"][name]) for name in ("R", "L", "SL"))
        print(f"{len(members):9d}  {below:6d}  {worst['slack']:9.1f}  {worst['cells']:5d}  {mix:>6}  {worst['cell']:8.1f}  "
              f"{worst['launch'] if worst['launch'] is not None else 0:10.1f}  {start} -> {end}")
    if len(ordered) > args.top:
        rest = [path for _, members in ordered[args.top:] for path in members]
        print(f"... {len(ordered) - args.top} more classes, {len(rest)} endpoints, "
              f"{sum(1 for path in rest if path['slack'] < 0)} below 0 ps")
    # Worst port path of each edge: a path that starts or ends at a port
    print("== worst port path of each edge (ps)")
    for label, _ in EDGES:
        ports = [path for path in paths
                 if (is_port(path["start"]) and edge(path["start"]) == label)
                 or (is_port(path["end"]) and edge(path["end"]) == label)]
        if ports:
            worst = ports[0]
            print(f"{label}: {worst['slack']:.1f} {worst['start']} -> {worst['end']} ({len(ports)} port paths listed)")
        else:
            print(f"{label}: no port path in the report")


if __name__ == "__main__":
    main()
