#!/usr/bin/env python3
"""Path table: the worst setup or hold paths of one or two timing reports, side by side."""

import argparse
import re
import sys


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
        group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
        slack_line = next((line for line in lines if line.strip().endswith("slack (MET)") or "slack (VIOLATED)" in line), None)
        if slack_line is None:
            raise ValueError(f"no slack for the path from {start}")
        slack = float(slack_line.split()[0])
        launch_clock = capture_clock = None
        cell = wire = 0.0
        cells = 0
        flavours = {"R": 0, "L": 0, "SL": 0}
        phase = "launch"
        previous = None
        last_data_pin = None
        for line in lines:
            match = re.match(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)", line)
            if "data arrival time" in line and phase == "data":
                phase = "capture"
                continue
            if not match:
                continue
            delay, time, pin = float(match.group(1)), float(match.group(2)), match.group(3)

            # The launch ends at the start register's clock pin, or at the start port
            if phase == "launch" and (pin.endswith(("/CLK", "/clk")) or pin == start):
                launch_clock = time
                phase = "data"
            elif phase == "data":
                last_data_pin = pin
                # A step within one instance is cell delay, a step between instances is wire delay
                if "/" in previous and pin.split("/")[0] == previous.split("/")[0]:
                    cell += delay
                    cells += 1
                    flavour = re.search(r"_ASAP7_75t_(R|L|SL)\)", line)
                    if flavour:
                        flavours[flavour.group(1)] += 1
                else:
                    wire += delay
            elif phase == "capture" and pin.endswith(("/CLK", "/clk")):
                capture_clock = time
            previous = pin
        paths.append({"start": start, "end": end, "group": group, "slack": slack,
                      "launch": launch_clock, "capture": capture_clock,
                      "cell": cell, "wire": wire, "cells": cells, "flavours": flavours,
                      "class": path_class(last_data_pin)})
    return sorted(paths, key=lambda path: path["slack"])


def path_class(last_pin):
    """Sort an endpoint into clock-gate enables, register-file pins, ports and registers."""
    if last_pin is not None and last_pin.endswith("/ENA"):
        return "gate enable"
    if last_pin is not None and "u_regfile/" in last_pin:
        return "register file"
    if last_pin is not None and "/" not in last_pin:
        return "port"
    return "register"


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report, or a before and an after report")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    tables = []
    for report in args.reports:
        with open(report) as file:
            paths = parse(file.read())
        if not paths:
            sys.exit(f"paths: no path in {report}")
        tables.append({path["end"]: path for path in paths})
        print(f"== {report}: worst {args.count} endpoints (ps)")
        print("slack  launch  capture  cell  wire  cells  class  start -> end")
        for path in paths[:args.count]:
            print(f"{fmt(path['slack'])}  {fmt(path['launch'])}  {fmt(path['capture'])}  {fmt(path['cell'])}  "
                  f"{fmt(path['wire'])}  {path['cells']}  {path['class']}  {path['start']} -> {path['end']}")

        # Give the worst path and the path count of each class
        print("== worst slack by class (ps)")
        for name in ("register", "gate enable", "register file", "port"):
            members = [path for path in paths if path["class"] == name]
            if members:
                print(f"{name}: {len(members)} endpoints, worst {fmt(members[0]['slack'])} at {members[0]['end']}")

    # Compare the endpoints that both reports hold
    if len(tables) == 2:
        before, after = tables
        print("== endpoints in both reports: after minus before (ps)")
        print("slack  launch  capture  cell  cells  end")
        common = sorted(set(before) & set(after), key=lambda end: after[end]["slack"])
        for end in common[:args.count]:
            old, new = before[end], after[end]
            delta = {key: None if old[key] is None or new[key] is None else new[key] - old[key]
                     for key in ("slack", "launch", "capture", "cell", "cells")}
            print(f"{fmt(old['slack'])} -> {fmt(new['slack'])}  {fmt(delta['launch'])}  {fmt(delta['capture'])}  "
                  f"{fmt(delta['cell'])}  {delta['cells']:+d}  {end}")


if __name__ == "__main__":
    main()
