#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
# buffers and inverters pass the clock on from their pin A
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

parser = argparse.ArgumentParser(description="share of flip-flops clocked through a clock gate")
parser.add_argument("design", help="structural Verilog or DEF")
parser.add_argument("--lef", action="append", help="cell LEF for pin directions (default: the platform's)")
parser.add_argument("--limit", type=float, default=92.0, help="smallest share in percent")
parser.add_argument("--list", help="write the flops without a gate to this file")
args = parser.parse_args()

try:
    directions = netlist.read_pin_directions(args.lef or netlist.default_lefs())
    design = netlist.read_design(args.design)
except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
    print(f"clock gating: FAIL, cannot read {args.design}: {error}")
    sys.exit(1)

unknown = {master for master in design.masters.values() if master not in directions}
if unknown:
    print(f"clock gating: FAIL, no LEF for {', '.join(sorted(unknown)[:5])}")
    sys.exit(1)

# clock source of each net, memoized along the path
sources = {}


def clock_source(net):
    path = []
    while net not in sources:
        path.append(net)
        driver = design.driver(net, directions)
        if driver is None:
            result = "undriven"
            break
        inst, pin = driver
        if inst == "port":
            result = f"port {pin}"
            break
        master = design.masters[inst]
        if GATE.match(master):
            result = "gate"
            break
        # tied clock pins, as on spare flops
        if TIE.match(master):
            result = "tie"
            break
        if not REPEATER.match(master) or "A" not in design.pins[inst]:
            result = f"cell {re.sub(r'_ASAP7.*', '', master)}"
            break
        net = design.pins[inst]["A"]
        if net in path:
            result = "loop"
            break
    else:
        result = sources[net]
    for visited in path:
        sources[visited] = result
    return result


flops = [inst for inst, master in design.masters.items() if FLOP.match(master)]
if not flops:
    print(f"clock gating: FAIL, no flip-flops in {args.design}")
    sys.exit(1)

roots = collections.Counter()
ungated = []
for inst in flops:
    clock = design.pins.get(inst, {}).get("CLK")
    root = clock_source(clock) if clock else "unconnected"
    roots[root] += 1
    if root != "gate":
        ungated.append(f"{inst}\t{root}")

if args.list:
    with open(args.list, "w") as listing:
        listing.write("\n".join(sorted(ungated)) + "\n")

gated = roots["gate"]
share = 100.0 * gated / len(flops)
print("flops by clock source: " + ", ".join(f"{root} {count}" for root, count in roots.most_common()))
verdict = "PASS" if share >= args.limit else "FAIL"
print(f"clock gating: {verdict} {share:.2f}% of {len(flops)} flops behind a clock gate ({gated}, limit {args.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
