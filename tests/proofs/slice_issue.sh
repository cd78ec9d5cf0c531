#!/usr/bin/env bash
# Slice issue proof
set -uo pipefail
cd "$(dirname "$0")/../.."

# Patch, work folder and limits
mutant_patch=${1:-tests/proofs/slice_issue_100.patch}
work_dir=${2:-build/verif/proof-slice-issue}
time_limit_s=${PROOF_TIMEOUT_S:-600}
search_limit_s=${PROOF_SEARCH_TIMEOUT_S:-900}
search_cycle=${PROOF_SEARCH_CYCLE:-9}
scan_free=${PROOF_SCAN_FREE:-0}
jobs=${PROOF_JOBS:-4}
context=tests/proofs/slice_issue_context.sv
clock_gate_model=tb/models/ICGx1_ASAP7_75t_L.sv
macro_model=tb/models/fakeram_256x128.sv
description=designs/pme_slice.json
parts=(part1 part2 part3 part4 part5 part6)

# End with status 2, which no target takes as a pass
no_answer() {
    echo "slice-issue: NO ANSWER, $*"
    exit 2
}

# Check the tools and inputs
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout python3; do
    command -v "$tool" > /dev/null || no_answer "missing tool $tool"
done
for file in "$mutant_patch" "$context" "$clock_gate_model" "$macro_model" "$description"; do
    [ -f "$file" ] || no_answer "missing file $file"
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || no_answer "PROOF_JOBS must be 1 to 4, not $jobs"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description") \
    || no_answer "no source list in $description"
for file in $sources; do
    [ -f "$file" ] || no_answer "missing file $file"
done
for file in rtl/pme_slice.sv rtl/pme_slice_issue.sv rtl/pme_sram.sv; do
    [[ " $sources " == *" $file "* ]] || no_answer "$file is not among the slice's sources"
done

# Check the models that the proof stands in for
# The search holds rd_out while ce_in is low, as the testbench's model does.
grep -q 'enable_latched = ENA | SE' "$clock_gate_model" \
    || no_answer "the clock gate model no longer opens on ENA | SE"
[ "$(grep -c 'rd_out <=' "$macro_model")" -eq 1 ] && grep -q 'if (ce_in) begin' "$macro_model" \
    && ! grep -q 'else' "$macro_model" \
    || no_answer "the macro model no longer updates rd_out on ce_in alone"

# Build the patched issue stage
rm -rf "$work_dir"
mkdir -p "$work_dir/mutant/rtl" "$work_dir/src"
cp rtl/pme_slice_issue.sv "$work_dir/mutant/rtl/"
echo "slice-issue: applying $mutant_patch to a copy of rtl/pme_slice_issue.sv"
patch -p1 -d "$work_dir/mutant" --no-backup-if-mismatch --forward --silent < "$mutant_patch" \
    || no_answer "$mutant_patch does not apply to rtl/pme_slice_issue.sv"
sed 's/^module pme_slice_issue (/module pme_slice_issue_mutant (/' "$work_dir/mutant/rtl/pme_slice_issue.sv" \
    > "$work_dir/src/pme_slice_issue_mutant.sv"
grep -q '^module pme_slice_issue_mutant (' "$work_dir/src/pme_slice_issue_mutant.sv" \
    || no_answer "the issue module could not be renamed"

# Read each clock gate as an enable on its storage
# The engine steps once a clock cycle and cannot follow a gated clock. Each register on a
# gated clock takes its gate's enable pins instead, which is what the gate model does at a
# rising edge.
proof_sources=()
for file in $sources; do
    name=$(basename "$file")
    awk '$1 == "pme_clock_gate" { gate = $2 }
         gate != "" && $1 == ".clk" { clock = $0; gsub(/.*\(|\).*/, "", clock) }
         gate != "" && $1 == ".gated_clk" { net = $0; gsub(/.*\(|\).*/, "", net); print gate, clock, net; gate = "" }' \
        "$file" > "$work_dir/src/$name.gates"
    cp "$file" "$work_dir/src/$name"
    while read -r gate clock net; do
        sed -i "s/always_ff @(posedge $net) begin/always_ff @(posedge $clock) if ($gate.enable | $gate.test_enable) begin/" \
            "$work_dir/src/$name"
        grep -q "posedge $clock) if ($gate.enable" "$work_dir/src/$name" \
            || no_answer "the storage on $net in $file was not found"
    done < "$work_dir/src/$name.gates"
    if grep -Eo 'posedge [A-Za-z_]+' "$work_dir/src/$name" | grep -Evq '^posedge (clk|clk_core)$'; then
        no_answer "$file keeps a register on a gated clock"
    fi
    proof_sources+=("$PWD/$work_dir/src/$name")
done
echo "slice-issue: $(cat "$work_dir"/src/*.gates | wc -l) clock gates read as enables"

# Build the slice that holds the patched issue stage
# The context's own fakeram_256x128 stands in for the macros of both slices.
sed -e 's/^module pme_slice #(/module pme_slice_mutant #(/' \
    -e 's/^\( *\)pme_slice_issue u_issue (/\1pme_slice_issue_mutant u_issue (/' \
    "$work_dir/src/pme_slice.sv" > "$work_dir/src/pme_slice_mutant.sv"
grep -q '^module pme_slice_mutant #(' "$work_dir/src/pme_slice_mutant.sv" \
    && grep -q 'pme_slice_issue_mutant u_issue (' "$work_dir/src/pme_slice_mutant.sv" \
    || no_answer "the slice module could not be renamed"
proof_sources+=("$PWD/$work_dir/src/pme_slice_mutant.sv" "$PWD/$work_dir/src/pme_slice_issue_mutant.sv"
                "$PWD/$clock_gate_model" "$PWD/$context")

# Write the tasks
# Each part is proved by induction over one cycle. The search keeps the macros' contents and
# checks the outputs in one cycle only, since a longer reset at the start moves a difference
# from any earlier cycle to that one.
names=""
for file in "${proof_sources[@]}"; do names+=" $(basename "$file")"; done
{
    printf '[tasks]\n'
    for part in "${parts[@]}"; do printf '%s proof\n' "$part"; done
    printf 'all proof\nsearch\n\n'
    printf '[options]\n'
    printf 'proof: mode prove\nproof: depth 1\n'
    printf 'search: mode bmc\nsearch: depth %s\nsearch: skip %s\n' "$((search_cycle + 1))" "$search_cycle"
    printf 'proof: timeout %s\nsearch: timeout %s\n\n' "$time_limit_s" "$search_limit_s"
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\n'
    for number in 1 2 3 4 5 6; do
        printf 'part%s: read_slang -G Part=%s -G ScanFree=%s --top slice_issue_context%s\n' \
            "$number" "$number" "$scan_free" "$names"
    done
    printf 'all: read_slang -G Part=0 -G ScanFree=%s --top slice_issue_context%s\n' "$scan_free" "$names"
    printf 'search: read_slang -G Part=7 -G Memory=1 -G ScanFree=%s --top slice_issue_context%s\n' \
        "$scan_free" "$names"
    printf 'prep -top slice_issue_context\nsetundef -zero -init\n\n'
    printf '[files]\n'
    printf '%s\n' "${proof_sources[@]}"
} > "$work_dir/slice_issue.sby"

# Report one task's status
task_status() {
    local status_file=$work_dir/slice_issue_$1/status
    if [ -f "$status_file" ]; then awk '{print $1; exit}' "$status_file"; else echo MISSING; fi
}

# Prove the six parts, as many at a time as there are jobs
echo "slice-issue: proving six parts by induction, $jobs at a time, limit $time_limit_s s each"
started=$SECONDS
for ((first = 0; first < ${#parts[@]}; first += jobs)); do
    batch=("${parts[@]:first:jobs}")
    timeout $((time_limit_s + 60)) sby -j "$jobs" -f "$work_dir/slice_issue.sby" "${batch[@]}" \
        >> "$work_dir/prove.log" 2>&1
done
proved=0
for part in "${parts[@]}"; do
    status=$(task_status "$part")
    echo "slice-issue: $part $status"
    [ "$status" = PASS ] && proved=$((proved + 1))
done
if [ "$proved" -eq 6 ]; then
    echo "slice-issue: PROVED in $((SECONDS - started)) s, the patched slice drives every output as rtl/pme_slice.sv does"
    exit 0
fi

# Search from reset for an output that differs, which ends with status 1
echo "slice-issue: $proved of 6 parts proved, searching cycle $search_cycle from reset for a difference, limit $search_limit_s s"
timeout $((search_limit_s + 60)) sby -f "$work_dir/slice_issue.sby" search > "$work_dir/search.log" 2>&1
status=$(task_status search)
case $status in
    FAIL)
        grep -m 1 'Assert failed' "$work_dir/search.log" | sed 's/^.*Assert failed/slice-issue: assert failed/'
        echo "slice-issue: COUNTEREXAMPLE after $((SECONDS - started)) s, trace in $work_dir/slice_issue_search/engine_0/trace.vcd"
        exit 1
        ;;
    PASS)
        no_answer "no difference in cycle $search_cycle, and $((6 - proved)) parts not proved"
        ;;
    *)
        no_answer "search status $status after $((SECONDS - started)) s, see $work_dir/search.log"
        ;;
esac
