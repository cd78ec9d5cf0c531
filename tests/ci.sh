#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$log_dir/$name.log"
        echo "ci: $name FAILED in $((SECONDS - started)) s, log $log_dir/$name.log"
    fi
}

# Check that the installed tools are there, since a missing one must fail
step tools bash -c 'for tool in signoff verilator openroad yosys python3; do command -v $tool || { echo "missing: $tool"; exit 1; }; done && make tools-present'

# Reference model against a plain search
step model python3 model/pme_model.py check

# Locked limits, design description, testbench, coverage and mutants
step function signoff run signoff/pme_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$log_dir/signoff-function"

# Four-state reset check and its self-test
step xprop make xprop xprop-selftest

# Slice through global placement, with its own checks on constraints, macros and supplies
step place-slice make place-slice

# Placed slice netlist against the RTL
step equivalence-slice make equivalence-slice-placed

# Floorplan and scan targets, and the check's own self-test
step floorplan-slice make check-floorplan-slice check-floorplan-selftest

# Scan shift through every chain of the placed slice, and the check's own self-test
step scan-slice make scan-shift-slice scan-shift-selftest

# Constraints and taps at every level
step early-slice signoff run signoff/pme_slice.toml -j "$jobs" --early build/pme_slice/place.def --out "$log_dir/signoff-early-slice"
step early-top bash -c "make synth-top && signoff run signoff/pme_top.toml -j $jobs --early build/pme_top/synth.v --out $log_dir/signoff-early-top"

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
