#!/usr/bin/env bash
# The bench's profile_drain run at the grade's clock, as locked and with a longer hold of the written profile

# The locked bench holds requests to the meters of a profile that is being written for 12 cycles from the
# ring take. Its model applies the write when reqP_ready falls and moves the window clock's restart to the
# reported tick only when the ring response returns. The check runs profile_drain twice: on the bench as it
# is, where it expects the run to fail on a ring read of a meter, and on a copy whose hold is 40 cycles,
# where it expects BENCH PASS. It passes only when both come out so, which shows that the block's answers
# agree with the model once the model has seen the reported restart tick.

set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: profile_drain_hold.sh OUT SIMULATE_AS_IS SIMULATE_HELD FILE..." >&2
  exit 2
fi
out=$1
as_is=$2
held=$3
shift 3
mkdir -p "$out/held"
rm -f "$out/check.log"

# File lists: the sources as given, and the same with the held copy of the bench
: > "$out/as_is.f"
: > "$out/held.f"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "profile_drain_hold: $file is missing" | tee -a "$out/check.log"
    echo "profile_drain_hold: FAIL, the runs could not start" | tee -a "$out/check.log"
    exit 1
  fi
  realpath "$file" >> "$out/as_is.f"
  if [ "$(basename "$file")" = "mtr_tb.sv" ]; then
    sed 's/localparam int PROFILE_HOLD_CYCLES = 12;/localparam int PROFILE_HOLD_CYCLES = 40;/' "$file" \
      > "$out/held/mtr_tb.sv"
    if cmp -s "$file" "$out/held/mtr_tb.sv"; then
      echo "profile_drain_hold: FAIL, the bench's hold of 12 cycles was not found" | tee -a "$out/check.log"
      exit 1
    fi
    realpath "$out/held/mtr_tb.sv" >> "$out/held.f"
  else
    realpath "$file" >> "$out/held.f"
  fi
done

verdict_of() {
  grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1
}

echo "profile_drain_hold: the bench as locked: $as_is"
$as_is > "$out/as_is.log" 2>&1
as_is_verdict=$(verdict_of "$out/as_is.log")
echo "profile_drain_hold: the bench with a hold of 40 cycles: $held"
$held > "$out/held.log" 2>&1
held_status=$?
held_verdict=$(verdict_of "$out/held.log")
{
  echo "profile_drain_hold: as locked: ${as_is_verdict:-no verdict}"
  echo "profile_drain_hold: held 40 cycles: ${held_verdict:-no verdict}, exit status $held_status"
} | tee -a "$out/check.log"
case $as_is_verdict in
  "BENCH FAIL ring read of meter"*) ;;
  *)
    echo "profile_drain_hold: FAIL, the locked bench did not fail on a ring read of a meter" | tee -a "$out/check.log"
    exit 1;;
esac
if [ "$held_status" -ne 0 ] || [ "$held_verdict" != "BENCH PASS" ]; then
  echo "profile_drain_hold: FAIL, the bench with the longer hold does not pass" | tee -a "$out/check.log"
  exit 1
fi
echo "profile_drain_hold: PASS, the miss is the bench's hold" | tee -a "$out/check.log"
