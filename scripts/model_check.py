#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
PINS = (
    ("pair", ["pair0_valid", "pair0_data[0]", "pair3_data[147]", "pair0_ready", "pair3_ready"]),
    ("import", ["import_valid", "import_data[74]", "import_data[265]", "import_ready"]),
    ("drain", ["drain_ready", "drain_valid", "drain_data[0]", "drain_data[265]"]),
    ("AHB", ["ahb_hsel", "ahb_haddr[2]", "ahb_hwdata[0]", "ahb_hreadyout", "ahb_hrdata[0]"]),
    ("test", ["test_scan_en", "test_scan_in[0]", "test_scan_in[31]", "test_bist_done", "test_bist_fail"]),
)
OUTPUT_LOAD_FF = 5.0

# the models leave out the setup uncertainty and the late derate of their clock-to-output
# arcs, which the top adds as it times the block like any cell
SETUP_UNCERTAINTY_PS = 21.0
LATE_DERATE = 1.05

parser = argparse.ArgumentParser(description="setup and clock-to-output of the timing models against the routed design")
parser.add_argument("--views", default="build/facc/views")
parser.add_argument("--def", dest="layout", default="build/facc/final/facc.def")
parser.add_argument("--spef", default="build/facc/final/facc.spef")
parser.add_argument("--work", default="build/facc/views_work/model_check")
parser.add_argument("--output", default="", help="the table, in reStructuredText")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
parser.add_argument("--jobs", type=int, default=3, help="sessions side by side")
args = parser.parse_args()


def fail(message):
    print(f"model check: FAIL, {message}")
    sys.exit(1)


# liberty reading
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value, None))
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    items.append((name, values, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, values, None))
            else:
                position += 1
        return items

    return group()


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def table(body, templates):
    entries = {name: values for name, values, _ in body}
    rows = numbers(entries.get("values", []))
    first = numbers(entries["index_1"]) if "index_1" in entries else templates.get("index_1", [])
    second = numbers(entries["index_2"]) if "index_2" in entries else templates.get("index_2", [])
    return first, second, rows


def interpolate(axis, value):
    if len(axis) < 2:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    share = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


def lookup(entry, first_value, second_value):
    first, second, rows = entry
    if not first and not second:
        return rows[0]
    if not second:
        low, high, share = interpolate(first, first_value)
        return rows[low] + share * (rows[high] - rows[low])
    columns = len(second)
    low, high, share = interpolate(first, first_value)
    left, right, part = interpolate(second, second_value)
    at = lambda row, column: rows[row * columns + column]
    bottom = at(low, left) + part * (at(low, right) - at(low, left))
    top = at(high, left) + part * (at(high, right) - at(high, left))
    return bottom + share * (top - bottom)


def read_model(path):
    with open(path) as stream:
        groups = parse_groups(stream.read())
    library = next(body for name, _, body in groups if name == "library")
    templates = {}
    for name, values, body in library:
        if name.endswith("_template") and body is not None:
            variables = {key: value for key, value, inner in body if inner is None and isinstance(value, str)}
            indexes = {key: numbers(value) for key, value, inner in body if key.startswith("index_")}
            templates[values[0]] = {"variables": variables, **indexes}
    cell = next(body for name, _, body in library if name == "cell")
    arcs = {}

    def pins(items):
        for name, values, body in items:
            if name == "bus":
                yield from pins(body)
            elif name == "pin":
                for pin in values:
                    yield pin, body

    for pin, body in pins(cell):
        for name, _, timing in body:
            if name != "timing":
                continue
            attributes = {key: value for key, value, inner in timing if inner is None and isinstance(value, str)}
            kind = attributes.get("timing_type", "combinational")
            # early times stand in the groups with an sdf_cond
            early = "sdf_cond" in attributes
            tables = {}
            for key, values, inner in timing:
                if inner is not None:
                    template = templates.get(values[0], {}) if values else {}
                    tables[key] = (table(inner, template), template.get("variables", {}))
            arcs.setdefault(pin, []).append((attributes.get("related_pin"), kind, early, tables))
    capacitance = {}
    for pin, body in pins(cell):
        for name, value, inner in body:
            if name == "capacitance" and inner is None:
                capacitance[pin] = float(value)
    return arcs, capacitance


def axis_value(variable, data_slew, clock_slew, load):
    if "capacitance" in variable:
        return load
    if variable == "constrained_pin_transition":
        return data_slew
    return clock_slew


def model_value(model, pin, clock, direction, data_slew, clock_slew):
    """The largest setup or late clock-to-output figure of the pin's arcs at the routed slews and load."""
    arcs, capacitance = model
    wanted = "setup_rising" if direction == "input" else "rising_edge"
    keys = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")
    load = OUTPUT_LOAD_FF + capacitance.get(pin, 0.0)
    found = []
    for related, kind, early, tables in arcs.get(pin, []):
        if related != clock or kind != wanted or early:
            continue
        for key in keys:
            if key in tables:
                entry, variables = tables[key]
                first = axis_value(variables.get("variable_1", ""), data_slew, clock_slew, load)
                second = axis_value(variables.get("variable_2", ""), data_slew, clock_slew, load)
                found.append(lookup(entry, first, second))
    return max(found) if found else None


# routed design, one corner a session
def routed(corner, names):
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, f"routed_{corner}.txt")
    log = os.path.join(args.work, f"routed_{corner}.log")
    environment = dict(os.environ, MODEL_CORNER=corner, MODEL_DEF=args.layout, MODEL_SPEF=args.spef,
                       MODEL_PINS=" ".join(names), MODEL_REPORT=report)
    environment.setdefault("BUILD_DIR", "build/facc")
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    here = os.path.dirname(os.path.abspath(__file__))
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                               os.path.join(here, "model_check.tcl")], stdout=stream, stderr=subprocess.STDOUT,
                              env=environment).returncode
    if code != 0 or not os.path.isfile(report):
        fail(f"the {corner} session stopped, see {log}")
    with open(report) as stream:
        text = stream.read()
    arrivals = dict(re.findall(r"^MODEL arrival (\S+) (\S+)", text, re.M))
    figures = {}
    for block in text.split("MODEL pin ")[1:]:
        head, body = block.split("\n", 1)
        name, direction = head.split()
        found = [section_figure(section, name, direction) for section in body.split("Startpoint:")[1:]]
        found = [figure for figure in found if figure]
        figures[name] = min(found, key=lambda figure: figure["slack"]) if found else None
    return figures, {clock: float(value) for clock, value in arrivals.items()}


def points(section):
    """Rows of a path report that end at a pin or port: (slew, time, name, kind)."""
    rows = []
    for line in section.splitlines():
        match = re.match(r"^([\s\d.-]+?)\s+[v^]\s+(\S+) \(([^)]*)\)\s*$", line)
        if match:
            values = [float(word) for word in match.group(1).split()]
            slew = values[-3] if len(values) >= 3 else None
            rows.append((slew, values[-1], match.group(2), match.group(3)))
    return rows


def section_figure(section, name, direction):
    """Setup from the clock pin for an input, clock to output for an output, counted from the clock port."""
    group = re.search(r"^Path Group: (\S+)", section, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", section, re.M)
    edges = re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)", section, re.M)
    if not group or not slack or len(edges) != 2 or group.group(1) != edges[0][1]:
        return None
    clock = group.group(1)
    rows = points(section)
    clock_rows = [row for row in rows if row[2] == clock and row[3] == "in"]
    data_rows = [row for row in rows if row[2] == name]
    if len(clock_rows) != 2 or not data_rows:
        return None
    launch_edge, capture_edge = (float(time) for time, _ in edges)
    if direction == "input":
        clock_slew, clock_time = clock_rows[1][0], clock_rows[1][1]
        value = clock_time - data_rows[0][1] - float(slack.group(1))
        data_slew = data_rows[0][0]
    else:
        clock_slew, clock_time = clock_rows[0][0], clock_rows[0][1]
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", section, re.M)
        value = float(arrival.group(1)) - clock_time
        data_slew = None
    return {"direction": direction, "clock": clock, "value": value, "slack": float(slack.group(1)),
            "data_slew": data_slew, "clock_slew": clock_slew, "clock_driver": clock_time - (capture_edge if direction == "input" else launch_edge)}


names = [name for _, group in PINS for name in group]
for corner in args.corners:
    if not os.path.isfile(os.path.join(args.views, f"facc_{corner}.lib")):
        fail(f"no model facc_{corner}.lib in {args.views}")
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    sessions = dict(zip(args.corners, pool.map(lambda corner: routed(corner, names), args.corners)))

rows = []
for corner in args.corners:
    model = read_model(os.path.join(args.views, f"facc_{corner}.lib"))
    figures, arrivals = sessions[corner]
    for clock, value in sorted(arrivals.items()):
        print(f"model check: {corner} mean arrival of {clock} at its registers {value:.1f} ps")
    for interface, group in PINS:
        for name in group:
            figure = figures.get(name)
            if figure is None:
                rows.append((corner, interface, name, "", "", None, None))
                continue
            kind = "setup" if figure["direction"] == "input" else "clock to output"
            model_figure = model_value(model, name, figure["clock"], figure["direction"], figure["data_slew"],
                                       figure["clock_slew"])
            rows.append((corner, interface, name, kind, figure["clock"], model_figure, figure["value"]))

missing = [f"{corner} {name}" for corner, _, name, _, _, model, value in rows if model is None or value is None]
if missing:
    fail(f"no figure for {', '.join(missing)}")


# tables
def as_read(kind, model):
    return model + SETUP_UNCERTAINTY_PS if kind == "setup" else model * LATE_DERATE


def list_table(heading, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [heading] + body:
        lines.append("   * - " + "\n     - ".join(cells))
    return "\n".join(lines) + "\n"


by_pin = {}
for corner, interface, name, kind, clock, model, value in rows:
    by_pin.setdefault((interface, name, kind, clock), {})[corner] = (model, value)
heading = ["interface", "pin", "figure", "clock"] + [f"{corner} model / routed (ps)" for corner in args.corners]
body = []
for (interface, name, kind, clock), figures in by_pin.items():
    cells = [f"{figures[corner][0]:.1f} / {figures[corner][1]:.1f}" for corner in args.corners]
    body.append([interface, f"``{name}``", kind, clock] + cells)
comparison = list_table(heading, body)

heading = ["corner", "figure", "arcs", "model less routed (ps)", "as the top reads the model, less routed (ps)"]
body = []
for corner in args.corners:
    for kind in ("setup", "clock to output"):
        chosen = [(model, value) for row_corner, _, _, row_kind, _, model, value in rows
                  if row_corner == corner and row_kind == kind]
        raw = [model - value for model, value in chosen]
        read = [as_read(kind, model) - value for model, value in chosen]
        body.append([corner, kind, str(len(chosen)), f"{min(raw):+.1f} to {max(raw):+.1f}",
                     f"{min(read):+.1f} to {max(read):+.1f}"])
summary = list_table(heading, body)

arrival_heading = ["clock"] + list(args.corners)
arrival_body = []
for clock in ("clk_core", "clk_fabric"):
    arrival_body.append([f"``{clock}``"] + [f"{sessions[corner][1][clock]:.1f}" for corner in args.corners])
arrivals = list_table(arrival_heading, arrival_body)

text = "\n".join((comparison, summary, arrivals))
if args.output:
    with open(args.output, "w") as stream:
        stream.write(text)
print(text)
worst = max(abs(as_read(kind, model) - value) for _, _, _, kind, _, model, value in rows)
print(f"model check: {len(rows)} arcs compared, largest difference {worst:.1f} ps as the top reads the models")
