#!/usr/bin/env bash
# Four-state run after reset

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: four_state.sh OUT SIMULATE FILE..." >&2
  exit 2
fi
out=$1
simulate=$2
shift 2

# List the sources for the simulator
mkdir -p "$out"
: > "$out/files.f"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "four_state: $file is missing"
    echo "four_state: FAIL, the run could not start"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

# Run and judge by the exit status and the bench's own verdict
echo "four_state: simulating $# files in four states: $simulate"
$simulate 2>&1 | tee "$out/simulation.log" | grep -v ': warning: '
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^four_state: no control output unknown after reset" "$out/simulation.log"; then
  echo "four_state: FAIL, see $out/simulation.log"
  exit 1
fi
echo "four_state: PASS, no control output unknown after both resets"
