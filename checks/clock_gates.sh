#!/usr/bin/env bash
# Pipe clock gates of the banks

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: clock_gates.sh OUT SIMULATE FILE..." >&2
  exit 2
fi
out=$1
simulate=$2
shift 2
banks=8

# List the sources, with the define that turns on the probes of the RTL hierarchy
mkdir -p "$out"
echo "+define+MTR_RTL_PROBES" > "$out/files.f"
rm -f "$out/check.log"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "clock_gates: $file is missing" | tee -a "$out/check.log"
    echo "clock_gates: FAIL, the run could not start" | tee -a "$out/check.log"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

# Run and judge by the exit status and the bench's verdict
echo "clock_gates: simulating $# files: $simulate"
$simulate 2>&1 | tee "$out/simulation.log" | grep -v ': warning: ' | grep -E "^clock gate: |BENCH|error|Error"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/simulation.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  reason=${verdict#BENCH FAIL }
  if [ "$reason" = "$verdict" ]; then
    reason="exit status $status, verdict '${verdict:-none}'"
  fi
  echo "clock_gates: FAIL, $reason, see $out/simulation.log" | tee -a "$out/check.log"
  exit 1
fi

# Every bank must have been seen both idle and clocked
failed=0
for ((bank = 0; bank < banks; bank++)); do
  line=$(grep "^clock gate: bank $bank: " "$out/simulation.log" | tail -1)
  if [[ ! $line =~ ([0-9]+)\ idle\ edges\ without\ a\ pulse,\ ([0-9]+)\ pulses\ with\ work ]]; then
    echo "clock_gates: bank $bank: no count in the log" | tee -a "$out/check.log"
    failed=1
  elif [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -eq 0 ]; then
    echo "clock_gates: bank $bank: never idle or never clocked, so the run proves nothing for it" | tee -a "$out/check.log"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "clock_gates: FAIL, see $out/simulation.log" | tee -a "$out/check.log"
  exit 1
fi
echo "clock_gates: PASS, every bank's pipe clock pulsed only with work or scan_en, and was seen idle and clocked" \
  | tee -a "$out/check.log"
