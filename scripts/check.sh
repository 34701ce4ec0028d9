#!/usr/bin/env bash
# Landing checks: function, the flow at full size through detailed routing, the
# early constraint check, the routed layout's checks, equivalence and the
# floorplan rules. Every step runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
# the function checks share the cores with the flow, the layout checks have them all
function_jobs="${FUNCTION_JOBS:-4}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
listed=0
failures=()

# a step leaves its log and its exit status in the output folder
run_step() {
    local name="$1"
    shift
    local started=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
    echo $((SECONDS - started)) > "$out/$name.seconds"
}

judge_step() {
    local name="$1"
    echo "== $name ($(cat "$out/$name.seconds" 2>/dev/null || echo '?') s)"
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = "0" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif grep -q "^$name[[:space:]]" signoff/pending; then
        # a miss of the project's own check that signoff/pending lists stays visible
        # and does not stop the landing
        echo "FAIL $name, listed in signoff/pending (log in $out/$name.log)"
        tail -n 20 "$out/$name.log"
        listed=$((listed + 1))
    else
        echo "FAIL $name (log in $out/$name.log)"
        tail -n 20 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step() {
    run_step "$@"
    judge_step "$1"
}

# a signoff verdict line is required, and only PASS, OPEN or PARTIAL is taken
signoff_step() {
    local configuration="$1"
    local folder="$2"
    local jobs="$3"
    shift 3
    signoff run "signoff/$configuration.toml" --out "$out/$folder" -j "$jobs" "$@" | tee "$out/$folder.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out/$folder.txt"
}

# the function checks need no layout, so they run beside the flow and the layout's
# checks; the early check reads the placement and the macro's liberty, so it runs beside
# the rest of the flow
rm -f "$out"/*.status
run_step function signoff_step facc function "$function_jobs" --only lock,design,bench,coverage,mutants &
function_job=$!
step placement make THREADS="$threads" place macro-lib
run_step early signoff_step facc early 2 --early build/facc/place/facc.def &
early_job=$!
step flow make THREADS="$threads" route final-layout macro-lib

# the layout's checks, equivalence and the floorplan rules read the same layout and do
# not wait for the function checks
run_step layout signoff_step facc layout "$threads" --only placement,macros,grid,routing,slack &
layout_job=$!
run_step equivalence make THREADS=2 equivalence &
equivalence_job=$!
run_step floorplan make floorplan-check &
floorplan_job=$!
wait "$function_job"
judge_step function
wait "$early_job" "$layout_job" "$equivalence_job" "$floorplan_job"
for name in early layout equivalence floorplan; do
    judge_step "$name"
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "listed misses: $listed"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
