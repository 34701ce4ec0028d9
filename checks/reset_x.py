#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="control outputs known after both resets, from an unknown start")
parser.add_argument("design", nargs="?", help="a netlist; the RTL of design.json when left out")
parser.add_argument("--description", default="design.json", help="the design description, for its RTL")
parser.add_argument("--work", default="build/checks/reset_x")
parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
args = parser.parse_args()

bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "facc_reset_x_tb.sv")
if args.design:
    sources = [args.design]
    what = args.design
else:
    with open(args.description) as description:
        sources = json.load(description)["files"]
    what = "RTL"
missing = [path for path in sources + args.models + [bench] if not os.path.isfile(path)]
if missing:
    print(f"reset X: FAIL, missing {' '.join(missing)}")
    sys.exit(1)

os.makedirs(args.work, exist_ok=True)
log_path = os.path.join(args.work, "sim.log")
command = shlex.split(args.simulate) + ["--top", "facc_reset_x_tb"]
if args.design:
    command.append("--gates")
command += [bench] + sources + args.models
try:
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    print(f"reset X: FAIL on {what}, the simulation ran past {args.timeout} s, see {log_path}")
    sys.exit(1)
with open(log_path) as log:
    result = re.findall(r"^RESET X RESULT (\d+) unknown of (\d+) samples", log.read(), re.M)
if run.returncode != 0 or len(result) != 1:
    print(f"reset X: FAIL on {what}, the simulation ended with code {run.returncode} and no result, see {log_path}")
    sys.exit(1)
unknown, samples = map(int, result[0])
if unknown or samples == 0:
    print(f"reset X: FAIL on {what}, a control output is unknown in {unknown} of {samples} samples, see {log_path}")
    sys.exit(1)
print(f"reset X: PASS on {what}, no control output unknown in {samples} samples after both resets")
