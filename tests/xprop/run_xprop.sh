#!/bin/bash
# Four-state runs of the top and the partition from reset

set -u
cd "$(dirname "$0")/../.."

rtl=${XPROP_RTL:-rtl}
build=${XPROP_BUILD:-build/xsim/xprop}
simulator=${SIMULATOR:-tools/sim.sh}
seed=${SIM_SEED:-1}
passed=0
failed=0

# collect the sources, package first
sources=("$rtl/pdm_pkg.sv")
for file in "$rtl"/*.sv rtl/macros/*.sv tb/models/*.sv; do
  [ -f "$file" ] && [ "$file" != "$rtl/pdm_pkg.sv" ] && sources+=("$file")
done
echo "xprop: ${#sources[@]} source files from $rtl"

# run each testbench and add its count
for bench in xprop_top_tb xprop_partition_tb; do
  log="$build/$bench.log"
  start=$(date +%s%N)
  echo "xprop: $bench"
  "$simulator" --top "$bench" --seed "$seed" --log "$log" "${sources[@]}" "tests/xprop/$bench.sv"
  status=$?
  echo "xprop: $bench took $(( ($(date +%s%N) - start) / 1000000 )) ms, exit status $status"
  count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$count" ]; then
    echo "FAIL $bench: it ended without a count, see $log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$count" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$count" | cut -d' ' -f3)))
  if [ $status -ne 0 ]; then
    echo "FAIL $bench: exit status $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
