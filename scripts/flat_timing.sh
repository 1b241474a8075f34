#!/bin/sh
# ----------------------------------------------------------------
# flat_timing.sh
# Flat slice timing at each corner and mode
# ----------------------------------------------------------------

# sh scripts/flat_timing.sh [CORNER:MODE ...]; all four by default.
# THREADS (3), FLAT_DIR (build/flat) and LEVEL_ROOT (build), the
# folder that holds the three levels, may be set.

set -u
out=${FLAT_DIR:-build/flat}
root=${LEVEL_ROOT:-build}
threads=${THREADS:-3}
sessions=${*:-SS:func SS:shift FF:func FF:shift}
summary=$out/summary.txt
mkdir -p "$out"
rm -f "$summary"
unset CORNERS

# ================================================================
# Inputs
# ================================================================

inputs=""
for level in nlc_slice nlc_window nlc_lane; do
  for kind in v spef; do
    inputs="$inputs $root/$level/final/$level.$kind"
  done
done
inputs="$inputs $root/nlc_slice/reports/6_final_summary.txt"
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# Other builds may rewrite these files meanwhile, so each session
# checks them against their dates and sizes at the start.
stamps=$(stat -c '%Y %s %n' $inputs)

# ================================================================
# Sessions
# ================================================================

failed=0
rows=""
for session in $sessions; do
  corner=${session%%:*}
  mode=${session#*:}
  log=$out/${corner}_$mode.log
  results=$out/${corner}_$mode/results.txt
  rm -f "$results"
  echo "==== $corner $mode"
  start=$(date +%s)
  CORNER=$corner SIGNOFF_MODE=$mode FLAT_DIR=$out LEVEL_ROOT=$root \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # A warning from the SPEF reader means a net or pin left out.
  warnings=$(grep -cE '^Warning [0-9]+: .*\.spef line' "$log")
  if [ "$warnings" -gt 0 ]; then
    grep -m 5 -E '^Warning [0-9]+: .*\.spef line' "$log"
    echo "FAIL $warnings SPEF warnings" >> "$log"
    status=1
  fi
  if [ "$(stat -c '%Y %s %n' $inputs)" != "$stamps" ]; then
    echo "FAIL inputs changed during the run" >> "$log"
    status=1
  fi
  if [ ! -s "$results" ] || ! grep -q '^failures ' "$results"; then
    tail -5 "$log"
    echo "FAIL no results" >> "$log"
    status=1
  fi
  grep '^FAIL ' "$log"
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    verdict=FAIL
  else
    verdict=PASS
  fi
  echo "$verdict $corner $mode ($seconds s)"
  rows="$rows $corner:$mode:$verdict:$seconds"
done

# ================================================================
# Summary
# ================================================================

# value KEY FILE
value() {
  awk -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$2"
}

{
  echo "Flat timing of nlc_slice across both levels, routed parasitics"
  echo
  printf '%-6s %-6s %9s %9s %8s %8s %8s %8s %10s %7s %9s %6s %6s %7s %6s\n' \
    corner mode setup_ps top_ps diff_ps hold_ps top_ps diff_ps insert_ps skew_ps ocv_skew sinks slew_ps time_s result
  for row in $rows; do
    set -- $(echo "$row" | tr : ' ')
    corner=$1 mode=$2 verdict=$3 seconds=$4
    file=$out/${corner}_$mode/results.txt
    [ -f "$file" ] || file=/dev/null
    printf '%-6s %-6s %9s %9s %8s %8s %8s %8s %10s %7s %9s %6s %6s %7s %6s\n' \
      "$corner" "$mode" \
      "$(value setup_ps "$file")" "$(value top_setup_ps "$file")" "$(value setup_diff_ps "$file")" \
      "$(value hold_ps "$file")" "$(value top_hold_ps "$file")" "$(value hold_diff_ps "$file")" \
      "$(value insertion_ps "$file")" "$(value skew_ps "$file")" "$(value skew_ocv_ps "$file")" \
      "$(value sinks "$file")" "$(value clock_slew_ps "$file")" "$seconds" "$verdict"
  done
  echo
  echo "Worst paths and clock pins"
  for row in $rows; do
    set -- $(echo "$row" | tr : ' ')
    corner=$1 mode=$2 verdict=$3 seconds=$4
    file=$out/${corner}_$mode/results.txt
    [ -f "$file" ] || continue
    echo "$corner $mode setup     $(value setup_start "$file") -> $(value setup_end "$file")"
    echo "$corner $mode hold      $(value hold_start "$file") -> $(value hold_end "$file")"
    echo "$corner $mode latest    $(value insertion_pin "$file")"
    echo "$corner $mode earliest  $(value earliest_pin "$file") $(value earliest_ps "$file") ps"
    echo "$corner $mode slew      $(value clock_slew_pin "$file"), clock-path max transition $(value slew_limit_ps "$file")"
    grep '^FAIL ' "$out/${corner}_$mode.log" | sed "s/^/$corner $mode /"
  done
  echo
  echo "Insertion is the latest late arrival at a flop or SRAM clock pin (limit 595 ps),"
  echo "skew the latest less the earliest late arrival (limit 100 ps), and ocv_skew the"
  echo "latest late less the earliest early arrival. top_ps is the top's own final figure"
  echo "(functional mode at SS and FF only), diff_ps the flat slack less it. slew_ps is the worst slew"
  echo "at a clock-tree pin, held to a clock-path max transition where the constraints set one."
  echo
  echo "Inputs"
  for file in $inputs; do
    echo "$(date -r "$file" '+%F %T')  $file"
  done
} > "$summary"

cat "$summary"
[ "$failed" -eq 0 ]
