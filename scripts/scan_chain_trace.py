#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys

PASS_THROUGH = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
SCAN_OUT_GATE = re.compile(r"^AND2x")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def progress(text):
    print(f"scan-trace: {text}", flush=True)


def clean_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.loads = {}
        self.alias = {}
        self.ports = {}
        self.read(path, top)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first

    def read(self, path, top):
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not module:
            raise NetlistError(f"no module {top} in {path}")
        header_end = module.group(1).index(";")
        body = module.group(1)[header_end + 1:]
        statements = body.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                self.assign(tokens, statement)
            else:
                self.instance(tokens, statement)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.find(net)
                connections[pin] = net
                self.loads.setdefault(net, []).append((name, pin))

    def declare(self, tokens):
        direction = tokens[0]
        names = []
        index = 1
        width = None
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            bounds = [token for token in tokens[index + 1:close] if token.isdigit()]
            if len(bounds) != 2:
                raise NetlistError("unparsed range in declaration " + " ".join(tokens))
            width = (int(bounds[0]), int(bounds[1]))
            index = close + 1
        for token in tokens[index:]:
            if token != ",":
                names.append(token)
        if direction in ("input", "output", "inout"):
            for name in names:
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{clean_name(name)}[{bit}]"] = direction
                else:
                    self.ports[clean_name(name)] = direction

    def net_of(self, tokens, statement):
        if not tokens:
            return None
        if len(tokens) == 1:
            if re.match(r"^\d+'[bB]", tokens[0]):
                return "const:" + tokens[0]
            return clean_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
            return f"{clean_name(tokens[0])}[{tokens[2]}]"
        raise NetlistError("unparsed connection in: " + " ".join(statement.split())[:160])

    def assign(self, tokens, statement):
        if "=" not in tokens:
            raise NetlistError("unparsed assign: " + " ".join(statement.split())[:160])
        split = tokens.index("=")
        left = self.net_of(tokens[1:split], statement)
        right = self.net_of(tokens[split + 1:], statement)
        self.join(right, left)

    def instance(self, tokens, statement):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("unparsed statement: " + " ".join(statement.split())[:160])
        cell = tokens[0]
        name = clean_name(tokens[1])
        connections = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise NetlistError(f"unparsed pin list of {name}")
            pin = tokens[index + 1]
            depth = 1
            close = index + 3
            while depth:
                if tokens[close] == "(":
                    depth += 1
                elif tokens[close] == ")":
                    depth -= 1
                close += 1
            inner = tokens[index + 3:close - 1]
            if inner and inner[0] == "{" and inner[-1] == "}":
                parts = [[]]
                for token in inner[1:-1]:
                    if token == ",":
                        parts.append([])
                    else:
                        parts[-1].append(token)
                width = len(parts)
                for offset, part in enumerate(parts):
                    connections[f"{pin}[{width - 1 - offset}]"] = self.net_of(part, statement)
            else:
                connections[pin] = self.net_of(inner, statement)
            index = close
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, connections)

    def net(self, name):
        return self.find(name)


def pass_kind(cell):
    for prefix, inversion in PASS_THROUGH.items():
        if cell.startswith(prefix):
            return inversion
    return None


def forward(netlist, start_net, high_nets):
    """Nets reached from start_net through buffers, inverters, delay cells and
    gates held open by scan_mode, with the inversion count of each."""
    reached = {start_net: 0}
    queue = [start_net]
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            cell, connections = netlist.instances[name]
            inversion = pass_kind(cell)
            output = None
            if inversion is not None and pin == "A":
                output = connections.get("Y")
            elif SCAN_OUT_GATE.match(cell) and pin in ("A", "B"):
                other = connections.get("B" if pin == "A" else "A")
                if other in high_nets:
                    output = connections.get("Y")
                    inversion = 0
            if output is not None and output not in reached:
                reached[output] = reached[net] + inversion
                queue.append(output)
    return reached


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="pau")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--count", type=int, default=16)
    arguments = parser.parse_args()

    # Read the chain order
    chains = {}
    with open(arguments.chains) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{arguments.chains}:{number}: unparsed line")
            chain, position, name, kind, domain = fields
            members = chains.setdefault(int(chain), [])
            if int(position) != len(members):
                raise NetlistError(f"{arguments.chains}:{number}: position {position} out of order")
            members.append((clean_name(name), kind, domain))
    if sorted(chains) != list(range(arguments.count)):
        raise NetlistError(f"{arguments.chains} lists chains {sorted(chains)}, not 0 to {arguments.count - 1}")
    progress(f"read {sum(len(m) for m in chains.values())} chain cells in {len(chains)} chains from {arguments.chains}")

    # Read the netlist
    netlist = Netlist(arguments.netlist, arguments.top)
    progress(f"read {len(netlist.instances)} instances from {arguments.netlist}")
    for port in ["scan_mode"] + [f"scan_in[{i}]" for i in range(arguments.count)] + \
            [f"scan_out[{i}]" for i in range(arguments.count)]:
        if port not in netlist.ports:
            raise NetlistError(f"no port {port} in {arguments.netlist}")
    high_nets = {net for net, inversion in forward(netlist, netlist.net("scan_mode"), set()).items() if inversion % 2 == 0}

    # Follow each chain from scan_in to scan_out
    faults = 0
    results = []
    for chain in range(arguments.count):
        members = chains[chain]
        source = netlist.net(f"scan_in[{chain}]")
        inversions = 0
        flops = 0
        broken = []
        for position, (name, kind, domain) in enumerate(members):
            if name not in netlist.instances:
                broken.append(f"position {position}: no instance {name}")
                source = None
                continue
            cell, connections = netlist.instances[name]
            if SCAN_FLOP.match(cell):
                data_pin, output_pin, cell_inversion = "SI", "QN", 1
                flops += 1
            elif LOCKUP_LATCH.match(cell):
                data_pin, output_pin, cell_inversion = "D", "Q", 0
            else:
                broken.append(f"position {position}: {name} is a {cell}, not a scan flop or lockup latch")
                source = None
                continue
            data_net = connections.get(data_pin)
            if source is not None:
                reached = forward(netlist, source, high_nets)
                if data_net is None or data_net not in reached:
                    broken.append(f"position {position}: {data_pin} of {name} is not reached from the cell before")
                else:
                    inversions += reached[data_net]
            inversions += cell_inversion
            source = connections.get(output_pin)
        out_net = netlist.net(f"scan_out[{chain}]")
        if source is not None:
            reached = forward(netlist, source, high_nets)
            if out_net not in reached:
                broken.append(f"scan_out[{chain}] is not reached from the last cell")
            else:
                inversions += reached[out_net]
        if broken:
            faults += 1
            for text in broken[:5]:
                progress(f"chain {chain} BROKEN {text}")
        parity = inversions % 2
        results.append((chain, flops, len(members), parity, members[0][2]))
        progress(f"chain {chain}: {members[0][2]}, {flops} flops, {len(members)} cells, "
                 f"{inversions} inversions, scan_out {'inverted' if parity else 'as shifted in'}"
                 + (", BROKEN" if broken else ""))

    # Write the expectations for the testbench
    with open(arguments.header, "w") as file:
        file.write(f"// Generated by scripts/scan_chain_trace.py from {arguments.netlist}\n")
        file.write(f"localparam int CHAIN_COUNT = {arguments.count};\n")
        file.write(f"localparam int LONGEST_CHAIN = {max(r[1] for r in results)};\n\n")
        file.write("function automatic int chain_flops(int chain);\n  case (chain)\n")
        for chain, flops, _, _, _ in results:
            file.write(f"    {chain}: return {flops};\n")
        file.write("    default: return 0;\n  endcase\nendfunction\n\n")
        file.write("function automatic bit chain_inverts(int chain);\n  case (chain)\n")
        for chain, _, _, parity, _ in results:
            file.write(f"    {chain}: return {parity};\n")
        file.write("    default: return 0;\n  endcase\nendfunction\n")
    progress(f"wrote {arguments.header}")
    if faults:
        progress(f"FAIL: {faults} chains broken in the netlist")
        return 1
    progress(f"every chain traced, {sum(r[1] for r in results)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        progress(f"FAIL: {error}")
        sys.exit(2)
