#!/bin/bash
# Seeded fault of the testbench
# Usage: tests/bench_fault.sh PATCH PLUSARGS MESSAGE OUT_DIR
# Applies PATCH to a copy of the RTL, builds the bench with Verilator and runs it with PLUSARGS.
# Passes only when the run ends in BENCH FAIL and its log holds MESSAGE; a build failure, a
# crash, a time-out or BENCH PASS fails.
set -uo pipefail
patch_file=$1
plusargs=$2
message=$3
out=$4
jobs=${BENCH_FAULT_JOBS:-4}
timeout_s=${BENCH_FAULT_TIMEOUT_S:-300}
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

# Copy and patch the RTL
echo "bench-fault: $(basename "$patch_file") on a copy of the RTL in $out"
rm -rf "$out" && mkdir -p "$out" || exit 1
cp -r rtl "$out/rtl" || exit 1
patch -p1 -d "$out" --no-backup-if-mismatch --forward < "$patch_file" || { echo "bench-fault: FAILED, the patch does not apply"; exit 1; }

# Build the bench on the copy
# Built without optimization: the bench's main process becomes one very large function, which
# took the compiler over half an hour at -O1.
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open("design.json"))["files"]]' "$out") || exit 1
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]') || exit 1
echo "bench-fault: building with $jobs jobs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb \
    --Mdir "$out/obj" -o bench -j "$jobs" --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT=-O0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/models/ICGx1_ASAP7_75t_L.sv "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "bench-fault: FAILED, the bench did not build, see $out/build.log"
  exit 1
fi

# Run and judge the ending
read -r -a args <<< "$plusargs"
echo "bench-fault: running ${args[*]} +period_ns=$period_ns"
timeout "$timeout_s" "$out/obj/bench" "${args[@]}" "+period_ns=$period_ns" > "$out/run.log" 2>&1
status=$?
last=$(grep -E 'BENCH (PASS|FAIL)' "$out/run.log" | tail -n 1)
echo "bench-fault: status $status, last verdict: ${last:-none}"
if [ "$status" -eq 124 ]; then
  echo "bench-fault: FAILED, the run timed out"
  exit 1
fi
if [[ "$last" == *"BENCH FAIL"* ]] && grep -qF "$message" "$out/run.log"; then
  grep -F "$message" "$out/run.log" | head -n 1
  echo "bench-fault: passed, the bench caught the fault"
  exit 0
fi
echo "bench-fault: FAILED, the bench did not report the fault ('$message'), see $out/run.log"
exit 1
