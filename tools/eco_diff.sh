#!/bin/sh
# Functional patch of an ECO, found and proved with eqcheck. The released and the patched
# synthesized netlists are compared with registers paired by name; the registers whose
# data differ get the patched netlist's cones (scripts/eco_patch.py), and the released
# netlist with those cones is compared again. eqcheck may stop listing differences once it
# has found some, so this repeats until the patched released netlist is proved equal.
set -eu

released=$1
patched=$2
work=$3
threads=${THREADS:-8}
rounds=4

rm -rf "$work"
mkdir -p "$work"
libraries=$(tclsh <<'EOF'
set ::env(BUILD_DIR) unused
source flow/config.tcl
puts [join [lmap library $libs(SS) {string cat ' $library '}] ", "]
EOF
)

# both netlists come from the same synthesis script, so the clock gates stand for the
# enables on both sides and the registers pair one to one
compare() {
    folder=$work/$1
    mkdir -p "$folder/in"
    cp "$2" "$folder/in/released.v"
    cp "$patched" "$folder/in/patched.v"
    cat > "$folder/job.yaml" <<EOF
input_paths: ['in/released.v', 'in/patched.v']
verilog_design1_top: 'facc'
verilog_design2_top: 'facc'
liberty_files: [$libraries]
registers: paired
clock: ['clk_core', 'clk_fabric']
control_rule: off
clock_gates: as_enables
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: log.txt
EOF
    status=0
    (cd -P "$folder" && "${EQUIV_TOOL:-eqcheck}" --config job.yaml) > "$folder/result.txt" 2>&1 || status=$?
    tail -n 1 "$folder/result.txt"
    return $status
}

# registers whose data differ, added to the list
add_differences() {
    python3 - "$1/report.json" "$work/changed.txt" <<'EOF'
import json
import os
import sys

report = json.load(open(sys.argv[1]))
differences = report["comparison"].get("differences", [])
if report["verdict"] != "NOT-EQUIVALENT" or not differences:
    sys.exit(f"eco_diff: verdict {report['verdict']} with no difference listed")
changed = set()
if os.path.exists(sys.argv[2]):
    changed = {line.strip() for line in open(sys.argv[2]) if line.strip()}
for difference in differences:
    if difference["golden"] != difference["candidate"]:
        sys.exit(f"eco_diff: {difference['golden']} is paired with {difference['candidate']}")
    register, kind = difference["golden"].rsplit(":", 1)
    if kind != "data":
        sys.exit(f"eco_diff: a change at {difference['golden']} is not a register's data")
    print(f"eco_diff: data of {register} differ")
    changed.add(f"{register} D")
with open(sys.argv[2], "w") as output:
    output.write("".join(line + "\n" for line in sorted(changed)))
EOF
}

current=$released
round=1
while [ $round -le $rounds ]; do
    status=0
    compare "round$round" "$current" || status=$?
    if [ $status -eq 0 ]; then
        if [ "$current" = "$released" ]; then
            echo "eco_diff: FAIL, the patched netlist equals the released one"
            exit 1
        fi
        echo "eco_diff: EQUIVALENT, the released netlist with the patch equals the patched netlist (round $round)"
        exit 0
    fi
    if [ $status -ne 1 ]; then
        echo "eco_diff: FAIL, exit $status in round $round"
        exit 1
    fi
    add_differences "$work/round$round"
    python3 scripts/eco_patch.py "$released" "$patched" --changed "$work/changed.txt" --patch "$work/patch.tcl" \
        --netlist "$work/released_patched.v" --report "$work/cone.txt"
    current=$work/released_patched.v
    round=$((round + 1))
done
echo "eco_diff: FAIL, not equal after $rounds rounds"
exit 1
