#!/usr/bin/env bash
# the full sign-off of a built database: the sign-off command, then the project's own checks;
# every step runs, and the summary line counts them
# Steps that read nothing of each other run side by side with the sign-off command: the IR runs at SS and
# FF, then the project's scan simulations and targets, and the four-state simulation and layout pictures.
# The IR maps of the command's own run come last. Each step's status goes to a file.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${PEA_BUILD:-build/pea}
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes the command's figures to runs/signoff.csv (its --record), to be committed
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
log_dir=build/signoff-all
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%T)"
  "$@" > "$log_dir/$name.log" 2>&1
  echo $? > "$log_dir/$name.status"
  echo "signoff: $name ended $(date +%T) with status $(cat "$log_dir/$name.status")"
}

# hand-off views first, since the command compares the committed ones with them
step handoff make handoff PEA_BUILD="$build"

# the sign-off command reads files under $build; patience for a block of this size
step command signoff run signoff/pea.toml -D build="$build" --out build/signoff/pea -j "$jobs" "${record[@]}" &
# static IR drop at the slow and fast corners too, by the same limit, each in a folder of its own; then the
# project's scan simulations and targets, while the command runs on
side=${SIGNOFF_SIDE_JOBS:-2}
(
  step ir-ss signoff run signoff/pea.toml -D build="$build" -D power_corner=SS --only power,ir \
    --out build/signoff/pea_ss -j "$side" &
  step ir-ff signoff run signoff/pea.toml -D build="$build" -D power_corner=FF --only power,ir \
    --out build/signoff/pea_ff -j "$side" &
  wait
  step scan-shift env SCAN_ODB="$build/final.odb" scripts/scan_shift.sh &
  step scan-shift-fault env SCAN_ODB="$build/final.odb" SCAN_BUILD=build/scan_shift_fault_run \
    scripts/scan_shift.sh --fault &
  step targets make targets PEA_BUILD="$build" &
  wait
) &
step fourstate scripts/fourstate.sh &
step crossing scripts/crossing.sh &
step gds-picture make gds-picture PEA_BUILD="$build" &
wait
# the IR maps of the command's own run (TT)
step ir-maps make ir-maps PEA_BUILD="$build" TARGETS_IR_DIR=build/signoff/pea/ir

passed=0
failed=0
failures=()
for name in handoff command scan-shift scan-shift-fault fourstate crossing ir-ss ir-ff targets ir-maps gds-picture; do
  echo "== $name"
  if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    tail -n 3 "$log_dir/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 20 "$log_dir/$name.log" 2>/dev/null || echo "no log"
    echo "signoff: $name failed"
  fi
done
echo "signoff: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
