#!/usr/bin/env bash
# ============================================================================
# run.sh  Build the testbench once and run every bench entry
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

design=${DESIGN_JSON:-design.json}
work=${TB_WORK:-build/tb}
jobs=${TB_JOBS:-3}
limit=${TB_TIMEOUT:-120}

if [ ! -f "$design" ]; then
  echo "run.sh: $design not found" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "run.sh: PDK_ROOT is not set" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# Settings from design.json
# ----------------------------------------------------------------------------
mkdir -p "$work"
python3 - "$design" "$work" <<'EOF' || exit 2
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
with open(work + "/sources.f", "w") as out:
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        out.write("+incdir+%s\n" % folder)
    # defines come as a list of names or as a table of values
    for defines in (design.get("defines"), bench.get("defines")):
        if isinstance(defines, dict):
            for name, value in defines.items():
                out.write("+define+%s=%s\n" % (name, value))
        else:
            for name in defines or []:
                out.write("+define+%s\n" % name)
    for path in design["files"] + bench["files"]:
        out.write(path + "\n")
with open(work + "/runs.txt", "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
with open(work + "/settings.sh", "w") as out:
    out.write("bench_top=%s\n" % bench["top"])
    out.write("period_ns=%s\n" % design["clocks"][0]["period_ns"])
    out.write("timescale=%s\n" % bench.get("timescale", "1ns/1ps"))
EOF
. "$work/settings.sh"

# ----------------------------------------------------------------------------
# Kit models, named where they lie
# ----------------------------------------------------------------------------
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  for size in 512x32 512x64 64x64 256x48; do
    echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
} > "$work/kit.f"
for path in $(grep -v '^+' "$work/kit.f"); do
  if [ ! -f "$path" ]; then
    echo "run.sh: kit model $path not found" >&2
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
started=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
       --x-initial unique --x-assign unique \
       --timescale "$timescale" --top-module "$bench_top" \
       -f "$work/kit.f" -f "$work/sources.f" \
       -Mdir "$work/obj" -o bench > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "run.sh: build failed, see $work/build.log" >&2
  exit 2
fi
binary=$work/obj/bench
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $started" | bc)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# plusargs given on the command line replace the list of design.json
if [ $# -gt 0 ]; then
  printf "%s\n" "$@" > "$work/runs.txt"
fi

passed=0
failed=0
total_time=0
while IFS= read -r entry; do
  [ -z "$entry" ] && continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$work/$(echo "$name" | tr '=,/' '-_-').log"
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" "$binary" $entry +period_ns="$period_ns" > "$log" 2>&1 < /dev/null
  status=$?
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  total_time=$(echo "$total_time + $seconds" | bc)

  # the verdict line is the last one the bench printed, before the
  # simulator's own closing lines, which start with "- "
  verdict=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  summary=$(grep -m1 -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log" | cut -c1-110)
  [ $status -eq 124 ] && summary="time-out after $limit s"
  printf "%-4s  %-24s %6.1f s  %s\n" "$result" "$name" "$seconds" "$summary"
done < "$work/runs.txt"

printf "runs took %.1f s together\n" "$total_time"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
