#!/usr/bin/env bash
# Workload figure over seeds

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: workload_seeds.sh OUT SIMULATE FILE..." >&2
  echo "SIMULATE is the simulator's command line, with @SEED@ where each run's seed goes" >&2
  exit 2
fi
out=$1
simulate=$2
shift 2

bar=3500
seeds=(1 2 3 4 5 6 7 8)

# List the sources once for every run
mkdir -p "$out"
: > "$out/files.f"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "workload_seeds: $file is missing"
    echo "workload_seeds: FAIL, the runs could not start"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

if [[ $simulate != *@SEED@* ]]; then
  echo "workload_seeds: the command has no @SEED@, so every run would repeat one seed"
  echo "workload_seeds: FAIL, the runs could not start"
  exit 1
fi

# Run each seed and keep its figure
table=$out/figures.txt
rm -f "$table" "$out"/seed_*.log
failed=0
figures=()
echo "workload_seeds: ${#seeds[@]} seeds, $# files, logs in $out"
for seed in "${seeds[@]}"; do
  log=$out/seed_$seed.log
  command=${simulate//@SEED@/$seed}
  echo "workload_seeds: seed $seed: $command"
  start=$SECONDS
  $command > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  line=$(grep '^FIGURE updates_per_kcycle' "$log" | tail -1)
  value=${line#FIGURE updates_per_kcycle }

  # Judge the run before its figure
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "workload_seeds: seed $seed: FAIL, exit status $status, verdict '${verdict:-none}', see $log"
    grep -E 'error|Error|BENCH FAIL' "$log" | grep -v ': warning: ' | head -5
    failed=$((failed + 1))
    continue
  fi
  if [ -z "$line" ]; then
    echo "workload_seeds: seed $seed: FAIL, no FIGURE updates_per_kcycle line in $log"
    failed=$((failed + 1))
    continue
  fi
  if ! [[ $value =~ ^[0-9]+$ ]]; then
    echo "workload_seeds: seed $seed: FAIL, cannot read a figure from '$line'"
    failed=$((failed + 1))
    continue
  fi

  figures+=("$seed $value")
  if [ "$value" -lt "$bar" ]; then
    echo "workload_seeds: seed $seed: $value updates per kcycle, below the bar of $bar ($((SECONDS - start)) s)"
  else
    echo "workload_seeds: seed $seed: $value updates per kcycle ($((SECONDS - start)) s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "workload_seeds: FAIL, $failed of ${#seeds[@]} runs failed or gave no figure, so no spread is written"
  exit 1
fi

# Write the table and the spread
{
  printf "%-6s %s\n" seed updates_per_kcycle
  for row in "${figures[@]}"; do
    read -r seed value <<< "$row"
    if [ "$value" -lt "$bar" ]; then
      printf "%-6s %-6s below the bar of %s\n" "$seed" "$value" "$bar"
    else
      printf "%-6s %s\n" "$seed" "$value"
    fi
  done
  echo
  printf "%s\n" "${figures[@]}" | awk -v bar="$bar" '
    NR == 1 { low = high = $2; low_seed = high_seed = $1 }
    { sum += $2; if ($2 < low) { low = $2; low_seed = $1 } if ($2 > high) { high = $2; high_seed = $1 } if ($2 < bar) below++ }
    END {
      printf "lowest   %d (seed %d)\n", low, low_seed
      printf "mean     %.1f\n", sum / NR
      printf "highest  %d (seed %d)\n", high, high_seed
      printf "below the bar of %d: %d of %d seeds\n", bar, below, NR
    }'
} > "$table"

cat "$table"
echo "workload_seeds: done, table in $table"
