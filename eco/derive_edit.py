#!/usr/bin/env python3
# Derive the cell and net edit of the 2 MB page fold

import argparse
import gzip
import itertools
import os
import random
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fakeregfile")


# Output pins of the cells, and the read-data bus of the register files
class OutputPins(set):
    def __contains__(self, pin):
        return set.__contains__(self, pin) or pin.startswith("rdata_out[")


OUTPUT_PINS = OutputPins({"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"})
WIDTH_SEGMENTS = (0.5, 0.9, 0.1, 0.97, 0.03)
SEGMENT_BITS = 512
EXHAUSTIVE_LIMIT = 22


def progress(message):
    print("derive: " + message, flush=True)


# Read the cell functions from the slow Liberty files
def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)function\s*:\s*"([^"]+)"', body):
                expression = pin_match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
                functions.setdefault(cell_match.group(1), {})[pin_match.group(1)] = compile(expression, "<lib>", "eval")
    return functions


# Read a flat structural netlist
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.loads = {}
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            names = [name.strip() for name in match.group(3).split(",")]
            for name in names:
                if match.group(2):
                    high, low = map(int, re.findall(r"\d+", match.group(2)))
                    self.ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
                else:
                    self.ports.add(name)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
                if pin.group(2).startswith("{"):
                    bits = [bit.strip() for bit in pin.group(2).strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = bit
                else:
                    pins[pin.group(1)] = pin.group(2).strip()
            name = name.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.driver = {}
        for net, terminals in self.loads.items():
            for cell, pin in terminals:
                if pin in OUTPUT_PINS:
                    self.driver[net] = (cell, pin)

    def register_name(self, cell):
        return cell.split("$")[0]


# Simulate the logic between registers, ports and macros on words of random values
class Simulation:
    def __init__(self, netlist, functions, source_values):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.source_values = source_values

    def source_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net if net in self.netlist.ports else "open:" + net
        cell, pin = driver
        master = self.netlist.cells[cell][0]
        if master.startswith(SEQUENTIAL):
            return self.netlist.register_name(cell) + "/" + pin
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = self.source_values(key)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            if master.startswith("TIE"):
                self.values[current] = self.source_values.mask if pin == "H" else 0
                stack.pop()
                continue
            inputs = {name: net_name for name, net_name in pins.items() if name not in OUTPUT_PINS}
            missing = [net_name for net_name in inputs.values() if net_name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.values[net_name] for name, net_name in inputs.items()}
            self.values[current] = eval(self.functions[master][pin], {}, {"v": arguments}) & self.source_values.mask
            stack.pop()
        return self.values[net]

    def support(self, net, limit):
        seen = set()
        keys = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            cell, _ = self.netlist.driver[current]
            stack.extend(n for p, n in self.netlist.cells[cell][1].items() if p not in OUTPUT_PINS)
        return keys


# Give each register output, port and macro pin the same random word in both netlists
class RandomSources:
    def __init__(self, seed, held):
        self.random = random.Random(seed)
        self.held = held
        self.words = {}
        self.mask = (1 << (SEGMENT_BITS * len(WIDTH_SEGMENTS))) - 1

    def __call__(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        if key not in self.words:
            word = 0
            for segment, probability in enumerate(WIDTH_SEGMENTS):
                for bit in range(SEGMENT_BITS):
                    if self.random.random() < probability:
                        word |= 1 << (segment * SEGMENT_BITS + bit)
            self.words[key] = word
        return self.words[key]


# Give the sources of a support every combination of values
class ExhaustiveSources:
    def __init__(self, keys, held):
        self.keys = sorted(keys)
        self.held = held
        size = 1 << len(self.keys)
        self.mask = (1 << size) - 1
        self.words = {}
        for index, key in enumerate(self.keys):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            word = 0
            period = 2 * block
            for start in range(0, size, period):
                word |= pattern << start
            self.words[key] = word & self.mask

    def __call__(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        return self.words.get(key, 0)


class Derivation:
    def __init__(self, base, patched, functions, held):
        self.base = base
        self.patched = patched
        self.functions = functions
        self.held = held
        self.sources = RandomSources(11, held)
        self.mask = self.sources.mask
        self.base_sim = Simulation(base, functions, self.sources)
        self.patched_sim = Simulation(patched, functions, self.sources)
        for net in base.driver:
            self.base_sim.value(net)
        for net in patched.driver:
            self.patched_sim.value(net)
        self.base_by_value = {}
        for net in sorted(self.base_sim.values, key=self.preference):
            self.base_by_value.setdefault(self.base_sim.values[net], []).append(net)

    # Prefer nets driven by logic over buffers that the layout added
    def preference(self, net):
        driver = self.base.driver.get(net)
        name = driver[0] if driver else ""
        return (name.startswith(("hold", "rebuffer", "input", "output", "split", "clkbuf", "wire", "max_")), net)

    def equal(self, patched_net, base_net, inverted):
        keys_patched = self.patched_sim.support(patched_net, EXHAUSTIVE_LIMIT)
        keys_base = self.base_sim.support(base_net, EXHAUSTIVE_LIMIT)
        if keys_patched is None or keys_base is None or len(keys_patched | keys_base) > EXHAUSTIVE_LIMIT:
            return "random"
        sources = ExhaustiveSources(keys_patched | keys_base, self.held)
        left = Simulation(self.patched, self.functions, sources).value(patched_net)
        right = Simulation(self.base, self.functions, sources).value(base_net)
        if inverted:
            right ^= sources.mask
        return "proved" if left == right else "differs"

    # Find the base net with the function of a patched net, in either polarity
    def in_base(self, patched_net):
        if patched_net in self.base.ports and patched_net not in self.base.driver:
            if patched_net in self.base.loads:
                return patched_net, False, "port"
            return None
        word = self.patched_sim.value(patched_net)
        for inverted, key in ((False, word), (True, word ^ self.mask)):
            for base_net in self.base_by_value.get(key, []):
                verdict = self.equal(patched_net, base_net, inverted)
                if verdict != "differs":
                    return base_net, inverted, verdict
        return None

    # Collect the patched cells whose function the base lacks, back from the targets
    def new_cells(self, targets):
        cells = {}
        inputs = {}
        order = []
        unmapped = set()

        def visit(net):
            if net in inputs or self.patched.driver.get(net, (None,))[0] in cells:
                return
            found = self.in_base(net)
            if found:
                inputs[net] = found
                return
            driver = self.patched.driver.get(net)
            if driver is None:
                unmapped.add(net)
                return
            cell, _ = driver
            master, pins = self.patched.cells[cell]
            if master.startswith(SEQUENTIAL):
                unmapped.add(net)
                return
            cells[cell] = (master, pins)
            for pin, input_net in pins.items():
                if pin not in OUTPUT_PINS:
                    visit(input_net)
            order.append(cell)

        for target in targets:
            if target in self.patched.ports:
                cell, _ = self.patched.driver[target]
                cells[cell] = self.patched.cells[cell]
                for pin, input_net in cells[cell][1].items():
                    if pin not in OUTPUT_PINS:
                        visit(input_net)
                order.append(cell)
            else:
                visit(target)
        return order, cells, inputs, unmapped


def find_register(netlist, name):
    found = [cell for cell in netlist.cells if netlist.register_name(cell) == name]
    if len(found) != 1:
        sys.exit("derive: register %s is found %d times" % (name, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="edit list for the layout stage")
    parser.add_argument("--legs", required=True, help="nets of the legs of the link choice, for the timing record")
    arguments = parser.parse_args()

    progress("reading %s and %s" % (arguments.base, arguments.patched))
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    held = {"port:scan_en": 0, "port:scan_mode": 0}
    derivation = Derivation(base, patched, functions, held)
    mask = derivation.mask
    progress("%d base nets and %d patched nets simulated on %d words" %
             (len(derivation.base_sim.values), len(derivation.patched_sim.values), mask.bit_length()))

    # New registers and ports whose function changed
    base_registers = {base.register_name(c) for c, (m, _) in base.cells.items() if m.startswith(SEQUENTIAL)}
    new_registers = sorted(patched.register_name(c) for c, (m, _) in patched.cells.items()
                           if m.startswith(SEQUENTIAL) and patched.register_name(c) not in base_registers)
    progress("new registers: " + " ".join(new_registers))
    changed_ports = []
    for port in sorted(patched.ports):
        if port in patched.driver and port in base.driver:
            patched_word = derivation.patched_sim.value(port)
            base_word = derivation.base_sim.value(port)
            if patched_word in (0, mask) and base_word in (0, mask):
                continue
            if patched_word != base_word:
                changed_ports.append(port)
    progress("outputs whose function changed: " + " ".join(changed_ports))

    # Address, steering and fold signatures from the C2 line register, which loads the head address
    def register_output(netlist, simulation, name):
        cell = find_register(netlist, name)
        return simulation.value(netlist.cells[cell][1]["QN"]) ^ mask

    def head_address(netlist, simulation):
        return {bit: simulation.value(netlist.cells[find_register(netlist, "u_conflict.c2_line[%d]" % bit)][1]["D"])
                for bit in range(6, 52)}

    address = head_address(patched, derivation.patched_sim)
    if address != head_address(base, derivation.base_sim):
        sys.exit("derive: the head address differs between the netlists")
    simulation = derivation.patched_sim
    hash_sel = [register_output(patched, simulation, "u_regs.hash_sel[%d]" % bit) for bit in range(3)]
    kept_hash = [register_output(patched, simulation, "u_conflict.kept_hash[%d]" % bit) for bit in range(3)]
    link_enable = [register_output(patched, simulation, "u_regs.link_enable[%d]" % bit) for bit in range(4)]
    any_enable = link_enable[0] | link_enable[1] | link_enable[2] | link_enable[3]
    steer_hash = [(any_enable & hash_sel[bit]) | (~any_enable & kept_hash[bit] & mask) for bit in range(3)]
    fold_page = [0, 0]
    for bit in range(2):
        for group in range(12, 52, 2):
            fold_page[bit] ^= address[group + bit]
    fold_granule = [fold_page[bit] ^ address[8 + bit] ^ address[10 + bit] for bit in range(2)]
    fold_line = [fold_granule[bit] ^ address[6 + bit] for bit in range(2)]
    select = [[steer_hash[bit] ^ mask, steer_hash[bit]] for bit in range(2)]
    fold_short = [(select[1][0] & select[0][0] & fold_line[bit]) | (select[1][0] & select[0][1] & fold_granule[bit]) |
                  (select[1][1] & select[0][0] & fold_page[bit]) | (select[1][1] & select[0][1] & address[6 + bit])
                  for bit in range(2)]
    fold_2m = [0, 0]
    for bit in range(21, 52):
        fold_2m[(bit - 21) % 2] ^= address[bit]

    def patched_net(word, what):
        for net in sorted(simulation.values):
            if simulation.values[net] == word:
                return net
        sys.exit("derive: the patched netlist has no net of " + what)

    fold_nets = [patched_net(fold_2m[bit], "fold bit %d" % bit) for bit in range(2)]
    steer_net = patched_net(steer_hash[2], "steer_hash[2]")

    # Cut points: base nets of the old link choice whose driver takes no such net
    cuts = []
    for bit in range(2):
        carriers = {}
        for net, word in derivation.base_sim.values.items():
            if word == fold_short[bit]:
                carriers[net] = False
            elif word == fold_short[bit] ^ mask:
                carriers[net] = True
        for net in sorted(carriers):
            cell, _ = base.driver[net]
            master, pins = base.cells[cell]
            fed = [n for p, n in pins.items() if p not in OUTPUT_PINS and n in carriers]
            if master.startswith(("INV", "BUF")) and fed:
                continue
            cuts.append((bit, net, carriers[net]))
    progress("old link choice cut at: " + " ".join("%s(bit %d%s)" % (n, b, ", inverted" if i else "")
                                                    for b, n, i in cuts))

    # Name one net of each leg of the link choice, for the timing record
    legs = []
    for bit in range(2):
        for leg, word in (("fold_line", fold_line[bit]), ("fold_granule", fold_granule[bit]),
                          ("fold_page", fold_page[bit]), ("address", address[6 + bit])):
            found = derivation.base_by_value.get(word) or derivation.base_by_value.get(word ^ mask)
            if not found:
                sys.exit("derive: no base net carries %s bit %d" % (leg, bit))
            legs.append("%s %d %s" % (leg, bit, found[0]))

    # Collect the new logic
    targets = []
    for register in new_registers:
        targets.append(patched.cells[find_register(patched, register)][1]["D"])
    targets.extend(changed_ports)
    targets.extend(fold_nets)
    targets.append(steer_net)
    order, cells, inputs, unmapped = derivation.new_cells(targets)
    register_outputs = {}
    for register in new_registers:
        cell = find_register(patched, register)
        register_outputs[patched.cells[cell][1]["QN"]] = register
    for net in sorted(unmapped):
        if net not in register_outputs and net not in patched.ports:
            sys.exit("derive: net %s of the new logic has no source" % net)
    random_matches = sorted(n for n, (_, _, verdict) in inputs.items() if verdict == "random")
    progress("%d new logic cells, %d inputs taken from the base (%d by proof over their whole support, %d wide "
             "ones by %d random words)" % (len(cells), len(inputs), sum(1 for v in inputs.values() if v[2] == "proved"),
                                           len(random_matches), mask.bit_length()))

    # Write the edit list
    edit = []
    def net_name(net):
        if net in inputs:
            return inputs[net][0]
        return "eco_" + net.strip("_").replace("[", "_").replace("]", "")

    inverters = {}
    def input_net(net):
        if net in inputs and inputs[net][1]:
            base_net = inputs[net][0]
            if base_net not in inverters:
                name = "eco_inv_" + base_net.strip("_").replace("[", "_").replace("]", "")
                inverters[base_net] = name
                edit.append("cell %s INVx1_ASAP7_75t_R" % name)
                edit.append("connect %s A %s" % (name, base_net))
                edit.append("connect %s Y %s_n" % (name, name))
            return inverters[base_net] + "_n"
        if net in patched.ports and net not in base.loads:
            return "port:" + net
        return net_name(net)

    for register in new_registers:
        cell = find_register(patched, register)
        master, pins = patched.cells[cell]
        sibling = re.sub(r"\[(\d+)\]$", lambda m: "[%d]" % (int(m.group(1)) - 1), register)
        edit.append("flop %s %s %s" % (cell, find_register(base, sibling), net_name(pins["QN"])))
        edit.append("connect %s D %s" % (cell, input_net(pins["D"])))
        edit.append("connect %s QN %s" % (cell, net_name(pins["QN"])))
    # Drive a changed output through its port buffer, in place of the cell that drove the buffer
    port_inputs = {}
    for port in changed_ports:
        buffer, _ = base.driver[port]
        buffer_master, buffer_pins = base.cells[buffer]
        if not buffer_master.startswith("BUF"):
            sys.exit("derive: output %s has no port buffer" % port)
        buffer_input = buffer_pins["A"]
        replaced, _ = base.driver[buffer_input]
        if len(base.loads[buffer_input]) != 2:
            sys.exit("derive: the net ahead of the port buffer of %s has other loads" % port)
        edit.append("remove %s" % replaced)
        port_inputs[port] = buffer_input
    for cell in order:
        master, pins = cells[cell]
        name = "eco_" + cell.strip("_")
        edit.append("cell %s %s" % (name, master))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                edit.append("connect %s %s %s" % (name, pin, port_inputs.get(net, net_name(net))))
            else:
                edit.append("connect %s %s %s" % (name, pin, input_net(net)))

    # Insert the selection level at each cut: the 2 MB fold where steer_hash[2] is set
    steer = net_name(steer_net)
    edit.append("cell eco_select_steer_n INVx1_ASAP7_75t_R")
    edit.append("connect eco_select_steer_n A %s" % steer)
    edit.append("connect eco_select_steer_n Y eco_steer_hash_2_n")
    for bit, fold in enumerate(fold_nets):
        edit.append("cell eco_fold_%d_n INVx1_ASAP7_75t_R" % bit)
        edit.append("connect eco_fold_%d_n A %s" % (bit, net_name(fold)))
        edit.append("connect eco_fold_%d_n Y eco_fold_2m_%d_n" % (bit, bit))
    # A cut net that feeds the driver of a later cut keeps that load, which the later cut selects anyway
    cut_drivers = {net: base.driver[net][0] for _, net, _ in cuts}
    for bit, net, inverted in cuts:
        name = "eco_select_%s" % net.strip("_")
        kept = sorted(cell for other_bit, other, _ in cuts if other_bit == bit and other != net
                      for cell in [cut_drivers[other]] if (cell, ) and
                      any(n == net for p, n in base.cells[cell][1].items() if p not in OUTPUT_PINS))
        edit.append("cell %s AO22x2_ASAP7_75t_SL" % name)
        edit.append(" ".join(["cut", net, name + "_y", name] + kept))
        edit.append("connect %s A1 %s" % (name, steer))
        edit.append("connect %s A2 %s" % (name, "eco_fold_2m_%d_n" % bit if inverted else net_name(fold_nets[bit])))
        edit.append("connect %s B1 eco_steer_hash_2_n" % name)
        edit.append("connect %s B2 %s" % (name, net))
        edit.append("connect %s Y %s_y" % (name, name))

    # Drop inverters that no connection reads
    used = set()
    for line in edit:
        words = line.split()
        if words[0] == "connect" and words[2] not in OUTPUT_PINS:
            used.add(words[3])
    kept = []
    unused = set()
    for line in edit:
        words = line.split()
        if words[0] == "connect" and words[2] == "Y" and words[3].endswith("_n") and words[3] not in used:
            unused.add(words[1])
    for line in edit:
        words = line.split()
        if words[0] in ("cell", "connect") and words[1] in unused:
            continue
        kept.append(line)

    for bit in range(2):
        legs.append("fold_2m_page %d %s" % (bit, net_name(fold_nets[bit])))
    with open(arguments.legs, "w") as handle:
        handle.write("# Legs of the link choice, generated by eco/derive_edit.py: leg, bit, net\n")
        handle.write("\n".join(legs) + "\n")
    with open(arguments.output, "w") as handle:
        handle.write("# Edit of the 2 MB page fold, generated by eco/derive_edit.py from %s and %s\n" %
                     (os.path.basename(arguments.base), os.path.basename(arguments.patched)))
        for net in random_matches:
            handle.write("# %s taken as base net %s on random words only (support too wide to enumerate)\n" %
                         (net, inputs[net][0]))
        handle.write("\n".join(kept) + "\n")
    count = sum(1 for line in kept if line.split()[0] in ("cell", "flop"))
    progress("%d cells in %s" % (count, arguments.output))


if __name__ == "__main__":
    main()
