#!/usr/bin/env bash
# crossing reset rules in icarus; CROSSING_RTL gives another folder of the design's rtl files, CROSSING_OUT the build folder
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CROSSING_OUT:-build/crossing}
mkdir -p "$out"
source scripts/sim_models.sh
sim_models "$out"

rtl=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "${CROSSING_RTL:-}" ]; then
    file="$CROSSING_RTL/$(basename "$file")"
  fi
  [ -f "$file" ] || { echo "crossing: missing $file"; exit 1; }
  rtl+=("$file")
done

iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s pea_crossing_tb \
  "$out/asap7_cells_lvt.v" \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" \
  "${rtl[@]}" tests/crossing/pea_crossing_tb.sv > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "crossing: compile failed"; exit 1; }

# every test runs, and each needs its pass line, no fail line and a clean exit
status=0
for test in response replay skew single double; do
  log="$out/$test.log"
  rc=0
  timeout 300 vvp -n "$out/sim.vvp" "+test=$test" > "$log" 2>&1 || rc=$?
  grep -E "^(CROSSING|note)" "$log" || true
  if [ "$rc" -ne 0 ] || grep -q "^CROSSING FAIL" "$log" || ! grep -qx "CROSSING PASS $test" "$log"; then
    echo "crossing: $test failed (exit $rc, log $log)"
    status=1
  fi
done
exit $status
