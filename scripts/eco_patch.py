#!/usr/bin/env python3
"""Functional patch for an ECO: the fan-in cones of the registers whose next state changed.

Takes the released synthesized netlist, the one synthesized from the patched RTL and the
list of registers whose data differ between them. Registers, macros and ports keep their
names between the two netlists, gate and net names do not. The patched netlist's cones of
those registers' data pins are written out as the cells to add, with each leaf named by the
register, macro, port or RTL-instantiated cell that drives it, and the released netlist is written again with the
cones in place, so that it can be proved equal to the patched one.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
SIZE = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_(L|R|SL|SRAM)$")
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
GENERATED = re.compile(r"^_\d+_$")


def base_name(master):
    return SIZE.sub("", master)


class Netlist:
    def __init__(self, path, directions):
        self.design = netlist.read_verilog(path)
        self.directions = directions
        self.drivers = {}
        for inst, pins in self.design.pins.items():
            master = self.design.masters[inst]
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
        self.inputs = {port for port, (direction, _) in self.design.ports.items() if direction == "INPUT"}
        self.kept = set()

    def is_input(self, inst, pin):
        return self.directions[self.design.masters[inst]].get(pin) == "INPUT"

    def leaf(self, net):
        """The register, macro, named cell, port or constant behind a net, or None for a gate's output."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        ports = sorted(port for port in self.design.net_ports.get(net, []) if port in self.inputs)
        if ports:
            return ("port", ports[0])
        if net not in self.drivers:
            sys.exit(f"eco_patch: net {net} has no driver")
        inst, pin = self.drivers[net]
        if STATE.match(self.design.masters[inst]) or inst in self.kept:
            return ("pin", inst, pin)
        return None

    def cone(self, net, cells):
        """The gates behind a net, tie cells included, up to registers, macros and ports."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            inst, _ = self.drivers[net]
            if inst in cells:
                continue
            cells.add(inst)
            stack += [source for pin, source in self.design.pins[inst].items() if self.is_input(inst, pin)]
        return cells

    def source_net(self, leaf):
        """This netlist's net for a leaf of the other netlist."""
        if leaf[0] == "const":
            return f"1'b{leaf[1]}"
        if leaf[0] == "port":
            return self.design.ports[leaf[1]][1]
        _, inst, pin = leaf
        if inst not in self.design.pins or pin not in self.design.pins[inst]:
            sys.exit(f"eco_patch: {inst}/{pin} is missing in the released netlist")
        return self.design.pins[inst][pin]


def verilog_name(name, ports):
    if PLAIN.match(name) or name in ports or name.startswith("1'b"):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--changed", required=True, help="one register and pin a line")
    parser.add_argument("--patch", required=True, help="cells and connections to add, as Tcl lists")
    parser.add_argument("--netlist", required=True, help="the released netlist with the cones in place")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    directions = netlist.read_pin_directions(netlist.default_lefs())
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    # cells that the RTL instantiates keep their names, and their outputs are leaves too
    for inst, master in patched.design.masters.items():
        if not GENERATED.match(inst) and base_name(released.design.masters.get(inst, "")) == base_name(master):
            patched.kept.add(inst)
            released.kept.add(inst)

    with open(args.changed) as text:
        changed = [tuple(line.split()) for line in text if line.strip()]
    if not changed:
        sys.exit("eco_patch: no changed register listed")
    for inst, pin in changed:
        for side in (released, patched):
            if pin not in side.design.pins.get(inst, {}):
                sys.exit(f"eco_patch: {inst}/{pin} is missing in a netlist")
        if released.design.masters[inst] != patched.design.masters[inst]:
            sys.exit(f"eco_patch: {inst} is a {released.design.masters[inst]} in the released netlist "
                     f"and a {patched.design.masters[inst]} in the patched one")

    cells = set()
    for inst, pin in changed:
        patched.cone(patched.design.pins[inst][pin], cells)
    released_cells = set()
    for inst, pin in changed:
        released.cone(released.design.pins[inst][pin], released_cells)

    # new nets inside the cones, leaves on the layout's own pins
    net_names = {}
    leaves = {}

    def reference(net):
        leaf = patched.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
            if leaf[0] == "const":
                return f"const {leaf[1]}"
            return " ".join([leaf[0]] + ["{" + part + "}" for part in leaf[1:]])
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return f"net {net_names[net]}"

    cell_names = {inst: args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", inst) for inst in cells}
    lines = []
    for inst in sorted(cells):
        connections = [f"{pin} {{{reference(net)}}}" for pin, net in sorted(patched.design.pins[inst].items())]
        lines.append(f"cell {cell_names[inst]} {patched.design.masters[inst]} {{{' '.join(connections)}}}")
    for inst, pin in changed:
        lines.append(f"end {{{inst}}} {pin} {{{reference(patched.design.pins[inst][pin])}}}")
    with open(args.patch, "w") as output:
        output.write("\n".join(lines) + "\n")

    # released netlist with the cones in place
    ports = released.design.ports

    def released_net(net):
        if net in net_names:
            return net_names[net]
        return released.source_net(leaves[net])

    with open(args.released) as text:
        source = text.read()
    for inst, pin in changed:
        pattern = re.compile(r"(\s" + re.escape("\\" + inst) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^)]*)\)", re.S)
        new_net = verilog_name(released_net(patched.design.pins[inst][pin]), ports)
        source, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({new_net})", source, count=1)
        if count != 1:
            sys.exit(f"eco_patch: {inst}/{pin} not found in the text of {args.released}")
    # wires ahead of their first use, cells at the end
    declared = "".join(f"  wire {name};\n" for name in sorted(net_names.values()))
    position = source.index("\n  wire ") + 1
    source = source[:position] + declared + source[position:]
    added = []
    for inst in sorted(cells):
        connections = [f".{pin}({verilog_name(released_net(net), ports)})"
                       for pin, net in sorted(patched.design.pins[inst].items())]
        added.append(f"  {patched.design.masters[inst]} {cell_names[inst]} ({', '.join(connections)});")
    position = source.rindex("endmodule")
    source = source[:position] + "\n".join(added) + "\n" + source[position:]
    with open(args.netlist, "w") as output:
        output.write(source)

    counts = {}
    for inst in cells:
        counts[base_name(patched.design.masters[inst])] = counts.get(base_name(patched.design.masters[inst]), 0) + 1
    with open(args.report, "w") as report:
        report.write(f"changed registers: {len(changed)}\n")
        for inst, pin in changed:
            report.write(f"  {inst} {pin}\n")
        report.write(f"cone cells to add: {len(cells)}, new nets: {len(net_names)}, leaves: {len(set(leaves.values()))}\n")
        for cell, count in sorted(counts.items()):
            report.write(f"  {cell} {count}\n")
        report.write(f"released cells in the same cones: {len(released_cells)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
