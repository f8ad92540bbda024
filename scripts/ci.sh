#!/usr/bin/env bash
# the landing checks; every step runs, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

# The function checks and the flow share the threads and run side by side. Early sign-off starts when
# the flow ends, by which time the function checks have finished, so it takes all of them.
threads=${CI_THREADS:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))

mkdir -p build/ci
rm -f build/ci/*.status

run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

# function checks
(
  run bench signoff run signoff/pea.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j "$half"
  run model make model-check
  run fourstate make fourstate
  run crossing make crossing
) &

# flow through global placement, then early sign-off on its database
(
  run flow make ci-flow FLOW_THREADS="$half"
  run early signoff run signoff/pea.toml --early build/pea/6_scan_stitch.odb --out build/signoff/ci-early -j "$threads"
) &

wait

passed=0
failed=0
failures=()
for name in bench model fourstate crossing flow early; do
  status=1
  seconds=0
  if [ -f "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  fi
  echo "ci: $name, $seconds s"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 20 "build/ci/$name.log"
    echo "ci: $name failed"
  fi
done

echo "ci: $SECONDS s with $threads threads, failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
