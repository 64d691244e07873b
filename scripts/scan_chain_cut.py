#!/usr/bin/env python3
# Netlist copy with one scan input cut

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="cut the scan input of one chain cell in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, help="chain to cut; default the shortest")
    arguments = parser.parse_args()

    # Pick the middle flop of the chain
    members = {}
    with open(arguments.chains) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5 and not line.startswith("#") and fields[3] != "lockup":
                members.setdefault(int(fields[0]), []).append(fields[2].replace("\\[", "[").replace("\\]", "]"))
    if not members:
        print(f"scan-cut: FAIL no chain cells in {arguments.chains}")
        return 2
    chain = arguments.chain if arguments.chain is not None else min(members, key=lambda number: len(members[number]))
    position = len(members[chain]) // 2
    name = members[chain][position]

    # Leave its SI pin unconnected
    with open(arguments.netlist) as file:
        text = file.read()
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", flags=re.S)
    text, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        print(f"scan-cut: FAIL no SI connection of {name} in {arguments.netlist}")
        return 2
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"scan-cut: chain {chain}, position {position} of {len(members[chain])}: SI of {name} left open in {arguments.output}")
    print(f"CUT_CHAIN={chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
