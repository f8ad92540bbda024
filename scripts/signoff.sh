#!/usr/bin/env bash
# the full sign-off of a built database: the sign-off command, then the project's own checks;
# every step runs, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

build=${PEA_BUILD:-build/pea}
jobs=${SIGNOFF_JOBS:-8}
mkdir -p build/signoff-all
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "build/signoff-all/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/signoff-all/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 20 "build/signoff-all/$name.log"
    echo "signoff: $name failed"
  fi
}

# the sign-off command reads files under $build; patience for a block of this size
step command signoff run signoff/pea.toml -D build="$build" --out build/signoff/pea -j "$jobs"
# static IR drop at the slow and fast corners too, by the same limit; each in a folder of its own
step ir-ss signoff run signoff/pea.toml -D build="$build" -D power_corner=SS --only power,ir --out build/signoff/pea_ss -j "$jobs"
step ir-ff signoff run signoff/pea.toml -D build="$build" -D power_corner=FF --only power,ir --out build/signoff/pea_ff -j "$jobs"
step scan-shift env SCAN_ODB="$build/final.odb" scripts/scan_shift.sh
step scan-shift-fault env SCAN_ODB="$build/final.odb" scripts/scan_shift.sh --fault
step fourstate scripts/fourstate.sh
step targets make targets PEA_BUILD="$build"
step ir-maps make ir-maps PEA_BUILD="$build" TARGETS_IR_DIR=build/signoff/pea/ir
step gds-picture make gds-picture PEA_BUILD="$build"

echo "signoff: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
