#!/bin/sh
# ----------------------------------------------------------------
# scan_shift.sh
# Scan chain shift of routed netlists in Poppy
# ----------------------------------------------------------------

set -u
if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh LEVEL OUT_DIR NETLIST..." >&2
  exit 2
fi
level=$1
out=$2
shift 2
threads=${THREADS:-4}
mkdir -p "$out"

now() { date +%s.%N; }
seconds() { awk -v from="$1" -v to="$2" 'BEGIN { printf "%.1f", to - from }'; }

# ================================================================
# Trace
# ================================================================

netlists=""
for netlist in "$@"; do
  netlists="$netlists --netlist $netlist"
done
start=$(now)
python3 scripts/scan_chains.py prepare --level "$level" $netlists --out "$out" || {
  echo "scan shift $level: FAIL the trace did not run"
  exit 1
}
traced=$(now)

# ================================================================
# Simulation
# ================================================================

# Four states from X with the kit's cell models. Paths and timing
# checks are off, so the shift is judged at zero delay.
echo "poppy sim -f $out/sources.f -f $out/defines.f --top scan_shift_tb -nospecify --seed 1 --threads $threads"
poppy sim -f "$out/sources.f" -f "$out/defines.f" --top scan_shift_tb -nospecify \
  --seed 1 --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?
simulated=$(now)
if [ $status -ne 0 ]; then
  grep -v '^SCAN' "$out/sim.log" | tail -20
  echo "scan shift $level: FAIL the simulator exited with $status, see $out/sim.log"
fi

# ================================================================
# Judgement
# ================================================================

python3 scripts/scan_chains.py judge --out "$out" --log "$out/sim.log"
verdict=$?
judged=$(now)
echo "scan shift $level: trace $(seconds "$start" "$traced") s," \
  "simulation $(seconds "$traced" "$simulated") s, judgement $(seconds "$simulated" "$judged") s"
if [ $status -ne 0 ] || [ $verdict -ne 0 ]; then
  exit 1
fi
