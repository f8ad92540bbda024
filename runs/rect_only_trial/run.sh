#!/bin/bash
# Clock rule trial: a 384-flop design routed with each clock rule for a few detailed-route passes.
# Usage: runs/rect_only_trial/run.sh [work folder]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/rect_only_trial}
mkdir -p "$work"
cd "$work"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  zcat $lib/asap7sc7p5t_$name.lib.gz > $name.lib
done
cp $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib SEQ.lib
cp "$here/trial.v" .
yosys -q "$here/synth.ys" > synth.log

# tag, lowest clock layer, rule on the tree nets, width factor, passes, rule on every layer
while read -r tag bottom rule width passes all; do
  env TAG=$tag CLK_BOTTOM=$bottom RULE=$rule WIDTH_FACTOR=$width ITERS=$passes ALL_LAYERS=$all \
    openroad -no_init -exit "$here/route.tcl" > route_$tag.log 2>&1 &
done <<'CASES'
tree_rule M4 1 2.0 3 1
double_upper M4 1 2.0 3 0
double_upper_10 M4 1 2.0 10 0
spacing_upper M4 1 1.0 10 0
no_rule M4 0 1.0 3 0
CASES
wait
for log in route_*.log; do
  tag=${log#route_}
  tag=${tag%.log}
  result=$(grep -E '^VIOL' "$log") || { echo "$tag: no result, see $work/$log"; exit 1; }
  echo "$tag: ${result##* } violations, $(grep -c 'Rect Only' drc_$tag.rpt || true) Rect Only"
done
