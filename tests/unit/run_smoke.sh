#!/usr/bin/env bash
# Top-level smoke run in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SMOKE_BUILD:-$root/build/top/smoke}
stubs=${SMOKE_STUBS:-$root/build/top/stubs}
cd "$root"

echo "smoke: building in $build"
mkdir -p "$build"

# build another lane count from a copy of the package
package=rtl/pdm_pkg.sv
if [ -n "${SMOKE_LANES:-}" ]; then
  package=$build/pdm_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$SMOKE_LANES;/" rtl/pdm_pkg.sv > "$package"
  grep -q "LANES = $SMOKE_LANES;" "$package" || { echo "smoke: cannot set LANES"; echo "0 passed, 1 failed"; exit 1; }
  echo "smoke: LANES set to $SMOKE_LANES"
fi

# collect sources with the package first, SMOKE_STAND_INS=1 replaces the units by stand-ins
units=(pdm_stokes_tracker pdm_matrix_unit pdm_lane)
stand_ins=${SMOKE_STAND_INS:-0}
sources=("$package")
for file in rtl/*.sv rtl/macros/*.sv tb/models/*.sv; do
  [ -e "$file" ] || continue
  [ "$file" = rtl/pdm_pkg.sv ] && continue
  if [ "$stand_ins" = 1 ] && [[ " ${units[*]} " == *" $(basename "$file" .sv) "* ]]; then
    continue
  fi
  sources+=("$file")
done

# take a stand-in for every unit that has not landed yet
plusargs=()
lane_stub=0
for unit in "${units[@]}"; do
  if [ "$stand_ins" != 1 ] && [ -e "rtl/$unit.sv" ]; then
    echo "smoke: $unit from rtl/"
  elif [ -e "$stubs/$unit.sv" ]; then
    echo "smoke: $unit from the stand-in in $stubs"
    sources+=("$stubs/$unit.sv")
    [ "$unit" = pdm_lane ] && lane_stub=1
  else
    echo "smoke: $unit is missing, neither rtl/$unit.sv nor a stand-in exists"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Stand-in lanes pass symbols through, so the slot mapping can be checked. Real lanes
# change the data, so only the valid timing is checked.
if [ "$lane_stub" = 1 ]; then
  plusargs+=(+check_data)
fi

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps \
  --top-module smoke_tb --Mdir "$build" -o smoke_tb \
  "${sources[@]}" tests/unit/smoke_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "smoke: build failed"
  echo "0 passed, 1 failed"
  exit 1
}

echo "smoke: running"
"$build/smoke_tb" "${plusargs[@]}" | tee "$build/run.log" || true

# repeat the bench's count last, a run that printed none has failed
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ -z "$result" ]; then
  echo "smoke: the bench ended without a count"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[[ "$result" == *" 0 failed" ]]
