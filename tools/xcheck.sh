#!/bin/sh
# ----------------------------------------------------------------
# xcheck.sh
# Four-state reset check of the slice in Poppy
# ----------------------------------------------------------------

set -eu
out=${1:-build/xcheck}
design=${2:-design.json}
models=${3:-rtl/sim}
mkdir -p "$out"

files=$(python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' "$design")

# Poppy exits 1 on $error; the pass line is required as well, so a
# run that stops early is never taken as a pass.
poppy sim $files $models/fakeram7_128x64.sv $models/ICGx1_ASAP7_75t_L.sv \
  tests/cases/nlc_xcheck_tb.sv --top nlc_xcheck_tb --seed 1 >"$out/xcheck.log" 2>&1 || {
  tail -20 "$out/xcheck.log"
  echo "xcheck: simulation failed"
  exit 1
}
grep -q "XCHECK PASS" "$out/xcheck.log" || {
  tail -20 "$out/xcheck.log"
  echo "xcheck: no pass line"
  exit 1
}
grep "XCHECK PASS" "$out/xcheck.log"
