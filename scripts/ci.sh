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
# reaches every module, and the slice's run, the longest, gets more jobs.
for level in nlc_slice nlc_lane nlc_window; do
  checks=lock,design,bench,mutants
  jobs=4
  if [ "$level" = nlc_slice ]; then
    checks=lock,design,bench,coverage,mutants
    jobs=6
  fi
  signoff run "signoff/$level.toml" --only "${CI_FUNCTION:-$checks}" \
    -j $jobs --out "$out/function-$level" >"$out/function-$level.run" 2>&1 &
  eval "pid_$level=\$!"
done
finish() {
  wait "$1"
  status=$?
  cat "$2"
  return $status
}
for level in nlc_lane nlc_window; do
  eval "step function-$level finish \$pid_$level $out/function-$level.run"
done

# Flow through global placement, beside the longest function run, the
# slice's, which needs no build output
make flow THREADS="$threads" >"$out/flow.run" 2>&1 &
pid_flow=$!
step function-nlc_slice finish $pid_nlc_slice "$out/function-nlc_slice.run"
step flow finish $pid_flow "$out/flow.run"

# Equivalence of the placed lane, and the constraints and taps of every
# placed level, side by side
make equivalence-nlc_lane THREADS="$threads" >"$out/equivalence-nlc_lane.run" 2>&1 &
pid_equivalence=$!
for level in nlc_lane nlc_window nlc_slice; do
  make "early-$level" THREADS=3 >"$out/early-$level.run" 2>&1 &
  eval "pid_early_$level=\$!"
done
step equivalence-nlc_lane finish $pid_equivalence "$out/equivalence-nlc_lane.run"
for level in nlc_lane nlc_window nlc_slice; do
  eval "step early-$level finish \$pid_early_$level $out/early-$level.run"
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
