#!/usr/bin/env bash
# Reset views across the clock domains

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: reset_views.sh OUT SIMULATE FILE..." >&2
  exit 2
fi
out=$1
simulate=$2
shift 2

# List the sources, with the define that turns on the assertions on the RTL hierarchy
mkdir -p "$out"
echo "+define+MTR_RTL_PROBES" > "$out/files.f"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "reset_views: $file is missing"
    echo "reset_views: FAIL, the run could not start"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

# Run the testbench's reset sweeps and judge by the exit status and the bench's verdict
echo "reset_views: simulating $# files: $simulate"
$simulate 2>&1 | tee "$out/simulation.log" | grep -v ': warning: ' | grep -E "reset views|BENCH|error|Error" | head -20
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || [ "$(grep -E 'BENCH (PASS|FAIL)' "$out/simulation.log" | tail -1)" != "BENCH PASS" ] \
  || ! grep -q "^reset views: " "$out/simulation.log"; then
  echo "reset_views: FAIL, see $out/simulation.log"
  exit 1
fi
echo "reset_views: PASS, each domain saw the other's reset only at its own clock edges"
