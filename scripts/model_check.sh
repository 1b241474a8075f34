#!/bin/sh
# ----------------------------------------------------------------
# model_check.sh
# Slice Liberty model against flat timing
# ----------------------------------------------------------------

# sh scripts/model_check.sh; THREADS (4), CHECK_DIR (build/model_check)
# and MODEL_DIR (build/handoff/lib) may be set.

set -u
out=${CHECK_DIR:-build/model_check}
models=${MODEL_DIR:-build/handoff/lib}
threads=${THREADS:-4}
mkdir -p "$out"
unset CORNERS

# fail MESSAGE
fail() {
  echo "FAIL $1"
  echo "MODEL CHECK FAIL"
  exit 1
}

# ================================================================
# Sessions
# ================================================================

arguments=""
for corner in SS FF; do
  suffix=$(echo "$corner" | tr 'A-Z' 'a-z')
  late=$models/nlc_slice_func_${suffix}_late.lib
  early=$models/nlc_slice_func_${suffix}_early.lib
  for file in "$late" "$early"; do
    [ -s "$file" ] || fail "missing $file"
  done

  for side in flat model; do
    log=$out/${side}_$suffix.log
    figures=$out/${side}_$suffix/figures.txt
    rm -f "$figures"
    CHECK_SIDE=$side CORNER=$corner CHECK_OUT=$figures MODEL_LATE=$late MODEL_EARLY=$early \
      sta -no_init -no_splash -threads "$threads" -exit scripts/model_check.tcl > "$log" 2>&1 \
      || { tail -5 "$log"; fail "$side timing at $corner, see $log"; }
    if grep -qE '^Warning [0-9]+: .*\.spef line' "$log"; then
      fail "$side timing at $corner: SPEF not read whole, see $log"
    fi
    [ -s "$figures" ] || fail "$side timing at $corner wrote no figures"
  done
  arguments="$arguments --corner $corner $out/flat_$suffix/figures.txt $out/model_$suffix/figures.txt $late,$early"
done

# ================================================================
# Comparison
# ================================================================

python3 scripts/model_check.py $arguments > "$out/summary.txt" 2>&1
status=$?
cat "$out/summary.txt"
if [ "$status" -ne 0 ] || [ "$(tail -1 "$out/summary.txt")" != "MODEL CHECK PASS" ]; then
  exit 1
fi
