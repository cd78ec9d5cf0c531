#!/bin/bash
# Sign-off of every level, before and after the kit-update ECO
#
# Builds both levels to GDS and both ECOs, runs the sign-off command on each configuration and
# the project's own checks, and goes on after a failure. Exits 1 when any step failed.
# SIGNOFF_JOBS sets each sign-off run's jobs; SIGNOFF_RECORD=1 writes their figures to
# runs/signoff.csv. The runs go one at a time unless SIGNOFF_SIDE_BY_SIDE=1, which runs the two
# slices' configurations together, then the two tops', each with SIGNOFF_JOBS jobs.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
jobs=${SIGNOFF_JOBS:-12}
side_by_side=${SIGNOFF_SIDE_BY_SIDE:-0}
record=${SIGNOFF_RECORD:+--record}
commit=$(git rev-parse HEAD)
dirty=$(git status --porcelain --untracked-files=no | wc -l)
failed=()
echo "signoff-all: commit $commit, $dirty changed files, $jobs jobs a run, side by side $side_by_side, started $(date -u +%FT%TZ)" | tee "$summary"

# Run one step, log it, and note a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff-all: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff-all: $name passed in $((SECONDS - start)) s" | tee -a "$summary"
  else
    echo "signoff-all: $name FAILED in $((SECONDS - start)) s, see $out/$name.log" | tee -a "$summary"
    failed+=("$name")
  fi
}

# Run a sign-off configuration and keep its verdict line
signoff_step() {
  local config=$1
  step "signoff-$config" signoff run "signoff/$config.toml" -j "$jobs" $record
  grep -h '^SIGNOFF' "$out/signoff-$config.log" | tee -a "$summary" || true
}

# Build both levels, both ECOs and the hand-off folders
step build make handoff-slice handoff-top
step build-eco make eco
step handoff make handoff

# Sign-off of each configuration
for pair in "pme_slice pme_slice_eco" "pme_top pme_top_eco"; do
  for config in $pair; do
    if [ "$side_by_side" = 1 ]; then
      signoff_step "$config" &
    else
      signoff_step "$config"
    fi
  done
  wait
done

# Own checks on both layouts
step checks-floorplan make check-floorplan-slice check-floorplan-top
step own-checks make own-checks CHECK_STAGE=final
step own-checks-eco make own-checks-eco
step xprop make xprop
step selftests make own-checks-selftest kit-update-selftest check-floorplan-selftest handoff-selftest bench-fault-selftest

# The background steps wrote their own lines; read the failures back from the summary
mapfile -t failed < <(grep -o '^signoff-all: [^ ]* FAILED' "$summary" | awk '{print $2}')
echo "signoff-all: finished $(date -u +%FT%TZ), ${#failed[@]} failed: ${failed[*]:-none}" | tee -a "$summary"
[ ${#failed[@]} -eq 0 ]
