#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores for the function checks, and for each early sign-off beside them
# The function checks outlast all the other steps together. For their first ten minutes they read
# and convert the RTL on one core per bench build, while the other steps run beside them with four
# threads or fewer each, so the whole run stays near the machine's 15 cores. The other steps also
# run at a lower priority, to leave those single-threaded stages their cores.
jobs=${CI_JOBS:-12}
side_jobs=3
side_priority=10

log_dir=build/ci
result_dir=$log_dir/results
rm -rf "$result_dir" "$log_dir"/*.log
mkdir -p "$log_dir" "$result_dir"
steps=(tools model function xprop proofs proofs-slice place-slice equivalence-slice floorplan-slice scan-slice early-slice early-top)
started_all=$SECONDS
echo "ci: $(nproc) cores, load $(cut -d ' ' -f 1-3 /proc/loadavg), function checks on $jobs"

# Run one step, keep its log and leave its verdict for the count
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "passed $((SECONDS - started))" > "$result_dir/$name"
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        echo "failed $((SECONDS - started))" > "$result_dir/$name"
        echo "ci: $name FAILED in $((SECONDS - started)) s, log $log_dir/$name.log"
    fi
}

# Fail a step whose input was not built
not_run() {
    echo "failed 0" > "$result_dir/$1"
    echo "not run because $2 failed" > "$log_dir/$1.log"
    echo "ci: $1 FAILED, not run because $2 failed"
}

# Stop every lane on an interrupt
# Each lane has a process group of its own, so the signal reaches the tools inside it as well.
lanes=()
stop_lanes() {
    trap - INT TERM
    echo "ci: interrupted, stopping the steps"
    for lane in "${lanes[@]}"; do
        kill -TERM -- "-$lane" 2> /dev/null
    done
    exit 130
}
trap stop_lanes INT TERM

# Check that the installed tools are there, since a missing one must fail
step tools bash -c 'for tool in signoff verilator openroad yosys python3; do command -v $tool || { echo "missing: $tool"; exit 1; }; done && make tools-present'

set -m

# Locked limits, design description, testbench, coverage and mutants
step function signoff run signoff/pme_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants \
    --out "$log_dir/signoff-function" < /dev/null &
lanes+=($!)

# Reference model, four-state reset check, proofs and self-tests, the top's early sign-off and the
# slice's proof, in turn
# The top's early sign-off needs the top's synthesis only, never the slice's layout.
{
    renice -n "$side_priority" -p "$BASHPID" > /dev/null
    step model python3 model/pme_model.py check
    step xprop make xprop xprop-selftest
    step proofs make proof-merge-lane proof-merge-lane-selftest kit-update-selftest
    step early-top bash -c "make synth-top && signoff run signoff/pme_top.toml -j $side_jobs --early build/pme_top/synth.v --out $log_dir/signoff-early-top"
    step proofs-slice env PROOF_JOBS="$side_jobs" PROOF_TIMEOUT_S=1200 PROOF_SEARCH_TIMEOUT_S=1800 \
        make proof-slice-issue proof-slice-issue-selftest
} < /dev/null &
lanes+=($!)

# Slice through global placement, then the four steps that read it side by side
{
    renice -n "$side_priority" -p "$BASHPID" > /dev/null
    step place-slice make place-slice
    if grep -q '^passed' "$result_dir/place-slice"; then
        step equivalence-slice make equivalence-slice-placed &
        step floorplan-slice make check-floorplan-slice check-floorplan-selftest &
        step scan-slice make scan-shift-slice scan-shift-selftest &
        step early-slice signoff run signoff/pme_slice.toml -j "$side_jobs" --early build/pme_slice/place.def \
            --out "$log_dir/signoff-early-slice" &
        wait
    else
        for name in equivalence-slice floorplan-slice scan-slice early-slice; do
            not_run "$name" place-slice
        done
    fi
} < /dev/null &
lanes+=($!)

set +m
wait

# Count the verdicts
# A step that left no verdict, because its lane crashed or was stopped, fails.
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    verdict=none
    [ -f "$result_dir/$name" ] && read -r verdict _ < "$result_dir/$name"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        [ "$verdict" = none ] && echo "ci: $name FAILED, it left no verdict"
    fi
done

# Show the end of each failed step's log
for name in "${failures[@]}"; do
    if [ -s "$log_dir/$name.log" ]; then
        echo "ci: last lines of $log_dir/$name.log"
        tail -n 40 "$log_dir/$name.log"
    fi
done

echo "ci: all steps ended in $((SECONDS - started_all)) s, load $(cut -d ' ' -f 1-3 /proc/loadavg)"
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
