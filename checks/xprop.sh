#!/usr/bin/env bash
# ============================================================================
# xprop.sh  Four-state reset simulation of the RTL and a netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

usage="usage: xprop.sh [--netlist FILE] [--replace RTL_FILE=COPY]... [--work FOLDER]"
netlist=""
work=build/checks/xprop
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:?$usage}; shift 2 ;;
    --replace) replacements+=("${2:?$usage}"); shift 2 ;;
    --work)    work=${2:?$usage}; shift 2 ;;
    *)         echo "$usage"; exit 2 ;;
  esac
done
design=${DESIGN_JSON:-design.json}
limit=${XPROP_TIMEOUT:-300}

fail() {
  echo "$1"
  echo "XPROP FAIL"
  exit 1
}

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "xprop.sh: $tool not found"
done
[ -f "$design" ] || fail "xprop.sh: $design not found"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "xprop.sh: $netlist not found"
mkdir -p "$work"
rm -rf "$work/models"
rm -f "$work"/{rtl.f,include.f,rtl.vvp,rtl.log,rtl.build.log,netlist.vvp,netlist.log,netlist.build.log}
checks/kit_models.sh "$work/models" || fail "xprop.sh: kit models not prepared"

# ----------------------------------------------------------------------------
# RTL files, with any replacements
# ----------------------------------------------------------------------------
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
  > "$work/rtl.f" || fail "xprop.sh: no file list in $design"
python3 -c 'import json, sys; print("".join("+incdir+%s\n" % path for path in json.load(open(sys.argv[1])).get("inc") or []), end="")' \
  "$design" > "$work/include.f" || fail "xprop.sh: include folders of $design not read"
for entry in "${replacements[@]}"; do
  original=${entry%%=*}
  copy=${entry#*=}
  [ -f "$copy" ] || fail "xprop.sh: $copy not found"
  grep -qx "$original" "$work/rtl.f" || fail "xprop.sh: $original is not an RTL file of $design"
  sed -i "s|^$original\$|$copy|" "$work/rtl.f"
  echo "$original replaced by $copy"
done
while read -r path; do
  [ -f "$path" ] || fail "xprop.sh: $path not found"
done < "$work/rtl.f"

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
# The RTL's assertions are left out, because before the reset has reached
# the logic they see unknown state and fire. The top-level testbench runs
# them.
failed=0
run() {
  local name=$1
  shift
  local started
  started=$(date +%s)
  if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s xprop_tb -o "$work/$name.vvp" \
         -f "$work/models/kit.f" "$@" checks/xprop_tb.sv > "$work/$name.build.log" 2>&1; then
    grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always' "$work/$name.build.log" | tail -20
    echo "$name: build failed, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout "$limit" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 < /dev/null
  local status=$?
  local verdict
  verdict=$(grep -v 'finish called' "$work/$name.log" | tail -1)
  grep -e ' is unknown$' -e ' in reset, expected 0$' -e 'not completed in' "$work/$name.log" | sed "s/^/$name: /"
  if [ $status -eq 124 ]; then
    verdict="time-out after $limit s"
  elif [ $status -ne 0 ] && [ "$verdict" = "XPROP PASS" ]; then
    verdict="exit $status"
  fi
  printf "%-8s %-40s %4d s\n" "$name" "$verdict" "$(( $(date +%s) - started ))"
  [ "$verdict" = "XPROP PASS" ] || failed=$((failed + 1))
}

run rtl -f "$work/include.f" -f "$work/rtl.f"
[ -z "$netlist" ] || run netlist "$netlist"

[ $failed -eq 0 ] || fail "xprop.sh: $failed of the simulations failed, logs in $work"
echo "XPROP PASS"
