#!/bin/bash
# Sign-off of record, run by make signoff from the project root
#
# Every step runs even after one has failed, so that one run shows every verdict.
# The partition's sign-off runs beside the top's flow, which needs only the
# partition's views. The script exits 1 when any step failed.

set -o pipefail
threads=${THREADS:-8}
build=${BUILD:-build}
logs=$build/signoff_of_record
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"

# run_step NAME VERDICT COMMAND...: VERDICT is the pattern that the sign-off
# command's last verdict line must match, or - for a step without one
run_step() {
  local name=$1
  local expected=$2
  shift 2
  local log=$logs/$name.log
  local start status verdict
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    status=pass
  else
    status=FAIL
  fi
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  if [ "$expected" != "-" ] && ! [[ "$verdict" =~ ^($expected)( |$) ]]; then
    status=FAIL
  fi
  printf '%-24s %-5s %6d s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$verdict" | tee -a "$summary"
}

echo "signoff of record: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $threads threads" \
  | tee -a "$summary"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  echo "signoff of record: note, the checkout has uncommitted changes" | tee -a "$summary"
fi

# Partition to GDS and its views
run_step flow-re_match - make -f flow/flow.mk final-re_match TOOL_THREADS="$threads"

# Partition sign-off, beside the top's flow
run_step signoff-re_match "SIGNOFF PASS" signoff run signoff/re_match.toml -j "$threads" --record &
partition_signoff=$!
run_step flow-re_encoder - make -f flow/flow.mk final-re_encoder TOOL_THREADS="$threads"
wait $partition_signoff

# Bump feed points must be those of the routed top
run_step bump-feed-points - bash -c "python3 scripts/bump_sources.py $build/flow/re_encoder/final/re_encoder.def \
  $logs/re_encoder_bumps.toml && diff signoff/re_encoder_bumps.toml $logs/re_encoder_bumps.toml"

# Top sign-off, then the project's own checks and the hand-off views
run_step signoff-re_encoder "SIGNOFF PASS" signoff run signoff/re_encoder.toml -j "$threads" --record

# Static drop at the partitions' cells through both levels' grids, on the
# layouts and power that both sign-off runs above judged
run_step two-level-drop - make two-level-drop
run_step cell-classes - make cell-classes
run_step added-cells - make added-cells THREADS="$threads"
run_step own-checks - make -f tools/checks.mk checks CHECK_THREADS="$threads"
# after the own checks, whose flat timing it runs again with every endpoint written
run_step margin-gaps - make margin-gaps THREADS="$threads"
run_step bench-seeds - make bench-seeds BENCH_SEED_JOBS="$threads"
run_step views - make views THREADS="$threads"

echo "signoff of record: summary in $summary"
if grep -q ' FAIL ' "$summary"; then
  echo "signoff of record: FAIL"
  exit 1
fi
echo "signoff of record: every step passed"
