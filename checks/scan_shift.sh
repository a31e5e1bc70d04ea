#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan chain trace and shift simulation of a netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

netlist=${1:?usage: scan_shift.sh NETLIST LISTING [WORK]}
listing=${2:?usage: scan_shift.sh NETLIST LISTING [WORK]}
work=${3:-build/checks/scan}
limit=${SCAN_TIMEOUT:-300}

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "scan_shift.sh: $tool not found"
done
for path in "$netlist" "$listing"; do
  [ -f "$path" ] || fail "scan_shift.sh: $path not found"
done
mkdir -p "$work"
rm -rf "$work/models"
rm -f "$work"/{lengths.txt,trace.log,build.log,sim.vvp,sim.log}
started=$(date +%s)

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------
NETLIST=$netlist SCAN_LIST=$listing LENGTHS=$work/lengths.txt \
  timeout "$limit" openroad -no_init -no_splash -exit checks/scan_trace.tcl > "$work/trace.log" 2>&1
status=$?
grep -e '^chain' -e '^  ' -e 'scan flops' "$work/trace.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN TRACE PASS' "$work/trace.log"; then
  fail "scan_shift.sh: chain trace failed (exit $status), see $work/trace.log"
fi

plusargs=()
while read -r chain length inverted; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$work/lengths.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "scan_shift.sh: $work/lengths.txt does not hold eight chains"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
checks/kit_models.sh "$work/models" || fail "scan_shift.sh: kit models not prepared"
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/sim.vvp" \
       -f "$work/models/kit.f" "$netlist" checks/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | tail -20
  fail "scan_shift.sh: build failed, see $work/build.log"
fi

timeout "$limit" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 < /dev/null
status=$?
grep -e '^chain' -e '^SCAN FAIL' "$work/sim.log"
echo "trace and simulation $(( $(date +%s) - started )) s"
[ $status -eq 124 ] && fail "scan_shift.sh: simulation timed out after $limit s"
verdict=$(grep -v 'finish called' "$work/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  fail "scan_shift.sh: simulation failed (exit $status), see $work/sim.log"
fi
echo "SCAN PASS"
