#!/usr/bin/env python3
"""Join the routing of a scratch session to the layout that it started from.

The scratch session held the start layout's wires as special wiring and routed only the
nets that the ECO adds or lets make way. The joined DEF takes the placed DEF's header,
special nets and every other net as they were, and the scratch DEF's components, vias
and the entries of the nets that it routed as ordinary nets.
"""
import argparse
import re
import sys


def read_lines(path):
    with open(path) as text:
        return text.read().split("\n")


def section(lines, name):
    begin = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if begin is None or end is None or end < begin:
        sys.exit(f"no {name} section")
    return begin, end


def net_entries(lines, begin, end):
    entries = {}
    order = []
    current = None
    for line in lines[begin + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"net {current} twice")
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"unparsed line in NETS: {line}")
        entries[current].append(line)
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    placed = read_lines(args.placed)
    routed = read_lines(args.routed)

    placed_nets = section(placed, "NETS")
    routed_nets = section(routed, "NETS")
    placed_entries, order = net_entries(placed, *placed_nets)
    routed_entries, _ = net_entries(routed, *routed_nets)

    # the scratch layout lists every held net among its special nets, and again among the
    # nets with its connections alone
    routed_special = section(routed, "SPECIALNETS")
    held = set()
    for line in routed[routed_special[0] + 1:routed_special[1]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and match.group(1) in placed_entries:
            held.add(match.group(1))
    if set(routed_entries) != set(placed_entries):
        sys.exit("the scratch route and the placed layout have other nets")
    routed_names = [name for name in routed_entries if name not in held]
    for name in routed_names:
        placed_entries[name] = routed_entries[name]

    placed_components = section(placed, "COMPONENTS")
    routed_components = section(routed, "COMPONENTS")
    placed_vias = section(placed, "VIAS")
    routed_vias = section(routed, "VIAS")
    placed_via_text = "\n".join(placed[placed_vias[0] + 1:placed_vias[1]])
    routed_via_text = "\n".join(routed[routed_vias[0] + 1:routed_vias[1]])
    if placed_via_text != routed_via_text:
        sys.exit("the scratch route defined other vias")

    out = placed[:placed_components[0]]
    out += routed[routed_components[0]:routed_components[1] + 1]
    out += placed[placed_components[1] + 1:placed_nets[0]]
    out.append(f"NETS {len(order)} ;")
    for name in order:
        out += placed_entries[name]
    out += placed[placed_nets[1]:]
    with open(args.output, "w") as text:
        text.write("\n".join(out))
    print(f"joined {len(routed_names)} routed nets with {len(held)} held ones, components from the scratch route")


if __name__ == "__main__":
    main()
