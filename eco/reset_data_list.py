#!/usr/bin/env python3
# List registers that take a pair reset as data
#
# Every flop has a synchronous reset (if (!rst_n) in a posedge block), so a reset reaches a flop through its
# D logic. Only the reset synchronizer cells (u_reset_sync_*) have asynchronous pins.
# The asynchronous nets of pair P are the port lnkP_rst_n, every net that it reaches through combinational
# cells, and every output of a flop whose SETN or RESETN is such a net, again onward through combinational
# cells. scan_mode and scan_en are held at 0 when deciding what a cell passes.
# A register (flop, scan flop, or clock gate with its enable as next state) is listed for pair P when it is
# clocked by core_clk in functional mode, its next-state cone reaches back to a source of pair P (the port
# or such a flop output), and that source does not reset it. A source resets a register when, forced to its
# asserted value (found by propagating the port's 0), it holds the next state at one constant for every
# value of the other sources. This is decided over every combination when the cone has 20 inputs or fewer,
# else on random words, and a next state that stays constant with every other source unknown is also reset.
# Synchronizer stages and macro inputs are listed apart, and the other clocks only as information.
# The exit status is non-zero only when the netlist or a library cell cannot be read or a clock not traced.

import argparse
import gzip
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive_edit import (OUTPUT_PINS, SEQUENTIAL, ExhaustiveSources, Netlist,  # noqa: E402
                         RandomSources, Simulation, read_functions)

CLOCKS = ("core_clk", "lnk01_clk", "lnk23_clk", "pclk", "scan_clk")
PAIRS = ("01", "23")
HELD = {"scan_mode": 0, "scan_en": 0}
EXHAUSTIVE_LIMIT = 20
SEED = 5

# Macro pins by the clock that samples them
MACRO_CLOCKS = {"wen_in": "wclk", "waddr_in": "wclk", "wdata_in": "wclk", "wmask_in": "wclk",
                "ren_in": "rclk", "raddr_in": "rclk"}
MACRO_OUTPUTS = ("rdata_out",)


class Failure(Exception):
    pass


def progress(message):
    print("reset_data_list: " + message, file=sys.stderr, flush=True)


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
    return compile(text, "<lib>", "eval"), set(re.findall(r'v\["(\w+)"\]', text))


# Read the storage behaviour of the sequential cells
def read_registers(liberty_files):
    registers = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            outputs = dict(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"(\w+)"', body))
            if "clock_gating_integrated_cell" in body:
                roles = {}
                for pin, block in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                    for role in ("clock", "enable", "test", "out"):
                        if re.search(r"clock_gate_%s_pin\s*:\s*true" % role, block):
                            roles[role] = pin
                if set(roles) != {"clock", "enable", "test", "out"}:
                    raise Failure("clock gate %s has no complete pin roles" % cell)
                next_state = expression("%s + %s" % (roles["enable"], roles["test"]))
                registers[cell] = {"clock": roles["clock"], "next": next_state, "clear": None, "preset": None,
                                   "outputs": {roles["out"]: None}, "gate": True}
                continue
            group = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^{}]*)\}", body)
            if not group:
                continue
            kind, state, inverse, block = group.groups()
            attributes = dict(re.findall(r'(\w+)\s*:\s*"?([^";]+)"?\s*;', block))
            clock = attributes.get("clocked_on" if kind == "ff" else "enable", "")
            data = attributes.get("next_state" if kind == "ff" else "data_in")
            if not re.fullmatch(r"!?\w+", clock.strip()) or data is None:
                raise Failure("sequential cell %s has no readable clock or next state" % cell)
            polarity = {state: False, inverse: True}
            if any(function not in polarity for function in outputs.values()):
                raise Failure("sequential cell %s has an output that is not its state" % cell)
            registers[cell] = {
                "clock": clock.strip().lstrip("!"),
                "next": expression(data),
                "clear": expression(attributes["clear"]) if "clear" in attributes else None,
                "preset": expression(attributes["preset"]) if "preset" in attributes else None,
                "both": attributes.get("clear_preset_var1", "X").strip(),
                "outputs": {pin: polarity[function] for pin, function in outputs.items()},
                "gate": False}
    return registers


# Check that the reader took every statement of the netlist
def check_statements(path, netlist):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    net_pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)")
    modules = 0
    instances = 0
    position = 0
    for statement in text.split(";"):
        line = text.count("\n", 0, position + len(statement) - len(statement.lstrip())) + 1
        position += len(statement) + 1
        words = statement.split()
        if words and words[0] == "endmodule":
            words = words[1:]
            statement = statement.replace("endmodule", "", 1)
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "wire"):
            if not re.fullmatch(r"\s*(input|output|wire)\s+(\[\d+:\d+\]\s*)?[\w\\$\[\]., \n]+", statement):
                raise Failure("%s:%d: declaration not read: %s" % (path, line, " ".join(words)[:100]))
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
        if not match or words[0] in ("assign", "inout", "reg", "parameter", "defparam"):
            raise Failure("%s:%d: statement not read: %s" % (path, line, " ".join(words)[:100]))
        body = match.group(3)
        connections = pin_pattern.findall(body)
        rest = pin_pattern.sub("", body)
        if rest.strip(", \n\t"):
            raise Failure("%s:%d: connection not read in %s: %s" % (path, line, match.group(2), rest.strip()[:100]))
        for _, nets in connections:
            for net in nets.strip("{} \n").split(","):
                if not net_pattern.fullmatch(net.strip()):
                    raise Failure("%s:%d: connection %s of %s is not a net" % (path, line, net.strip(), match.group(2)))
        instances += 1
    if modules != 1:
        raise Failure("%s holds %d modules, a flat netlist holds one" % (path, modules))
    if instances != len(netlist.cells):
        raise Failure("%s has %d instances, %d distinct names read" % (path, instances, len(netlist.cells)))


class Design:
    def __init__(self, path, functions, registers):
        self.netlist = Netlist(path)
        check_statements(path, self.netlist)
        self.functions = functions
        self.registers = registers
        netlist = self.netlist

        # Sort the cells into logic, storage and macros
        self.logic = {}
        self.storage = {}
        self.macros = {}
        for cell, (master, pins) in netlist.cells.items():
            if master in registers:
                known = set(registers[master]["outputs"])
                if not set(p for p in pins if p in OUTPUT_PINS) <= known:
                    raise Failure("cell %s (%s) has outputs that the library does not give" % (cell, master))
                self.storage[cell] = master
            elif master.startswith("fakeregfile"):
                for pin in pins:
                    if pin.split("[")[0] not in MACRO_CLOCKS and pin.split("[")[0] not in MACRO_OUTPUTS \
                            and pin not in ("wclk", "rclk"):
                        raise Failure("macro %s (%s) has pin %s of no known clock" % (cell, master, pin))
                self.macros[cell] = master
            elif master in functions:
                outputs = set(functions[master])
                inputs = set(pins) - outputs
                if any(p in OUTPUT_PINS for p in inputs):
                    raise Failure("cell %s (%s) has pins that do not match its library function" % (cell, master))
                self.logic[cell] = master
            else:
                raise Failure("cell %s has master %s, whose function no library gives" % (cell, master))
            if master.startswith(SEQUENTIAL) != (cell not in self.logic):
                raise Failure("cell %s (%s) is named against its kind" % (cell, master))

        # Every pin is one that the library gives, and every input is connected
        for cell, master in self.logic.items():
            pins = set(netlist.cells[cell][1])
            inputs = set().union(*(expression_variables(code) for code in functions[master].values()))
            if pins - inputs - set(functions[master]) or inputs - pins:
                raise Failure("cell %s (%s) has pins %s, the library %s" %
                              (cell, master, " ".join(sorted(pins)), " ".join(sorted(inputs | set(functions[master])))))
        for cell, master in self.storage.items():
            spec = registers[master]
            pins = set(netlist.cells[cell][1])
            known = {spec["clock"]} | spec["next"][1] | set(spec["outputs"]) | asynchronous_pins(spec)
            if pins - known or (known - set(spec["outputs"])) - pins:
                raise Failure("register %s (%s) has pins %s, the library %s" %
                              (cell, master, " ".join(sorted(pins)), " ".join(sorted(known))))

        # Every net that a cell reads has a driver or is an input port
        for net, terminals in netlist.loads.items():
            if net not in netlist.driver and net not in netlist.ports:
                readers = [c for c, p in terminals if p not in OUTPUT_PINS]
                if readers:
                    raise Failure("net %s is read by %s but has no driver" % (net, readers[0]))
        for port in list(HELD) + ["lnk%s_rst_n" % pair for pair in PAIRS]:
            if port not in netlist.ports:
                raise Failure("port %s is missing" % port)

        self.order = self.topological_order()
        self.held = self.three_valued(dict(HELD), asynchronous=False)
        self.dependence = {}

    # Order the logic cells and the asynchronous flops from their inputs
    def topological_order(self):
        netlist = self.netlist
        nodes = list(self.logic) + [c for c in self.storage if self.asynchronous_pins(c)]
        members = set(nodes)
        pending = {}
        users = {}
        for cell in nodes:
            count = 0
            for net in self.node_inputs(cell):
                driver = netlist.driver.get(net)
                if driver and driver[0] in members:
                    users.setdefault(driver[0], []).append(cell)
                    count += 1
            pending[cell] = count
        ready = [c for c in nodes if pending[c] == 0]
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for user in users.get(cell, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(nodes):
            looped = sorted(c for c in nodes if pending[c] > 0)
            raise Failure("combinational loop through %d cells, first %s" % (len(looped), looped[0]))
        return order

    def asynchronous_pins(self, cell):
        return asynchronous_pins(self.registers[self.storage[cell]])

    def node_inputs(self, cell):
        pins = self.netlist.cells[cell][1]
        if cell in self.logic:
            return [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        return [pins[pin] for pin in self.asynchronous_pins(cell) if pin in pins]

    # Propagate known values of ports and register outputs as 0, 1 or None (unknown) through the logic
    def three_valued(self, known_nets, asynchronous):
        netlist = self.netlist
        values = dict(known_nets)
        for cell in self.order:
            master, pins = netlist.cells[cell]
            if cell in self.logic:
                known = {p: values.get(n) for p, n in pins.items() if p not in OUTPUT_PINS}
                for pin in self.functions[master]:
                    if pin in pins:
                        values[pins[pin]] = self.evaluate(master, pin, known)
            elif asynchronous:
                spec = self.registers[master]
                state = self.asynchronous_state(spec, {p: values.get(n) for p, n in pins.items()})
                for pin, inverted in spec["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = None if state is None else state ^ inverted
        return values

    # Evaluate one cell with unknown inputs enumerated
    def evaluate(self, master, pin, known):
        unknown = sorted(p for p, value in known.items() if value is None)
        size = 1 << len(unknown)
        mask = (1 << size) - 1
        source = ExhaustiveSources(unknown, {})
        arguments = {p: (mask if value else 0) if value is not None else source(p) for p, value in known.items()}
        word = eval(self.functions[master][pin], {}, {"v": arguments}) & mask
        return 0 if word == 0 else 1 if word == mask else None

    # Value of the state when the asynchronous pins alone decide it
    def asynchronous_state(self, spec, pin_values):
        pins = asynchronous_pins(spec)
        unknown = sorted(p for p in pins if pin_values.get(p) is None)
        results = set()
        for combination in range(1 << len(unknown)):
            values = {p: pin_values[p] for p in pins if p not in unknown}
            values.update({p: (combination >> i) & 1 for i, p in enumerate(unknown)})
            clear = spec["clear"] and eval(spec["clear"][0], {}, {"v": values}) & 1
            preset = spec["preset"] and eval(spec["preset"][0], {}, {"v": values}) & 1
            if clear and preset:
                results.add({"L": 0, "H": 1}.get(spec["both"]))
            elif clear:
                results.add(0)
            elif preset:
                results.add(1)
            else:
                results.add(None)
        return results.pop() if len(results) == 1 else None

    # Does an output of a logic cell follow one of its inputs, with the held ports at their values
    def depends(self, cell, input_pin):
        key = (cell, input_pin)
        if key not in self.dependence:
            master, pins = self.netlist.cells[cell]
            known = {p: self.held.get(n) for p, n in pins.items() if p not in OUTPUT_PINS}
            known[input_pin] = None
            unknown = sorted(p for p, value in known.items() if value is None)
            size = 1 << len(unknown)
            mask = (1 << size) - 1
            source = ExhaustiveSources(unknown, {})
            arguments = {p: (mask if value else 0) if value is not None else source(p) for p, value in known.items()}
            flipped = dict(arguments)
            flipped[input_pin] ^= mask
            outputs = []
            for pin in self.functions[master]:
                if pin in pins:
                    code = self.functions[master][pin]
                    if (eval(code, {}, {"v": arguments}) ^ eval(code, {}, {"v": flipped})) & mask:
                        outputs.append(pins[pin])
            self.dependence[key] = outputs
        return self.dependence[key]

    # Nets reached from one or more nets through the logic
    def reach(self, *starts):
        reached = set(starts)
        stack = list(starts)
        while stack:
            net = stack.pop()
            for cell, pin in self.netlist.loads.get(net, []):
                if cell in self.logic and pin not in OUTPUT_PINS:
                    for output in self.depends(cell, pin):
                        if output not in reached:
                            reached.add(output)
                            stack.append(output)
        return reached

    # Follow a clock pin back through buffers, gates and muxes to a clock port
    def clock_of(self, net, memo):
        path = []
        while True:
            if net in memo:
                result = memo[net]
                break
            path.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                if net in CLOCKS:
                    result = net
                    break
                raise Failure("clock net %s starts at %s, which is no clock port" % (path[0], net))
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if cell in self.storage and self.registers[master]["gate"]:
                net = pins[self.registers[master]["clock"]]
                continue
            if cell not in self.logic:
                raise Failure("clock net %s is driven by %s (%s), which is neither gate nor logic" %
                              (path[0], cell, master))
            followed = [p for p, n in pins.items() if p not in OUTPUT_PINS and self.held.get(n) is None and
                        net in self.depends(cell, p)]
            if len(followed) != 1:
                raise Failure("clock net %s passes %s (%s), which follows %d inputs in functional mode" %
                              (path[0], cell, master, len(followed)))
            net = pins[followed[0]]
        for visited in path:
            memo[visited] = result
        return result


def asynchronous_pins(spec):
    pins = set()
    for key in ("clear", "preset"):
        if spec[key]:
            pins |= spec[key][1]
    return pins


def expression_variables(code):
    return {name for name in code.co_consts if isinstance(name, str)}


def unit_and_name(register):
    depth = 0
    for index in range(len(register) - 1, -1, -1):
        character = register[index]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return register[:index], register[index + 1:]
    return "(top)", register


# Write the bits of one register on one entry (state[0:2])
def compact(names):
    groups = {}
    order = []
    for name in sorted(names):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in groups:
            groups[base] = []
            order.append(base)
        if bit is not None:
            groups[base].append(bit)
    entries = []
    for base in order:
        bits = sorted(groups[base])
        entries.append("%s[%s]" % (base, compact_bits(bits)) if bits else base)
    return entries


class Finder:
    def __init__(self, design):
        self.design = design
        netlist = design.netlist
        self.clock_memo = {}
        self.targets = []

        # Next-state pins of every register and macro, with its clock
        for cell, master in sorted(design.storage.items()):
            spec = design.registers[master]
            pins = netlist.cells[cell][1]
            if spec["clock"] not in pins:
                raise Failure("register %s has no clock connection" % cell)
            clock = design.clock_of(pins[spec["clock"]], self.clock_memo)
            data = sorted(spec["next"][1])
            if any(p not in pins for p in data):
                raise Failure("register %s leaves a next-state pin unconnected" % cell)
            name = netlist.register_name(cell)
            self.targets.append({"name": name, "cell": cell, "clock": clock, "pins": {p: pins[p] for p in data},
                                 "next": spec["next"][0], "macro": False,
                                 "synchronizer": name.startswith("u_reset_sync_")})
        for cell in sorted(design.macros):
            pins = netlist.cells[cell][1]
            clocks = {}
            for clock_pin in ("wclk", "rclk"):
                clocks[clock_pin] = design.clock_of(pins[clock_pin], self.clock_memo)
            for pin, net in sorted(pins.items()):
                base = pin.split("[")[0]
                if base in MACRO_CLOCKS:
                    self.targets.append({"name": cell + "." + pin, "cell": cell, "clock": clocks[MACRO_CLOCKS[base]],
                                         "pins": {"D": net}, "next": compile('v["D"]', "<pin>", "eval"),
                                         "macro": True, "synchronizer": False})
        names = [t["name"] for t in self.targets]
        if len(set(names)) != len(names):
            raise Failure("two registers share a name")
        self.by_net = {}
        for target in self.targets:
            for net in target["pins"].values():
                self.by_net.setdefault(net, []).append(target)

    # Sources of a pair, or of a reset port given by name: the port and the outputs of flops that its nets set or
    # clear
    def sources(self, pair):
        design = self.design
        netlist = design.netlist
        port = pair if pair.endswith("_rst_n") else "lnk%s_rst_n" % pair
        polarity = design.three_valued(dict(HELD, **{port: 0}), asynchronous=True)
        found = [("port:" + port, port, 0)]
        asynchronous = set()
        queue = [port]
        while queue:
            net = queue.pop()
            reached = design.reach(net)
            asynchronous |= reached
            for reached_net in sorted(reached):
                for cell, pin in netlist.loads.get(reached_net, []):
                    if cell in design.storage and pin in design.asynchronous_pins(cell):
                        master, pins = netlist.cells[cell]
                        for output in design.registers[master]["outputs"]:
                            if output in pins and pins[output] not in asynchronous:
                                key = netlist.register_name(cell) + "/" + output
                                value = polarity.get(pins[output])
                                if value is None:
                                    raise Failure("the asserted value of %s under %s = 0 cannot be told" % (key, port))
                                found.append((key, pins[output], value))
                                asynchronous.add(pins[output])
                                queue.append(pins[output])
        return found

    # Decide for every register that a source reaches whether the forced source fixes its next state
    def decide(self, pair):
        design = self.design
        netlist = design.netlist
        sources = []
        entries = {}
        words = RandomSources(SEED, {})
        for key, net, value in self.sources(pair):
            hit = {}
            for reached_net in design.reach(net):
                for target in self.by_net.get(reached_net, []):
                    hit[target["name"]] = target
            sources.append((key, value, len(hit)))
            held = {"port:" + port: level for port, level in HELD.items()}
            held[key] = value
            words.held = held
            simulation = Simulation(netlist, design.functions, words)
            unknown = design.three_valued(dict(HELD, **{net: value}), asynchronous=False)
            for name in sorted(hit):
                target = hit[name]
                constant = self.next_state(simulation, target, words.mask) in (0, words.mask)
                method = "random"
                support = set()
                for pin_net in target["pins"].values():
                    keys = simulation.support(pin_net, EXHAUSTIVE_LIMIT + len(held))
                    if keys is None:
                        support = None
                        break
                    support |= keys
                if support is not None and len(support - set(held)) <= EXHAUSTIVE_LIMIT:
                    every = ExhaustiveSources(support - set(held), held)
                    exact = self.next_state(Simulation(netlist, design.functions, every), target, every.mask)
                    if not constant and exact in (0, every.mask):
                        raise Failure("%s is constant over every input but not on random words" % name)
                    constant = exact in (0, every.mask)
                    method = "exhaustive"
                elif self.next_state_known(unknown, target):
                    if not constant:
                        raise Failure("%s is constant with its other inputs unknown but not on random words" % name)
                    method = "unknowns"
                entry = entries.setdefault(name, {"target": target, "listed": False, "decisions": []})
                entry["decisions"].append((key, constant, method))
                entry["listed"] = entry["listed"] or not constant

        # Name the method that decided each register
        for entry in entries.values():
            deciding = [method for _, constant, method in entry["decisions"] if constant != entry["listed"]]
            if entry["listed"]:
                entry["method"] = "exhaustive" if "exhaustive" in deciding else "random"
            elif all(method == "exhaustive" for method in deciding):
                entry["method"] = "exhaustive"
            elif "random" in deciding:
                entry["method"] = "random"
            else:
                entry["method"] = "unknowns"
        return sources, entries

    # Is the next state one constant with every other source unknown
    @staticmethod
    def next_state_known(values, target):
        known = {pin: values.get(net) for pin, net in target["pins"].items()}
        unknown = sorted(pin for pin, value in known.items() if value is None)
        every = ExhaustiveSources(unknown, {})
        arguments = {pin: (every.mask if value else 0) if value is not None else every(pin)
                     for pin, value in known.items()}
        return (eval(target["next"], {}, {"v": arguments}) & every.mask) in (0, every.mask)

    @staticmethod
    def next_state(simulation, target, mask):
        arguments = {pin: simulation.value(net) for pin, net in target["pins"].items()}
        return eval(target["next"], {}, {"v": arguments}) & mask


# Fold units that differ in one generate index and hold the same registers (g_context[0:31])
def fold(rows):
    rows = [(re.split(r"\[(\d+)\]", unit), payload, count) for unit, payload, count in rows]
    rows = [([part if i % 2 == 0 else {int(part)} for i, part in enumerate(parts)], payload, count)
            for parts, payload, count in rows]
    positions = max((len(parts) for parts, _, _ in rows), default=0)
    for position in range(positions - 2, 0, -2):
        merged = {}
        for parts, payload, count in rows:
            if len(parts) <= position:
                key = (repr(parts), payload, count, None)
            else:
                key = (repr(parts[:position] + parts[position + 1:]), payload, count, len(parts))
            if key in merged and key[3] is not None:
                merged[key][0][position] = merged[key][0][position] | parts[position]
            else:
                merged[key] = ([set(p) if isinstance(p, set) else p for p in parts], payload, count)
        rows = list(merged.values())
    folded = []
    for parts, payload, count in rows:
        units = 1
        text = ""
        for i, part in enumerate(parts):
            if i % 2:
                units *= len(part)
                text += "[%s]" % compact_bits(sorted(part))
            else:
                text += part
        folded.append((text, payload, count, units))
    return sorted(folded, key=lambda row: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", row[0])])


def compact_bits(bits):
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(str(start) if start == previous else "%d:%d" % (start, previous))
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


# Write one line per unit, registers decided on random words marked ~
def write_units(lines, entries, indent):
    units = {}
    for entry in entries:
        unit, name = unit_and_name(entry["target"]["name"])
        exact = "random" if entry["method"] == "random" else "exhaustive"
        units.setdefault(unit, {"exhaustive": [], "random": []})[exact].append(name)
    rows = []
    for unit, names in units.items():
        payload = " ".join(compact(names["exhaustive"]) + [name + "~" for name in compact(names["random"])])
        rows.append((unit, payload, len(names["exhaustive"]) + len(names["random"])))
    for unit, payload, count, repeats in fold(rows):
        size = "%d" % count if repeats == 1 else "%d x %d" % (repeats, count)
        lines.append("%s%s (%s): %s" % (indent, unit, size, payload))


# Write the units alone, with their counts
def write_unit_counts(lines, entries, indent):
    counts = {}
    for entry in entries:
        unit = unit_and_name(entry["target"]["name"])[0]
        counts[unit] = counts.get(unit, 0) + 1
    folded = fold([(unit, "", count) for unit, count in counts.items()])
    text = ", ".join("%s (%s)" % (unit, count if repeats == 1 else "%d x %d" % (repeats, count))
                     for unit, _, count, repeats in folded)
    lines.append(indent + "units: " + text)


# Read the libraries and the netlist
def read_design(netlist, liberty, report=progress):
    if not os.path.isfile(netlist):
        raise Failure("netlist %s not found" % netlist)
    for path in liberty:
        if not os.path.isfile(path):
            raise Failure("library %s not found" % path)
    report("reading %d libraries" % len(liberty))
    functions = read_functions(liberty)
    registers = read_registers(liberty)
    report("reading %s" % netlist)
    return Design(netlist, functions, registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    started = time.time()

    try:
        design = read_design(arguments.netlist, arguments.liberty)
        progress("%d logic cells, %d registers, %d macros" % (len(design.logic), len(design.storage), len(design.macros)))
        finder = Finder(design)
        clocks = {}
        for target in finder.targets:
            clocks[target["clock"]] = clocks.get(target["clock"], 0) + 1
        progress("next-state pins by clock: " + ", ".join("%s %d" % item for item in sorted(clocks.items())))
        decisions = {}
        for pair in PAIRS:
            progress("pair %s: tracing and simulating" % pair)
            decisions[pair] = finder.decide(pair)
    except Failure as failure:
        print("reset_data_list: error: %s" % failure, file=sys.stderr)
        return 2

    # Write the list
    lines = ["Registers that take a pair reset as data, from %s" % arguments.netlist,
             "Each decision is made over every combination of the cone's inputs, or on %d random words where "
             "marked ~." % RandomSources(SEED, {}).mask.bit_length(),
             "Random words prove a register listed, since two of them give it different next states.",
             "A register is reset by a source when its next state is one constant over every combination, "
             "or with every other source unknown, or on random words only (marked ~), which is no proof."]
    totals = {}
    for pair in PAIRS:
        sources, entries = decisions[pair]
        lines.append("")
        lines.append("Pair %s (lnk%s_rst_n)" % (pair, pair))
        lines.append("  sources (asserted value, registers reached): " +
                     ", ".join("%s (%d, %d)" % (key.replace("port:", ""), value, count)
                               for key, value, count in sources))
        for clock in ("core_clk",) + tuple(c for c in CLOCKS if c != "core_clk"):
            own = [e for e in entries.values() if e["target"]["clock"] == clock]
            plain = [e for e in own if not e["target"]["synchronizer"] and not e["target"]["macro"]]
            listed = [e for e in plain if e["listed"]]
            if clock == "core_clk":
                totals[pair] = len(listed)
            elif not own:
                continue
            lines.append("  %s: %d listed" % (clock if clock == "core_clk" else clock + " (information)", len(listed)))
            write_units(lines, listed, "    ")
            synchronizers = [e for e in own if e["target"]["synchronizer"]]
            if synchronizers:
                lines.append("    synchronizer inputs: " + ", ".join(
                    "%s (%s, %s)" % (e["target"]["name"], "not reset by it" if e["listed"] else "reset by it",
                                     e["method"]) for e in synchronizers))
            macros = [e for e in own if e["target"]["macro"]]
            if macros:
                lines.append("    macro inputs reached, not counted: %d, of which %d are not reset by it" %
                             (len(macros), sum(1 for e in macros if e["listed"])))
                write_units(lines, [e for e in macros if e["listed"]], "      ")
            reset = [e for e in plain if not e["listed"]]
            sampled = [e for e in reset if e["method"] == "random"]
            lines.append("    reached but reset by it: %d (%d exhaustive, %d with the other sources unknown, %d on random "
                         "words only)" % (len(reset), sum(1 for e in reset if e["method"] == "exhaustive"),
                                          sum(1 for e in reset if e["method"] == "unknowns"), len(sampled)))
            if reset:
                write_unit_counts(lines, reset, "      ")
            if sampled:
                write_units(lines, sampled, "      ")
    lines.append("")
    for pair in PAIRS:
        lines.append("reset-data registers (core_clk): %d (pair %s)" % (totals[pair], pair))
    print("\n".join(lines))
    progress("done in %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
