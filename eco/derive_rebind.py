#!/usr/bin/env python3
# Derive the cell and net edit of the rebind fix

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive_edit import OUTPUT_PINS, SEQUENTIAL, Derivation, Netlist, find_register, read_functions  # noqa: E402

REGISTER = "u_snoop.r1_valid"
PREFIX = "rebind_"


def progress(message):
    print("derive: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the parent layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="edit list for the layout stage")
    arguments = parser.parse_args()

    progress("reading %s and %s" % (arguments.base, arguments.patched))
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    held = {"port:scan_en": 0, "port:scan_mode": 0}
    derivation = Derivation(base, patched, functions, held)
    progress("%d base nets and %d patched nets simulated on %d words" %
             (len(derivation.base_sim.values), len(derivation.patched_sim.values), derivation.mask.bit_length()))

    # The fix adds no register: both netlists must hold the same ones
    def registers(netlist):
        return {netlist.register_name(c) for c, (m, _) in netlist.cells.items() if m.startswith(SEQUENTIAL)}
    added = sorted(registers(patched) - registers(base))
    if added:
        sys.exit("derive: the patched netlist has registers that the layout lacks: " + " ".join(added))

    # The rebind register's next state in both netlists
    base_flop = find_register(base, REGISTER)
    patched_flop = find_register(patched, REGISTER)
    base_input = base.cells[base_flop][1]["D"]
    patched_input = patched.cells[patched_flop][1]["D"]
    progress("%s takes %s in the layout and %s in the patched netlist" % (REGISTER, base_input, patched_input))
    if derivation.in_base(patched_input):
        sys.exit("derive: the layout already has the patched next state of " + REGISTER)

    # Collect the patched cells whose function the layout lacks
    order, cells, inputs, unmapped = derivation.new_cells([patched_input])
    if unmapped:
        sys.exit("derive: nets of the new logic have no source in the layout: " + " ".join(sorted(unmapped)))
    wide = sorted(n for n, (_, _, verdict) in inputs.items() if verdict == "random")
    progress("%d new logic cells, %d inputs taken from the layout (%d by proof over their whole support, "
             "%d wide ones by random words)" % (len(cells), len(inputs),
                                                 sum(1 for v in inputs.values() if v[2] == "proved"), len(wide)))

    # Write the new cells, taking each input from the layout's net of the same function
    edit = []
    inverters = {}

    def net_name(net):
        if net in inputs:
            return inputs[net][0]
        return PREFIX + net.strip("_").replace("[", "_").replace("]", "")

    def input_net(net):
        if net in inputs and inputs[net][1]:
            base_net = inputs[net][0]
            if base_net not in inverters:
                name = PREFIX + "inv_" + base_net.strip("_").replace("[", "_").replace("]", "")
                inverters[base_net] = name
                edit.append("cell %s INVx1_ASAP7_75t_R" % name)
                edit.append("connect %s A %s" % (name, base_net))
                edit.append("connect %s Y %s_n" % (name, name))
            return inverters[base_net] + "_n"
        return net_name(net)

    for cell in order:
        master, pins = cells[cell]
        name = PREFIX + cell.strip("_")
        edit.append("cell %s %s" % (name, master))
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                edit.append("connect %s %s %s" % (name, pin, net_name(net)))
            else:
                edit.append("connect %s %s %s" % (name, pin, input_net(net)))
    edit.append("connect %s D %s" % (base_flop, net_name(patched_input)))

    # Remove the old next-state logic that nothing reads once the register takes the new net
    used = {inputs[net][0] for net in inputs}
    loads = {net: [(c, p) for c, p in terminals if p not in OUTPUT_PINS] for net, terminals in base.loads.items()}
    loads[base_input] = [(c, p) for c, p in loads[base_input] if c != base_flop]
    removed = []
    stack = [base_input]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in used or net in base.ports or net not in base.driver:
            continue
        cell, _ = base.driver[net]
        master, pins = base.cells[cell]
        if master.startswith(SEQUENTIAL) or cell in removed:
            continue
        removed.append(cell)
        for pin, input_net_name in pins.items():
            if pin not in OUTPUT_PINS:
                loads[input_net_name] = [(c, p) for c, p in loads.get(input_net_name, []) if c != cell]
                stack.append(input_net_name)
    for cell in removed:
        edit.append("remove %s" % cell)
    progress("old next-state cells removed: " + (" ".join(removed) if removed else "none"))

    with open(arguments.output, "w") as handle:
        handle.write("# Edit of the rebind fix, generated by eco/derive_rebind.py from %s and %s\n" %
                     (os.path.basename(arguments.base), os.path.basename(arguments.patched)))
        for net in wide:
            handle.write("# %s taken as layout net %s on random words only (support too wide to enumerate)\n" %
                         (net, inputs[net][0]))
        handle.write("\n".join(edit) + "\n")
    count = sum(1 for line in edit if line.split()[0] == "cell")
    progress("%d cells added and %d removed in %s" % (count, len(removed), arguments.output))


if __name__ == "__main__":
    main()
