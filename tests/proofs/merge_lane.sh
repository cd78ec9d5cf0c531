#!/usr/bin/env bash
# Merge lane proof
set -uo pipefail
cd "$(dirname "$0")/../.."

# Patch, work folder and limits
mutant_patch=${1:-tests/proofs/merge_lane_108.patch}
work_dir=${2:-build/verif/proof-merge-lane}
time_limit_s=${PROOF_TIMEOUT_S:-45}
search_depth=${PROOF_SEARCH_DEPTH:-12}
search_skip=${PROOF_SEARCH_SKIP:-7}
jobs=${PROOF_JOBS:-6}
context=tests/proofs/merge_lane_context.sv
clock_gate_model=tb/models/ICGx1_ASAP7_75t_L.sv
parts=(part1 part2 part3 part4 part5 part6)

# End with status 2, which no target takes as a pass
no_answer() {
    echo "merge-lane: NO ANSWER, $*"
    exit 2
}

# Check the tools and inputs
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout; do
    command -v "$tool" > /dev/null || no_answer "missing tool $tool"
done
for file in "$mutant_patch" "$context" "$clock_gate_model" rtl/pme_merge.sv rtl/pme_slice_fifo.sv \
            rtl/pme_clock_gate.sv; do
    [ -f "$file" ] || no_answer "missing file $file"
done

# Build the patched merge
rm -rf "$work_dir"
mkdir -p "$work_dir/mutant/rtl" "$work_dir/src"
cp rtl/pme_merge.sv "$work_dir/mutant/rtl/"
echo "merge-lane: applying $mutant_patch to a copy of rtl/pme_merge.sv"
patch -p1 -d "$work_dir/mutant" --no-backup-if-mismatch --forward --silent < "$mutant_patch" \
    || no_answer "$mutant_patch does not apply to rtl/pme_merge.sv"
sed 's/^module pme_merge (/module pme_merge_mutant (/' "$work_dir/mutant/rtl/pme_merge.sv" \
    > "$work_dir/src/pme_merge_mutant.sv"
grep -q '^module pme_merge_mutant (' "$work_dir/src/pme_merge_mutant.sv" \
    || no_answer "the merge module could not be renamed"

# Read the FIFO's clock gates as enables
# The engine steps once a clock cycle and cannot follow a gated clock. Each storage register
# takes its gate's enable pins instead, which is what the gate model does at a rising edge.
sed 's/always_ff @(posedge entry_clk) begin/always_ff @(posedge clk) if (u_gate.enable | u_gate.test_enable) begin/' \
    rtl/pme_slice_fifo.sv > "$work_dir/src/pme_slice_fifo.sv"
[ "$(grep -c 'posedge clk) if (u_gate.enable | u_gate.test_enable)' "$work_dir/src/pme_slice_fifo.sv")" -eq 1 ] \
    || no_answer "the FIFO's gated storage was not found in rtl/pme_slice_fifo.sv"
grep -q 'enable_latched = ENA | SE' "$clock_gate_model" \
    || no_answer "the clock gate model no longer opens on ENA | SE"

# Write the tasks
# Each part is proved by induction over one cycle, and the search runs from reset.
sources="ICGx1_ASAP7_75t_L.sv pme_clock_gate.sv pme_slice_fifo.sv pme_merge.sv pme_merge_mutant.sv merge_lane_context.sv"
{
    printf '[tasks]\n'
    for part in "${parts[@]}"; do printf '%s proof\n' "$part"; done
    printf 'search\n\n'
    printf '[options]\n'
    printf 'proof: mode prove\nproof: depth 1\n'
    printf 'search: mode bmc\nsearch: depth %s\nsearch: skip %s\n' "$search_depth" "$search_skip"
    printf 'timeout %s\n\n' "$time_limit_s"
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\n'
    for number in 1 2 3 4 5 6; do
        printf 'part%s: read_slang -G Part=%s --top merge_lane_context %s\n' "$number" "$number" "$sources"
    done
    printf 'search: read_slang -G Part=7 --top merge_lane_context %s\n' "$sources"
    printf 'prep -top merge_lane_context\nsetundef -zero -init\n\n'
    printf '[files]\n'
    printf '%s\n' "$PWD/$clock_gate_model" "$PWD/rtl/pme_clock_gate.sv" "$PWD/$work_dir/src/pme_slice_fifo.sv" \
        "$PWD/rtl/pme_merge.sv" "$PWD/$work_dir/src/pme_merge_mutant.sv" "$PWD/$context"
} > "$work_dir/merge_lane.sby"

# Report one task's status
task_status() {
    local status_file=$work_dir/merge_lane_$1/status
    if [ -f "$status_file" ]; then awk '{print $1; exit}' "$status_file"; else echo MISSING; fi
}

# Prove the six parts
echo "merge-lane: proving six parts by induction, $jobs jobs, limit $time_limit_s s each"
started=$SECONDS
timeout $((time_limit_s + 15)) sby -j "$jobs" -f "$work_dir/merge_lane.sby" "${parts[@]}" > "$work_dir/prove.log" 2>&1
proved=0
for part in "${parts[@]}"; do
    status=$(task_status "$part")
    echo "merge-lane: $part $status"
    [ "$status" = PASS ] && proved=$((proved + 1))
done
if [ "$proved" -eq 6 ]; then
    echo "merge-lane: PROVED in $((SECONDS - started)) s, the patched merge drives every output as rtl/pme_merge.sv does"
    exit 0
fi

# Search from reset for an output that differs, which ends with status 1
echo "merge-lane: $proved of 6 parts proved, searching $search_depth cycles from reset for a difference"
timeout $((time_limit_s + 15)) sby -f "$work_dir/merge_lane.sby" search > "$work_dir/search.log" 2>&1
status=$(task_status search)
case $status in
    FAIL)
        grep -m 1 'Assert failed' "$work_dir/search.log" | sed 's/^.*Assert failed/merge-lane: assert failed/'
        echo "merge-lane: COUNTEREXAMPLE after $((SECONDS - started)) s, trace in $work_dir/merge_lane_search/engine_0/trace.vcd"
        exit 1
        ;;
    PASS)
        no_answer "no difference in $search_depth cycles, and $((6 - proved)) parts not proved"
        ;;
    *)
        no_answer "search status $status after $((SECONDS - started)) s, see $work_dir/search.log"
        ;;
esac
