#!/usr/bin/env bash
# the workload run at PE_ROWS = 8, the plan's size, on a run-time copy of the bench with the size set;
# +rows=8 makes the bench read the workload8 case
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/rows8
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7"

sed -e 's/^  pea dut (/  pea #(.PE_ROWS(8)) dut (/' tb/pea_tb.sv > "$out/pea_tb.sv"
grep -q "pea #(.PE_ROWS(8)) dut" "$out/pea_tb.sv"

# clock gate and sram models as the four-state run builds them
source scripts/sim_models.sh
sim_models "$out"

# the kit's sram models OR a write into the old word; these write it, as the macros do
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/verilog/$ram.v" > "$out/$ram.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/$ram.v"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pea_tb \
  -Mdir "$out/obj" "$out/asap7_cells_lvt.v" "$out"/fakeram*.v $rtl "$out/pea_tb.sv" -o pea_tb > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "rows8: build failed"; exit 1; }

timeout 300 "$out/obj/pea_tb" +test=workload +rows=8 +period_ns=1.111 > "$out/run.log" 2>&1 || true
grep -E "FIGURE|BENCH" "$out/run.log" | tail -5
grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 | grep -qx "BENCH PASS"
