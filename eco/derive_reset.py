#!/usr/bin/env python3
# Derive the cell and net edit of the reset fixes

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_edit  # noqa: E402
from derive_edit import OUTPUT_PINS, SEQUENTIAL, Derivation, Netlist, read_functions  # noqa: E402

PREFIX = "reset_"
TITLE = "reset fixes"
SCRIPT = "eco/derive_reset.py"

# Units whose RTL the fixes touch: their registers are compared by proof where the support allows, since a
# change that needs a rare input, such as one register address, never shows on random words
TOUCHED = ("u_regs.", "u_snoop.", "u_flush_", "u_reset_sync_", "u_pair_open")
PROOF_LIMIT = 24
SKIPPED_PINS = {"CLK", "SE", "SI"}

# Register of the parent beside which each new scan flop is placed, clocked and stitched
SIBLINGS = {
    "u_snoop.flush_hold[0]": "u_snoop.t1_valid",
    "u_snoop.flush_hold[1]": "u_snoop.t1_valid",
    "u_flush_hold01_sync.first_stage": "u_flush_lnk01.ack_sampled",
    "u_flush_hold01_sync.q": "u_flush_lnk01.ack_sampled",
    "u_flush_hold23_sync.first_stage": "u_flush_lnk23.ack_sampled",
    "u_flush_hold23_sync.q": "u_flush_lnk23.ack_sampled",
}

# New synchronizer cells, clocked from the clock net of a parent cell of the same domain
CLOCKED_LIKE = {
    "u_reset_sync_apb_core.u_first_stage": "u_reset_sync_apb.u_first_stage",
    "u_reset_sync_apb_core.u_second_stage": "u_reset_sync_apb.u_second_stage",
}


def progress(message):
    print("derive: " + message, flush=True)


# Give the sources of a support every combination of values, each word built from repeated bytes
# Bit j of source i's word is bit i of j, as in the parent class, whose bit loop takes seconds at 22 sources.
class ExhaustiveSources(derive_edit.ExhaustiveSources):
    def __init__(self, keys, held):
        if len(keys) < 3:
            super().__init__(keys, held)
            return
        self.keys = sorted(keys)
        self.held = held
        size = 1 << len(self.keys)
        self.mask = (1 << size) - 1
        self.words = {}
        length = size // 8
        for index, key in enumerate(self.keys):
            if index < 3:
                pattern = bytes([(0xAA, 0xCC, 0xF0)[index]])
            else:
                run = 1 << (index - 3)
                pattern = bytes(run) + b"\xff" * run
            self.words[key] = int.from_bytes(pattern * (length // len(pattern)), "little")


derive_edit.ExhaustiveSources = ExhaustiveSources


# Take a layout net only where its function is proved, and otherwise build the patched cone further back
# A net that is constant on random words, such as the write decode of one register address, matches any
# other such net on them.
class ProvedDerivation(Derivation):
    def in_base(self, patched_net):
        found = Derivation.in_base(self, patched_net)
        if found and found[2] == "random":
            return None
        return found


def registers(netlist):
    found = {}
    for cell, (master, _) in netlist.cells.items():
        if master.startswith(SEQUENTIAL):
            name = netlist.register_name(cell)
            if name in found:
                sys.exit("derive: register %s is found twice" % name)
            found[name] = cell
    return found


# Look up a new register by its name, or without the index that the synthesis gives a one-bit vector
def place_of(table, name):
    for key in (name, name[:-3] if name.endswith("[0]") else name):
        if key in table:
            return table[key]
    return None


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
    # Match functions in functional mode, as the sign-off's equivalence checks do
    held = {"port:scan_en": 0, "port:scan_mode": 0}
    derivation = ProvedDerivation(base, patched, functions, held)
    mask = derivation.mask
    progress("%d base nets and %d patched nets simulated on %d words" %
             (len(derivation.base_sim.values), len(derivation.patched_sim.values), mask.bit_length()))

    # Match the registers by name
    base_registers = registers(base)
    patched_registers = registers(patched)
    # The layout adds clock gate copies and scan lockups, which the synthesis does not make
    layout_made = sorted(name for name in set(base_registers) - set(patched_registers)
                         if ".u_icg_copy_" in name or name.startswith("scan_lockup_"))
    removed_registers = sorted(set(base_registers) - set(patched_registers) - set(layout_made))
    if removed_registers:
        sys.exit("derive: the patched netlist lacks %d registers of the layout, first %s" %
                 (len(removed_registers), " ".join(removed_registers[:5])))
    progress("%d clock gate copies and scan lockups of the layout left as they are" % len(layout_made))
    new_registers = sorted(set(patched_registers) - set(base_registers))
    progress("new registers: " + (" ".join(new_registers) if new_registers else "none"))
    for name in new_registers:
        if place_of(SIBLINGS, name) is None and place_of(CLOCKED_LIKE, name) is None:
            sys.exit("derive: no place is known for the new register " + name)

    # Compare every input of every register that both netlists hold
    changed = []
    verdicts = {"proved": 0, "random": 0}
    for name in sorted(set(base_registers) & set(patched_registers)):
        base_cell = base_registers[name]
        patched_cell = patched_registers[name]
        base_pins = base.cells[base_cell][1]
        for pin, patched_net in sorted(patched.cells[patched_cell][1].items()):
            if pin in OUTPUT_PINS or pin in SKIPPED_PINS or pin.startswith("rd_clk") or pin.startswith("wr_clk"):
                continue
            if pin not in base_pins:
                sys.exit("derive: %s has no pin %s in the layout" % (base_cell, pin))
            if derivation.patched_sim.value(patched_net) != derivation.base_sim.value(base_pins[pin]):
                changed.append((name, base_cell, pin, patched_net))
            elif name.startswith(TOUCHED):
                derive_edit.EXHAUSTIVE_LIMIT, limit = PROOF_LIMIT, derive_edit.EXHAUSTIVE_LIMIT
                verdict = derivation.equal(patched_net, base_pins[pin], False)
                derive_edit.EXHAUSTIVE_LIMIT = limit
                if verdict == "differs":
                    changed.append((name, base_cell, pin, patched_net))
                else:
                    verdicts[verdict] += 1
    progress("registers of the touched units found unchanged: %d by proof, %d on random words only" %
             (verdicts["proved"], verdicts["random"]))
    for name, _, pin, _ in changed:
        progress("changed next state: %s/%s" % (name, pin))
    if not changed and not new_registers:
        sys.exit("derive: the patched netlist changes no register")

    # Collect the patched cells whose function the layout lacks
    targets = [net for _, _, _, net in changed]
    for name in new_registers:
        for pin, net in sorted(patched.cells[patched_registers[name]][1].items()):
            if pin not in OUTPUT_PINS and pin not in SKIPPED_PINS:
                targets.append(net)
    order, cells, inputs, unmapped = derivation.new_cells([net for net in targets if net in patched.driver])
    new_outputs = {}
    for name in new_registers:
        for pin, net in patched.cells[patched_registers[name]][1].items():
            if pin in OUTPUT_PINS:
                new_outputs[net] = name
    # Take a constant from a tie cell of the same kind
    for net in list(inputs):
        driver = patched.driver.get(net)
        if driver and patched.cells[driver[0]][0].startswith("TIE"):
            master = patched.cells[driver[0]][0]
            ties = sorted(pins[pin] for cell, (m, pins) in base.cells.items() if m == master for pin in pins
                          if pin in OUTPUT_PINS)
            if not ties:
                sys.exit("derive: the layout has no %s cell" % master)
            inputs[net] = (ties[0], False, "tie")
    stray = sorted(net for net in unmapped if net not in new_outputs and net not in patched.ports)
    if stray:
        sys.exit("derive: nets of the new logic have no source in the layout: " + " ".join(stray))
    wide = sorted(n for n, (_, _, verdict) in inputs.items() if verdict == "random")
    progress("%d new logic cells, %d inputs taken from the layout (%d by proof over their whole support, "
             "%d wide ones by random words)" % (len(cells), len(inputs),
                                                 sum(1 for v in inputs.values() if v[2] == "proved"), len(wide)))

    # Take a port through the layout's own input buffer
    def port_source(port):
        for cell, pin in base.loads.get(port, []):
            master, pins = base.cells[cell]
            if master.startswith("BUF") and pin == "A":
                return pins["Y"]
        return port

    edit = []
    inverters = {}

    def net_name(net):
        if net in inputs:
            base_net = inputs[net][0]
            return port_source(base_net) if base_net in base.ports else base_net
        return PREFIX + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_").replace("$", "_")

    def input_net(net):
        if net in inputs and inputs[net][1]:
            base_net = net_name(net)
            if base_net not in inverters:
                name = PREFIX + "inv_" + base_net.strip("_").replace("[", "_").replace("]", "").replace(".", "_")
                inverters[base_net] = name
                edit.append("cell %s INVx1_ASAP7_75t_R" % name)
                edit.append("connect %s A %s" % (name, base_net))
                edit.append("connect %s Y %s_n" % (name, name))
            return inverters[base_net] + "_n"
        if net in patched.ports and net not in inputs:
            return port_source(net) if net in base.loads else "port:" + net
        return net_name(net)

    # New registers: scan flops beside a sibling, synchronizer cells on a sibling's clock net
    for name in new_registers:
        cell = patched_registers[name]
        master, pins = patched.cells[cell]
        if place_of(SIBLINGS, name):
            sibling = base_registers[place_of(SIBLINGS, name)]
            edit.append("flop %s %s %s" % (cell, sibling, net_name(pins["QN"])))
        else:
            sibling = base_registers[place_of(CLOCKED_LIKE, name)]
            edit.append("cell %s %s" % (cell, master))
            edit.append("connect %s CLK %s" % (cell, base.cells[sibling][1]["CLK"]))
        for pin, net in sorted(pins.items()):
            if pin in SKIPPED_PINS:
                continue
            edit.append("connect %s %s %s" % (cell, pin, net_name(net) if pin in OUTPUT_PINS else input_net(net)))

    for cell in order:
        master, pins = cells[cell]
        name = PREFIX + cell.strip("_")
        edit.append("cell %s %s" % (name, master))
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                edit.append("connect %s %s %s" % (name, pin, net_name(net)))
            else:
                edit.append("connect %s %s %s" % (name, pin, input_net(net)))
    for _, base_cell, pin, net in changed:
        edit.append("connect %s %s %s" % (base_cell, pin, input_net(net)))

    # Remove the old logic that nothing reads once the registers take their new nets
    used = {net_name(net) for net in inputs}
    loads = {net: [(c, p) for c, p in terminals if p not in OUTPUT_PINS] for net, terminals in base.loads.items()}
    stack = []
    for _, base_cell, pin, _ in changed:
        old = base.cells[base_cell][1][pin]
        loads[old] = [(c, p) for c, p in loads[old] if (c, p) != (base_cell, pin)]
        stack.append(old)
    removed = []
    while stack:
        net = stack.pop()
        if loads.get(net) or net in used or net in base.ports or net not in base.driver:
            continue
        cell, _ = base.driver[net]
        master, pins = base.cells[cell]
        if master.startswith(SEQUENTIAL) or master.startswith("TIE") or cell in removed:
            continue
        removed.append(cell)
        for pin, input_net_name in pins.items():
            if pin not in OUTPUT_PINS:
                loads[input_net_name] = [(c, p) for c, p in loads.get(input_net_name, []) if c != cell]
                stack.append(input_net_name)
    for cell in removed:
        edit.append("remove %s" % cell)
    progress("old next-state cells removed: %d" % len(removed))

    with open(arguments.output, "w") as handle:
        handle.write("# Edit of the %s, generated by %s from %s and %s\n" %
                     (TITLE, SCRIPT, os.path.basename(arguments.base), os.path.basename(arguments.patched)))
        for net in wide:
            handle.write("# %s taken as layout net %s on random words only (support too wide to enumerate)\n" %
                         (net, inputs[net][0]))
        handle.write("\n".join(edit) + "\n")
    count = sum(1 for line in edit if line.split()[0] in ("cell", "flop"))
    progress("%d cells added and %d removed, %d register inputs changed, in %s" %
             (count, len(removed), len(changed), arguments.output))


if __name__ == "__main__":
    main()
