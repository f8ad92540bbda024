#!/usr/bin/env bash
# four-state simulation in icarus: no control output of pea may be unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
source scripts/sim_models.sh
sim_models "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s pea_fourstate_tb \
  "$out/asap7_cells_lvt.v" \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" \
  $rtl tests/fourstate/pea_fourstate_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }

timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || { tail -20 "$out/sim.log"; echo "fourstate: simulation failed"; exit 1; }
grep "FOURSTATE" "$out/sim.log" | tail -3
grep "^FOURSTATE" "$out/sim.log" | tail -1 | grep -q "^FOURSTATE PASS$"
