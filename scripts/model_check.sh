#!/bin/sh
# ----------------------------------------------------------------
# model_check.sh
# Slice Liberty model against flat timing
# ----------------------------------------------------------------

# sh scripts/model_check.sh [MODE:CORNER ...]; every view that the
# hand-off writes by default. THREADS (4), CHECK_DIR (build/model_check),
# MODEL_DIR (build/handoff/lib), LEVEL_ROOT (build) and CHECK_JOBS (1),
# the views timed at once, may be set.

set -u
out=${CHECK_DIR:-build/model_check}
models=${MODEL_DIR:-build/handoff/lib}
root=${LEVEL_ROOT:-build}
threads=${THREADS:-4}
jobs=${CHECK_JOBS:-1}
views=${*:-func:SS func:TT func:FF shift:SS shift:TT shift:FF}
mkdir -p "$out"
unset CORNERS

# fail MESSAGE
fail() {
  echo "FAIL $1"
  echo "MODEL CHECK FAIL"
  exit 1
}

# ================================================================
# Views
# ================================================================

# A Liberty file in the model folder that no view names fails the
# check, so that a view added to the hand-off is never passed unseen.
checked=""
for view in $views; do
  name=${view%%:*}_$(echo "${view#*:}" | tr 'A-Z' 'a-z')
  for side in late early; do
    file=$models/nlc_slice_${name}_$side.lib
    [ -s "$file" ] || fail "missing $file"
    checked="$checked $file"
  done
done

unchecked=""
for file in "$models"/*.lib; do
  [ -e "$file" ] || continue
  case "$checked " in
    *" $file "*) ;;
    *) unchecked="$unchecked $(basename "$file")" ;;
  esac
done
[ -z "$unchecked" ] || fail "views in $models left unchecked:$unchecked"

# ================================================================
# Sessions
# ================================================================

# check_view MODE CORNER NAME: the flat and the model session
check_view() {
  for side in flat model; do
    log=$out/${side}_$3.log
    figures=$out/${side}_$3/figures.txt
    rm -f "$figures"
    CHECK_SIDE=$side CORNER=$2 SIGNOFF_MODE=$1 LEVEL_ROOT=$root CHECK_OUT=$figures \
      MODEL_LATE=$models/nlc_slice_$3_late.lib MODEL_EARLY=$models/nlc_slice_$3_early.lib \
      sta -no_init -no_splash -threads "$threads" -exit scripts/model_check.tcl > "$log" 2>&1 \
      || { tail -5 "$log"; echo "FAIL $side timing of $1 at $2, see $log"; return 1; }
    if grep -qE '^Warning [0-9]+: .*\.spef line' "$log"; then
      echo "FAIL $side timing of $1 at $2: SPEF not read whole, see $log"
      return 1
    fi
    if [ ! -s "$figures" ]; then
      echo "FAIL $side timing of $1 at $2 wrote no figures"
      return 1
    fi
  done
  echo "$1 $2 timed on both sides"
}

# finish: waits for the views running and prints their lines
finish() {
  for entry in $running; do
    wait "${entry#*:}" || failed=$((failed + 1))
    cat "$out/sessions_${entry%%:*}.txt"
  done
  running=""
}

failed=0
running=""
started=0
arguments=""
for view in $views; do
  mode=${view%%:*}
  corner=${view#*:}
  name=${mode}_$(echo "$corner" | tr 'A-Z' 'a-z')
  check_view "$mode" "$corner" "$name" > "$out/sessions_$name.txt" 2>&1 &
  running="$running $name:$!"
  started=$((started + 1))
  [ $((started % jobs)) -ne 0 ] || finish
  arguments="$arguments --view $mode $corner $out/flat_$name/figures.txt $out/model_$name/figures.txt"
  arguments="$arguments $models/nlc_slice_${name}_late.lib,$models/nlc_slice_${name}_early.lib"
done
finish
if [ "$failed" -ne 0 ]; then
  echo "MODEL CHECK FAIL (views not timed: $failed)"
  exit 1
fi

# ================================================================
# Comparison
# ================================================================

python3 scripts/model_check.py $arguments > "$out/summary.txt" 2>&1
status=$?
cat "$out/summary.txt"
if [ "$status" -ne 0 ] || [ "$(tail -1 "$out/summary.txt")" != "MODEL CHECK PASS" ]; then
  exit 1
fi
