#!/usr/bin/env bash
# four-state simulation in icarus: no control output of pea may be unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7"

# the kit ships rvt models only; the clock gate in the rtl is the lvt twin with the same function
cells="$out/asap7_cells_lvt.v"
{
  sed -n '/^primitive altos_latch/,/^endprimitive/p' "$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$cells"
grep -q "module ICGx1_ASAP7_75t_L" "$cells"
grep -q "primitive altos_latch" "$cells"

# run-time copies of the sram models without their specify blocks, which icarus can't parse
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$ram.v" > "$out/$ram.v"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s pea_fourstate_tb \
  "$cells" \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" \
  $rtl tests/fourstate/pea_fourstate_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: compile failed"; exit 1; }

timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || { tail -20 "$out/sim.log"; echo "fourstate: simulation failed"; exit 1; }
grep "FOURSTATE" "$out/sim.log" | tail -3
grep "^FOURSTATE" "$out/sim.log" | tail -1 | grep -q "^FOURSTATE PASS$"
