#!/bin/sh
# ----------------------------------------------------------------
# ci.sh
# Landing checks: function, flow through placement, early sign-off
# ----------------------------------------------------------------

set -u
threads=${THREADS:-6}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "==== $name"
  start=$(date +%s)
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -25 "$out/$name.log"
    echo "FAIL  $name ($(( $(date +%s) - start )) s)"
  fi
}

# Locked limits
step lock signoff lock

# Function: the slice bench runs once for every level, since both
# partitions are tested where they stand. The three runs go side by
# side, since each spends most of its time building the bench.
# Coverage is judged over the whole RTL at the slice, whose bench
# reaches every module.
for level in nlc_slice nlc_lane nlc_window; do
  checks=lock,design,bench,mutants
  if [ "$level" = nlc_slice ]; then
    checks=lock,design,bench,coverage,mutants
  fi
  signoff run "signoff/$level.toml" --only "${CI_FUNCTION:-$checks}" \
    -j 4 --out "$out/function-$level" >"$out/function-$level.run" 2>&1 &
  eval "pid_$level=\$!"
done
finish() {
  wait "$1"
  status=$?
  cat "$2"
  return $status
}
for level in nlc_slice nlc_lane nlc_window; do
  eval "step function-$level finish \$pid_$level $out/function-$level.run"
done

# Flow through global placement, then equivalence of the placed lane
step flow make flow THREADS="$threads"
step equivalence-nlc_lane make equivalence-nlc_lane THREADS="$threads"

# Constraints and taps of every placed level
for level in nlc_lane nlc_window nlc_slice; do
  step "early-$level" make "early-$level" THREADS="$threads"
done

# Floorplan and scan targets
for level in nlc_lane nlc_window nlc_slice; do
  step "floorplan-$level" make "check-floorplan-$level"
done

# Four-state reset check
step xcheck make xcheck

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
