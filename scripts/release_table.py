#!/usr/bin/env python3
"""Before-and-after table of two signed-off layouts, from their sign-off reports and project checks.

The before column can also come from the table of an earlier run record (--before-record), for a parent that
the run did not sign off again."""

import argparse
import json
import re
import sys


def slack_items(report):
    """Worst setup and hold slack (ps) by mode and corner from the slack check's items."""
    values = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"^(setup|hold)/(\w+)/(\w+)$", item["name"])
        if match:
            number = re.match(r"^(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
            if not number:
                sys.exit(f"table: unparsed slack item {item['name']}: {item['text']}")
            values[match.groups()] = 1000.0 * float(number.group(1))
    return values


def ir_items(report):
    """Static drop (%) of each rail from the drop check's items."""
    values = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"^drop/(\w+)$", item["name"])
        if match:
            values[match.group(1)] = float(item["text"].split()[0])
    return values


def cell_lines(path):
    """SLVT and LVT shares, register flavours and hold-buffer share from a cell check log."""
    text = open(path).read()
    values = {}
    match = re.search(r"slvt_share ok \((\d+) of (\d+) cells SLVT, ([\d.]+)%.*\(LVT ([\d.]+)%\)\)", text)
    hold = re.search(r"hold_buffer_area ok \((\d+) hold buffers, ([\d.]+) um2, ([\d.]+)% of", text)
    registers = re.search(r"flavours of registers\s+(\d+) cells, SLVT\s+(\d+) \(([\d.]+)%\), LVT\s+(\d+) \(([\d.]+)%\)", text)
    if not (match and hold and registers):
        sys.exit(f"table: {path} lacks the flavour, register or hold-buffer line")
    values["slvt"] = float(match.group(3))
    values["lvt"] = float(match.group(4))
    values["register_slvt"] = float(registers.group(3))
    values["register_lvt"] = float(registers.group(5))
    values["hold_buffers"] = int(hold.group(1))
    values["hold_share"] = float(hold.group(3))
    return values


def clock_rows(path):
    """Skew and insertion (ps) by mode, corner and clock from a clock check table."""
    values = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] not in ("func", "shift") or (len(fields) > 2 and fields[2] == "slew:"):
            continue
        if len(fields) != 9 or fields[8] not in ("ok", "FAIL"):
            sys.exit(f"table: unparsed clock row in {path}: {line.strip()}")
        # A missed target keeps its row, marked as the clock check marks it
        values[(fields[0], fields[1], fields[2])] = (fields[6], fields[7])
    if not values:
        sys.exit(f"table: no clock rows in {path}")
    return values


def record_column(path, name):
    """Rows of the column headed NAME in a list-table of a run record."""
    lines = open(path).read().splitlines()
    for start, line in enumerate(lines):
        if line.strip() != "* - Figure":
            continue
        headers = []
        index = start + 1
        while index < len(lines) and lines[index].startswith("     - "):
            headers.append(lines[index][7:].strip())
            index += 1
        if name not in headers:
            continue
        column = headers.index(name)
        values = {}
        while index < len(lines) and lines[index].startswith("   * - "):
            figure = lines[index][7:].strip()
            cells = lines[index + 1:index + 1 + len(headers)]
            if len(cells) != len(headers) or not all(cell.startswith("     - ") for cell in cells):
                sys.exit(f"table: unparsed row {figure!r} in {path}")
            values[figure] = cells[column][7:].strip()
            index += 1 + len(headers)
        if not values:
            sys.exit(f"table: no rows under {name} in {path}")
        return values
    sys.exit(f"table: no table with a column {name} in {path}")


def figure_column(report_path, cells_path, clocks_path):
    """Figures of one layout by row name, in table order, from its sign-off report and check logs."""
    report = json.load(open(report_path))
    figures = report["figures"]
    slack = slack_items(report)
    ir = ir_items(report)
    cells = cell_lines(cells_path)
    clocks = clock_rows(clocks_path)
    column = {}
    for check in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                column[f"{check} {mode} {corner} (ps)"] = f"{slack[(check, mode, corner)]:+.1f}"
    column["power at TT, workload (mW)"] = f"{figures['power_mw']:.1f}"
    column["register files (mW)"] = f"{figures['macro_power_mw']:.1f}"
    column["standard cells (mW)"] = f"{figures['power_mw'] - figures['macro_power_mw']:.1f}"
    for rail in ("VDD", "VSS"):
        column[f"static drop {rail} (%)"] = f"{ir[rail]:.2f}"
    column["standard-cell area (um2)"] = f"{figures['cell_area_um2']:,.1f}"
    column["synthesized cells"] = f"{figures['synth_cells']:,}"
    column["placed cells"] = f"{figures['placed_cells']:,}"
    column["SLVT share of cells (%)"] = f"{cells['slvt']:.1f}"
    column["LVT share of cells (%)"] = f"{cells['lvt']:.1f}"
    column["SLVT / LVT share of registers (%)"] = f"{cells['register_slvt']:.1f} / {cells['register_lvt']:.1f}"
    column["hold-buffer share of cell area (%)"] = f"{cells['hold_share']:.2f}"
    for key in sorted(clocks, key=lambda key: (key[0], ["SS", "TT", "FF"].index(key[1]), key[2])):
        column[f"{key[2]} {key[0]} {key[1]}: insertion / skew (ps)"] = f"{clocks[key][1]} / {clocks[key][0]}"
    return column


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-report", required=side == "after")
        parser.add_argument(f"--{side}-cells", required=side == "after")
        parser.add_argument(f"--{side}-clocks", required=side == "after")
    parser.add_argument("--before-record", help="run record whose table holds the before column")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    if args.before_record and (args.before_report or args.before_cells or args.before_clocks):
        sys.exit("table: give the before side as a record or as reports, not both")
    if not args.before_record and not (args.before_report and args.before_cells and args.before_clocks):
        sys.exit("table: the before side needs --before-record or all three --before files")
    after = figure_column(args.after_report, args.after_cells, args.after_clocks)
    if args.before_record:
        before = record_column(args.before_record, args.names[0])
        missing = [name for name in after if name not in before]
        if missing:
            sys.exit(f"table: {args.before_record} has no row {missing[0]!r} under {args.names[0]}")
    else:
        before = figure_column(args.before_report, args.before_cells, args.before_clocks)
    # Clock rows stand only where both layouts have the clock
    rows = [(name, [before[name], value]) for name, value in after.items() if name in before]
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Figure\n     - {args.names[0]}\n     - {args.names[1]}")
    for name, values in rows:
        print(f"   * - {name}\n     - {values[0]}\n     - {values[1]}")


if __name__ == "__main__":
    main()
