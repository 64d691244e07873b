#!/usr/bin/env python3
"""Mean clock arrival at the port registers, per clock and corner, from a sign-off report."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    report = json.load(open(args.report))
    rows = {}
    for item in report["checks"]["clocks"]["items"]:
        match = re.match(r"^port_skew/(\w+)/(\w+)/(\w+)$", item["name"])
        if not match:
            continue
        mode, corner, clock = match.groups()
        detail = re.match(r"^([\d.e-]+) ns .* mean ([\d.e-]+); \d+ of (\d+) port registers", item["text"])
        if not detail:
            sys.exit(f"arrival: unparsed item {item['name']}: {item['text']}")
        rows.setdefault((clock, mode), {})[corner] = (float(detail.group(2)) * 1000, float(detail.group(1)) * 1000,
                                                      int(detail.group(3)))
    if not rows:
        sys.exit(f"arrival: no port_skew items in {args.report}")
    print("clock mode registers mean_SS/TT/FF_ps largest_distance_SS/TT/FF_ps")
    for (clock, mode), corners in rows.items():
        if set(corners) != {"SS", "TT", "FF"}:
            sys.exit(f"arrival: {clock} {mode} lacks a corner")
        means = " / ".join(f"{corners[c][0]:.1f}" for c in ("SS", "TT", "FF"))
        spreads = " / ".join(f"{corners[c][1]:.1f}" for c in ("SS", "TT", "FF"))
        print(f"{clock} {mode} {corners['SS'][2]} {means} {spreads}")


if __name__ == "__main__":
    main()
