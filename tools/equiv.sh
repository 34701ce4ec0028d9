#!/bin/sh
# eqcheck of the flow's last netlist against the RTL. Only exit 0 passes: exit 2 (no answer)
# fails like a difference, because a real fault can end that way.
set -eu

build=${BUILD_DIR:-build/facc}
work=${EQUIV_DIR:-$build/equiv}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET_S:-3600}
top=facc
netlist=${EQUIV_NETLIST:-}

# last netlist of the flow
# the final stage writes one. Before it runs, the newest layout of route, cts or place is
# written out as Verilog, because those stages keep only their DEF.
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
layout=
if [ -z "$netlist" ] && [ -f "$build/final/$top.v" ]; then
    netlist=$build/final/$top.v
fi
if [ -z "$netlist" ]; then
    layout=$(ls -t "$build/route/$top.def" "$build/cts/$top.def" "$build/place/$top.def" 2>/dev/null | head -n 1)
    if [ -z "$layout" ]; then
        echo "equivalence: no netlist or layout under $build" >&2
        exit 1
    fi
    cat > "$work/write_netlist.tcl" <<EOF
source flow/config.tcl
read_lef \$tech_lef
foreach lef [concat \$cell_lefs \$macro_lefs] {
    read_lef \$lef
}
read_def $layout
write_verilog $work/in/layout.v
EOF
    openroad -no_init -no_splash -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    netlist=$work/in/layout.v
fi
echo "equivalence: netlist $netlist${layout:+ (written from $layout)}"

# libraries at ss, as in synthesis
libraries=$(tclsh <<'EOF'
source flow/config.tcl
puts [join $libs(SS) " "]
EOF
)

# reference from the rtl, without the scan outputs
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${EQUIV_DESCRIPTION:-design.json}")
library_flags=
library_list=
for library in $libraries; do
    library_flags="$library_flags --lib $library"
    library_list="$library_list${library_list:+, }'$library'"
done
"${SYNTH_TOOL:-gatesyn}" ref --top $top -G NUM_BANKS="${NUM_BANKS:-5}" $library_flags --threads "$threads" \
    --remove-port test_scan_out --findings "$work/out/findings.txt" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# a netlist in place of the rtl, for a layout change that must keep an earlier release's
# logic; the reference run above still gives the macros' boxes
reference=${EQUIV_REFERENCE:-}

# netlist copy without the scan outputs
# the chains end on buffers into test_scan_out, which the rtl ties low. The port is removed
# and its bits are kept as inner wires. Taps, fill and decaps have no pins and are dropped.
strip_scan_outputs() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = text[:header_end]
header = re.sub(r",\s*test_scan_out\b", "", header)
header = re.sub(r"\btest_scan_out\s*,\s*", "", header)
body = text[header_end:]
body = re.sub(r"\n\s*\S+\s+\S+\s*\(\s*\);", "", body)
body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?test_scan_out\s*;", r"wire \1test_scan_out;", body, count=1)
if count != 1:
    sys.exit("equivalence: no test_scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF
}
strip_scan_outputs "$netlist" "$work/in/net.v"
if [ -n "$reference" ]; then
    echo "equivalence: reference netlist $reference"
    strip_scan_outputs "$reference" "$work/in/ref.v"
fi

# hints from the synthesis stages, which relate the rtl to a netlist
hints="hints: ['in/stages']"
if [ -n "$reference" ]; then
    hints=
else
    cp -rl "$build/synth/stages" "$work/in/stages" 2>/dev/null || cp -r "$build/synth/stages" "$work/in/stages"
fi

# job
# two asynchronous clocks, so the pulse and crossing guards are off. The scan enable and the
# test strap are held low, which is functional mode. The reference leaves the default of its
# one-hot selects open (the x finding), so an x there may take any value. Synthesis infers the
# leaf clock gates, which stand for the enables of the rtl.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {test_scan_en: 0, test_mode: 0}
$hints
threads: $threads
budget_wall_s: $budget
report_json: out/report.json
log_file: out/log.txt
EOF

status=0
(cd -P "$work" && "${EQUIV_TOOL:-eqcheck}" --config job.yaml) > "$work/result.txt" 2>&1 || status=$?
tail -n 20 "$work/result.txt"
case $status in
    0) echo "equivalence: PASS" ;;
    2) echo "equivalence: FAIL, no answer within $budget s" ;;
    *) echo "equivalence: FAIL, exit $status" ;;
esac
exit $status
