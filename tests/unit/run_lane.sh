#!/usr/bin/env bash
# Lane unit test in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/unit}
cases=$root/tests/cases/lane
cd "$root"

echo "lane: generating vectors in $cases"
python3 tests/cases/lane/gen_lane.py

echo "lane: building in $build"
mkdir -p "$build"
sources=(
  rtl/pdm_pkg.sv
  rtl/macros/fakeram7_128x64.sv
  rtl/pdm_sram_128x64.sv
  rtl/pdm_delay_line.sv
  rtl/pdm_rotator.sv
  rtl/pdm_cpe_power.sv
  rtl/pdm_cpe_window.sv
  rtl/pdm_cpe_coupling.sv
  rtl/pdm_cpe_normalize.sv
  rtl/pdm_cordic_vec.sv
  rtl/pdm_cpe_unwrap.sv
  rtl/pdm_cordic_rot.sv
  rtl/pdm_phase_estimator.sv
  rtl/pdm_lane.sv
  tests/unit/lane_tb.sv
)
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module lane_tb -Mdir "$build/obj" -o lane_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "lane: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# run every case, add up the closing lines
total_passed=0
total_failed=0
for cfg in "$cases"/*_cfg.hex; do
  name=$(basename "$cfg" _cfg.hex)
  log=$build/$name.log
  "$build/obj/lane_tb" +case="$name" +folder="$cases" | tee "$log" || true
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    echo "lane: $name ended without a result"
    total_failed=$((total_failed + 1))
    continue
  fi
  case_passed=$(echo "$result" | cut -d' ' -f1)
  case_failed=$(echo "$result" | cut -d' ' -f3)
  if [ "$case_passed" -eq 0 ]; then
    echo "lane: $name checked nothing"
    case_failed=$((case_failed + 1))
  fi
  total_passed=$((total_passed + case_passed))
  total_failed=$((total_failed + case_failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
