#!/usr/bin/env bash
# Window number and stamp wrap

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: window_wrap.sh OUT SIMULATE FILE..." >&2
  exit 2
fi
out=$1
simulate=$2
shift 2

# List the sources for the simulator
mkdir -p "$out"
: > "$out/files.f"
rm -f "$out/check.log"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "window_wrap: $file is missing" | tee -a "$out/check.log"
    echo "window_wrap: FAIL, the run could not start" | tee -a "$out/check.log"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

# Run past the wrap and show each boundary as it passes
echo "window_wrap: simulating $# files: $simulate"
start=$SECONDS
$simulate 2>&1 | tee "$out/simulation.log" | grep --line-buffered -v ': warning: ' \
  | grep --line-buffered -E "phase: (tick|window) [0-9]+ to |^window wrap: |BENCH|error|Error"
status=${PIPESTATUS[0]}
seconds=$((SECONDS - start))

# Judge by the exit status, the bench's verdict and its count of crossings
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/simulation.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || ! grep -q "^window wrap: " "$out/simulation.log"; then
  last=$(grep -E "phase: " "$out/simulation.log" | tail -1 | sed 's/.*phase: //')
  reason=${verdict#BENCH FAIL }
  if [ "$reason" = "$verdict" ]; then
    reason="exit status $status, verdict '${verdict:-none}'"
  fi
  echo "window_wrap: FAIL after '${last:-start-up}': $reason" \
    "($seconds s), see $out/simulation.log" | tee -a "$out/check.log"
  exit 1
fi
echo "window_wrap: PASS, $(grep '^window wrap: ' "$out/simulation.log" | sed 's/^window wrap: //') ($seconds s)" \
  | tee -a "$out/check.log"
