#!/usr/bin/env python3
# List registers that outlive a reset and read registers that it clears

import argparse
import collections
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive_edit import OUTPUT_PINS, ExhaustiveSources  # noqa: E402
from reset_data_list import (CLOCKS, Failure, Finder, RandomSources, SEED, read_design,  # noqa: E402
                             write_unit_counts, write_units)

RESETS = ("apb_rst_n", "core_rst_n", "lnk01_rst_n", "lnk23_rst_n")
LISTED_CLOCK = "pclk"
NAMED_READS = 3


def progress(message):
    print("reset_hold_list: " + message, file=sys.stderr, flush=True)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class ResetFinder(Finder):
    def __init__(self, design):
        Finder.__init__(self, design)
        self.live = {target["name"]: self.live_pins(target) for target in self.targets}

    # Collect the registers that a reset clears, with the method that decided each
    def cleared(self, port):
        design = self.design
        netlist = design.netlist
        sources, entries = self.decide(port)

        # A register is cleared when any one source of the reset holds its next state at one constant
        cleared = {}
        for name, entry in entries.items():
            methods = [method for _, constant, method in entry["decisions"] if constant]
            if methods and not entry["target"]["macro"]:
                cleared[name] = next(method for method in ("exhaustive", "unknowns", "random") if method in methods)

        # Add the flops that the asynchronous nets set or clear
        asynchronous = set()
        for _, net, _ in self.sources(port):
            asynchronous |= design.reach(net)
        for cell in design.storage:
            pins = netlist.cells[cell][1]
            if any(pins.get(pin) in asynchronous for pin in design.asynchronous_pins(cell)):
                cleared[netlist.register_name(cell)] = "asynchronous"
        return sources, cleared

    # Keep the next-state pins that matter with scan_mode and scan_en held
    def live_pins(self, target):
        known = {pin: self.design.held.get(net) for pin, net in target["pins"].items()}
        unknown = sorted(pin for pin, value in known.items() if value is None)
        every = ExhaustiveSources(unknown, {})
        arguments = {pin: (every.mask if value else 0) if value is not None else every(pin)
                     for pin, value in known.items()}
        base = eval(target["next"], {}, {"v": arguments}) & every.mask
        live = []
        for pin in unknown:
            flipped = dict(arguments)
            flipped[pin] ^= every.mask
            if (eval(target["next"], {}, {"v": flipped}) & every.mask) != base:
                live.append(pin)
        return live

    # Walk back from a register to the cleared outputs that it reads, nearest first
    def reads(self, target, outputs):
        design = self.design
        netlist = design.netlist
        queue = collections.deque(sorted(target["pins"][pin] for pin in self.live[target["name"]]))
        seen = set(queue)
        found = []
        while queue:
            net = queue.popleft()
            if net in outputs:
                if outputs[net] not in found:
                    found.append(outputs[net])
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] not in design.logic:
                continue
            cell = driver[0]
            for pin, input_net in sorted(netlist.cells[cell][1].items()):
                if pin not in OUTPUT_PINS and input_net not in seen and net in design.depends(cell, pin):
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    # Map output nets to names for the named registers of one clock
    def outputs_of(self, names, clock):
        design = self.design
        netlist = design.netlist
        outputs = {}
        for target in self.targets:
            if target["macro"] or target["clock"] != clock or target["name"] not in names:
                continue
            master, pins = netlist.cells[target["cell"]]
            for pin in design.registers[master]["outputs"]:
                if pin in pins:
                    outputs[pins[pin]] = target["name"]
        return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fail-on-list", action="store_true", help="exit 1 when a pclk register is listed")
    arguments = parser.parse_args()
    started = time.time()

    try:
        design = read_design(arguments.netlist, arguments.liberty, progress)
        for port in RESETS + (LISTED_CLOCK,):
            if port not in design.netlist.ports or port in design.netlist.driver:
                raise Failure("input port %s is missing" % port)
        progress("%d logic cells, %d registers, %d macros" %
                 (len(design.logic), len(design.storage), len(design.macros)))
        finder = ResetFinder(design)
        by_clock = collections.Counter(t["clock"] for t in finder.targets)
        progress("next-state pins by clock: " + ", ".join("%s %d" % item for item in sorted(by_clock.items())))
        if not any(t["clock"] == LISTED_CLOCK and not t["macro"] for t in finder.targets):
            raise Failure("no register is clocked by %s" % LISTED_CLOCK)
        clocks = [LISTED_CLOCK] + [c for c in CLOCKS if c != LISTED_CLOCK and by_clock[c]]

        # Search once per reset and clock from every cleared register output
        results = {}
        for port in RESETS:
            progress("%s: tracing and simulating" % port)
            sources, cleared = finder.cleared(port)
            per_clock = {}
            for clock in clocks:
                outputs = finder.outputs_of(cleared, clock)
                reached = design.reach(*outputs)
                readers = [t for t in finder.targets if t["name"] not in cleared and
                           any(t["pins"][pin] in reached for pin in finder.live[t["name"]])]
                listed = [t for t in readers if t["clock"] == clock and not t["macro"] and not t["synchronizer"]]
                reads = {}
                if clock == LISTED_CLOCK:
                    for target in listed:
                        reads[target["name"]] = finder.reads(target, outputs)
                        if not reads[target["name"]]:
                            raise Failure("%s is reached from a cleared register but none is found in its cone" %
                                          target["name"])
                per_clock[clock] = {
                    "sources": len(outputs), "listed": listed, "reads": reads,
                    "crossing": [t for t in readers if t["clock"] != clock and not t["macro"]
                                 and not t["synchronizer"]],
                    "stages": [t for t in readers if t["clock"] == clock and t["synchronizer"]],
                    "macros": [t for t in readers if t["clock"] == clock and t["macro"]]}
            results[port] = (sources, cleared, per_clock)
            progress("%s: %d registers cleared, %d %s registers listed" %
                     (port, len(cleared), len(per_clock[LISTED_CLOCK]["listed"]), LISTED_CLOCK))
    except Failure as failure:
        print("reset_hold_list: error: %s" % failure, file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("reset_hold_list: error: the run stopped on an unexpected exception", file=sys.stderr)
        return 2

    # Write the list
    clock_of = {t["name"]: t["clock"] for t in finder.targets}
    lines = ["Registers that outlive a reset and read registers that it clears, from %s" % arguments.netlist,
             "A reset clears a register when its asynchronous nets set or clear the flop, or when any one source of "
             "the reset, forced to its asserted value, holds the next state at one constant.",
             "That constant is decided over every combination of the cone's inputs, or with the other sources "
             "unknown, or on %d random words only (marked ~), which is no proof." %
             RandomSources(SEED, {}).mask.bit_length(),
             "A register is listed for clock K when it is clocked by K, is not cleared by the reset, is no reset "
             "synchronizer stage, and its next state reads the output of a cleared register of K.",
             "Registers of other clocks that read them are crossings and are counted only."]
    failed = False
    for port in RESETS:
        sources, cleared, per_clock = results[port]
        methods = collections.Counter(cleared.values())
        lines.append("")
        lines.append("Reset %s" % port)
        lines.append("  sources (asserted value, registers reached): " +
                     ", ".join("%s (%d, %d)" % (key.replace("port:", ""), value, count)
                               for key, value, count in sources))
        lines.append("  cleared: %d (%d by asynchronous pins, %d exhaustive, %d with the other sources unknown, "
                     "%d on random words only)" % (len(cleared), methods["asynchronous"], methods["exhaustive"],
                                                   methods["unknowns"], methods["random"]))
        counts = collections.Counter(clock_of[name] for name in cleared if name in clock_of)
        lines.append("    by clock: " + (", ".join("%s %d" % item for item in sorted(counts.items())) or "none"))
        sampled = [{"target": {"name": name}, "method": "random"} for name in cleared if cleared[name] == "random"]
        if sampled:
            write_units(lines, sampled, "    ")
        for clock in clocks:
            result = per_clock[clock]
            listed = result["listed"]
            title = clock if clock == LISTED_CLOCK else clock + " (information)"
            lines.append("  %s: %d listed, from %d cleared register outputs" % (title, len(listed), result["sources"]))
            entries = [{"target": t, "method": "listed"} for t in listed]
            if clock == LISTED_CLOCK:
                failed = failed or bool(listed)
                write_units(lines, entries, "    ")
                for target in sorted(listed, key=lambda t: natural(t["name"])):
                    found = result["reads"][target["name"]]
                    named = [name + ("~" if cleared[name] == "random" else "") for name in found[:NAMED_READS]]
                    lines.append("    %s reads %d cleared, nearest %s" % (target["name"], len(found), ", ".join(named)))
            elif listed:
                write_unit_counts(lines, entries, "    ")
            crossing = collections.Counter(t["clock"] for t in result["crossing"])
            if crossing:
                lines.append("    read by other clocks, not listed: " +
                             ", ".join("%s %d" % item for item in sorted(crossing.items())))
            if result["stages"]:
                lines.append("    synchronizer stages reached, not listed: " +
                             ", ".join(sorted(t["name"] for t in result["stages"])))
            if result["macros"]:
                lines.append("    macro inputs reached, not listed: %d" % len(result["macros"]))
    lines.append("")
    for port in RESETS:
        lines.append("outliving registers (%s): %d (%s)" %
                     (LISTED_CLOCK, len(results[port][2][LISTED_CLOCK]["listed"]), port))
    print("\n".join(lines))
    progress("done in %.0f s" % (time.time() - started))
    return 1 if failed and arguments.fail_on_list else 0


if __name__ == "__main__":
    sys.exit(main())
