#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

import netlist

CORE_PERIOD_NS = 0.709
MACRO_FULL_MW = 3.0
MACRO_IDLE_MW = 0.15
# drivers that may lack wires in the report: tie cells and outputs without loads (34 on the
# final layout of the closing run). Spare cells of an inventory are left out of the count,
# because their outputs are open.
MAX_UNWIRED_DRIVERS = 100

parser = argparse.ArgumentParser(description="idle, quarter and sustained power from the testbench's windows")
parser.add_argument("netlist", help="the netlist that is simulated")
parser.add_argument("--def", dest="layout", default="", help="the layout that power is taken on")
parser.add_argument("--spef", default="", help="parasitics of the layout")
parser.add_argument("--extract", action="store_true", help="extract parasitics from the layout's wires")
parser.add_argument("--sdc", default="constraints/facc.sdc")
parser.add_argument("--bench-files", nargs="+", help="the testbench's files, if not those of the design description")
parser.add_argument("--description", default="design.json", help="the design description")
parser.add_argument("--spares", help="an ECO's spare cell inventory, whose drivers may lack wires")
parser.add_argument("--work", default="build/checks/power")
parser.add_argument("--keep", default="", help="folder that receives each run's window activity and power report")
parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
parser.add_argument("--models", nargs="+", default=[], help="cell models")
parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--idle-limit", type=float, default=15.0)
parser.add_argument("--quarter-limit", type=float, default=40.0)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
args = parser.parse_args()

TESTS = ("idle", "quarter", "sustained")


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


# the three runs go side by side, one thread each
os.environ["SIM_THREADS"] = "1"


def run(command, log_path, environment=None):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                  env=environment).returncode
    except subprocess.TimeoutExpired:
        return f"time-out after {args.timeout} s"
    except OSError as error:
        return str(error)


def read(path):
    with open(path) as log:
        return log.read()


# inputs
bench_files = args.bench_files
if not bench_files:
    with open(args.description) as description:
        bench_files = json.load(description)["bench"]["files"]
inputs = [args.netlist, args.sdc] + bench_files + args.models
inputs += [path for path in (args.layout, args.spef) if path]
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail(f"missing {' '.join(missing)}")
spares = {}
if args.spares:
    try:
        spares = netlist.read_spares(args.spares, netlist.read_verilog(args.netlist).masters)
    except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
        fail(f"spare inventory: {error}")
    print(f"power: {len(spares)} spare cells in the inventory")
os.makedirs(args.work, exist_ok=True)

macro_lib = os.path.join(args.work, "fakeregfile_128x64.lib")
source_lib = os.path.join(netlist.platform_dir(), "lib", "NLDM", "fakeregfile_128x64.lib")
here = os.path.dirname(os.path.abspath(__file__))
if subprocess.run([sys.executable, os.path.join(here, "macro_liberty.py"), source_lib, macro_lib]).returncode:
    fail("no copy of the macro's Liberty")

simulate = shlex.split(args.simulate) + ["--top", "facc_tb", "--gates"]
sources = bench_files + [args.netlist] + args.models


def window(text, test):
    start = re.findall(r"^FIGURE window_start_ns ([\d.]+)", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns ([\d.]+)", text, re.M)
    if len(start) != 1 or len(end) != 1:
        return None
    start_ps = round(float(start[0]) * 1000)
    end_ps = round(float(end[0]) * 1000)
    return start_ps, end_ps


def unwired_drivers(text):
    """Driver pins that the parasitics annotation report lists without wires, or None."""
    found = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    if not found:
        return None
    pins = found.group(2).split()
    return pins if len(pins) == int(found.group(1)) else None


def instance(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "") if "/" in pin else ""


def measure(test):
    """Simulate one run, cut its window and report its power. Returns (figures, error)."""
    full_log = os.path.join(args.work, f"{test}_full.log")
    code = run(simulate + sources + [f"+test={test}"], full_log)
    text = read(full_log)
    span = window(text, test)
    if span is None:
        return None, f"{test}: no window figures, see {full_log}"
    start_ps, end_ps = span
    if end_ps - start_ps < 100 * CORE_PERIOD_NS * 1000:
        return None, f"{test}: window of {end_ps - start_ps} ps is under 100 core cycles"
    before_end = text.split("FIGURE window_end_ns")[0]
    if "BENCH FAIL" in before_end or "ERROR" in before_end:
        return None, f"{test}: the testbench failed inside the window, see {full_log}"
    note = "" if code == 0 and "BENCH PASS" in text else f"the run failed after the window (see {full_log})"

    # the dump stops at the window end
    dump = os.path.join(args.work, f"{test}_full.vcd")
    dump_log = os.path.join(args.work, f"{test}_dump.log")
    code = run(simulate + ["--vcd", dump, "--stop-ps", str(end_ps + 1)] + sources +
               [f"+test={test}"], dump_log)
    if code != 0 or window(read(dump_log), test) != span:
        return None, f"{test}: the dumped run does not repeat the window, see {dump_log}"
    activity = os.path.join(args.work, f"{test}.vcd")
    cut = run([sys.executable, os.path.join(here, "vcd_window.py"), dump, activity, "--from-ps", str(start_ps),
               "--to-ps", str(end_ps)], os.path.join(args.work, f"{test}_window.log"))
    os.remove(dump)
    if cut != 0:
        return None, f"{test}: {read(os.path.join(args.work, f'{test}_window.log')).strip()}"

    # power at the typical corner
    environment = dict(os.environ, PLATFORM_DIR=netlist.platform_dir(), POWER_MACRO_LIB=macro_lib,
                       POWER_DEF=args.layout, POWER_NETLIST=args.netlist, POWER_SDC=args.sdc,
                       POWER_SPEF=args.spef, POWER_EXTRACT="1" if args.extract else "0", POWER_VCD=activity,
                       POWER_EXTRACTED=os.path.abspath(os.path.join(args.work, f"{test}_extracted.spef")))
    power_log = os.path.join(args.work, f"{test}_power.log")
    code = run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", os.path.join(here, "power.tcl")],
               power_log, environment)
    text = read(power_log)
    total = re.findall(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    macro = re.findall(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    annotation = re.findall(r"^unannotated\s+(\d+)", text, re.M)
    annotated = re.findall(r"^vcd\s+(\d+)", text, re.M)
    enables = re.findall(r"^POWER enable (\S+) (ren_in|wen_in) \S+ ([\d.]+) (\S+)", text, re.M)
    parasitics = re.findall(r"^POWER parasitics (\S+)", text, re.M)
    if code != 0 or len(total) != 1 or len(macro) != 1 or not annotated or not parasitics:
        return None, f"{test}: no power report, see {power_log}"
    # wires must reach the report: only tie cells, unloaded outputs and spares may lack them
    unwired = []
    exempted = 0
    if parasitics[0] != "none":
        unwired = unwired_drivers(text)
        if unwired is None:
            return None, f"{test}: no parasitics annotation report, see {power_log}"
        exempted = sum(1 for pin in unwired if instance(pin) in spares)
        counted = len(unwired) - exempted
        if counted > MAX_UNWIRED_DRIVERS:
            besides = f" besides {exempted} on spare cells" if args.spares else ""
            return None, (f"{test}: {counted} drivers without wires{besides} (limit {MAX_UNWIRED_DRIVERS}), "
                          f"see {power_log}")
    pins = int(annotated[0]) + int(annotation[0] if annotation else 0)
    coverage = 100.0 * int(annotated[0]) / pins
    if coverage < 95.0:
        return None, f"{test}: activity on {coverage:.1f}% of the pins, see {power_log}"
    if len(enables) != 40 or any(origin != "vcd" for _, _, _, origin in enables):
        return None, f"{test}: macro enables without activity from the dump, see {power_log}"

    # macros by the model, linear in the share of cycles with each enable high
    duty = {"ren_in": [], "wen_in": []}
    for _, pin, value, _ in enables:
        duty[pin].append(float(value))
    macro_mw = sum(MACRO_IDLE_MW + (MACRO_FULL_MW - MACRO_IDLE_MW) * (read_duty + write_duty) / 2
                   for read_duty, write_duty in zip(duty["ren_in"], duty["wen_in"]))
    cells_mw = (float(total[0][3]) - float(macro[0][3])) * 1000.0
    return {
        "test": test, "window_ps": [start_ps, end_ps], "cells_mw": cells_mw, "macros_mw": macro_mw,
        "read_duty": sum(duty["ren_in"]) / 20, "write_duty": sum(duty["wen_in"]) / 20,
        "parasitics": parasitics[0], "activity_pct": coverage, "note": note,
        "unwired": len(unwired), "unwired_spares": exempted,
    }, None


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(measure, TESTS))
errors = [error for _, error in results if error]
if errors:
    fail("; ".join(errors))
figures = {result["test"]: result for result, _ in results}
with open(os.path.join(args.work, "figures.json"), "w") as output:
    json.dump(figures, output, indent=2)

# window activity and reports for the hand-off
if args.keep:
    os.makedirs(args.keep, exist_ok=True)
    for test in TESTS:
        shutil.copyfile(os.path.join(args.work, f"{test}.vcd"), os.path.join(args.keep, f"{test}.vcd"))
        shutil.copyfile(os.path.join(args.work, f"{test}_power.log"), os.path.join(args.keep, f"{test}_power.txt"))
    shutil.copyfile(os.path.join(args.work, "figures.json"), os.path.join(args.keep, "figures.json"))

for test in TESTS:
    result = figures[test]
    start_ps, end_ps = result["window_ps"]
    print(f"power {test}: standard cells {result['cells_mw']:.2f} mW, macros {result['macros_mw']:.2f} mW by the model "
          f"(ren {100 * result['read_duty']:.1f}%, wen {100 * result['write_duty']:.1f}% of cycles), "
          f"window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns, parasitics {result['parasitics']}, "
          f"activity on {result['activity_pct']:.1f}% of pins")
    if result["parasitics"] != "none":
        exempted = f", {result['unwired_spares']} more on spare cells exempted" if args.spares else ""
        print(f"power {test} wires: {result['unwired'] - result['unwired_spares']} drivers without wires "
              f"(limit {MAX_UNWIRED_DRIVERS}){exempted}")
    if result["note"]:
        print(f"note: {test}: {result['note']}")

full = figures["sustained"]["cells_mw"]
verdict = True
for test, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
    share = 100.0 * figures[test]["cells_mw"] / full
    passed = share <= limit
    verdict = verdict and passed
    print(f"power {test} share: {'PASS' if passed else 'FAIL'} {share:.1f}% of sustained standard-cell power "
          f"(limit {limit:g}%)")
print(f"power: {'PASS' if verdict else 'FAIL'}")
sys.exit(0 if verdict else 1)
