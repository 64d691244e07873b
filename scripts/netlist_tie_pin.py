#!/usr/bin/env python3
# Netlist copy with instance pins tied to a constant

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="tie instance pins to a constant in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tie", action="append", required=True, help="INSTANCE/PIN, repeated")
    parser.add_argument("--value", default="1'b1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # Replace the net on each named pin
    for tie in arguments.tie:
        instance, pin = tie.rsplit("/", 1)
        pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\([^;]*?\." + re.escape(pin) + r"\()([^)]*)(\))",
                             flags=re.S)
        text, count = pattern.subn(lambda match: match.group(1) + arguments.value + match.group(3), text, count=1)
        if count != 1:
            print(f"netlist-tie: FAIL no pin {pin} on {instance} in {arguments.netlist}")
            return 2
        print(f"netlist-tie: {instance}/{pin} tied to {arguments.value}")

    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"netlist-tie: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
