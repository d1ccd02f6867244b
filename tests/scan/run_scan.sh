#!/bin/bash
# Scan shift and capture simulation of the top netlist

set -u
cd "$(dirname "$0")/../.."

stage=${SCAN_STAGE:-place}
top_netlist=${SCAN_TOP_NETLIST:-build/pnr/pdm_top/$stage.v}
partition_netlist=${SCAN_PARTITION_NETLIST:-build/pnr/pdm_partition/$stage.v}
build=${SCAN_BUILD:-build/xsim/scan/$stage}
simulator=${SIMULATOR:-tools/sim.sh}
seed=${SIM_SEED:-1}
passed=0
failed=0

function finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

mkdir -p "$build"
start=$(date +%s)

# trace the chains in both netlists
echo "scan: chains of $top_netlist and $partition_netlist"
if python3 tests/scan/scan_chains.py --top "$top_netlist" --partition "$partition_netlist" --out "$build"; then
  echo "PASS chains: every scan flop on one of the chains, partitions in index order"
  passed=$((passed + 1))
else
  echo "FAIL chains: see above"
  failed=$((failed + 1))
  finish
fi

# write the cell models of every Vt flavour
if ! python3 tests/scan/cell_models.py --out "$build/cells.v"; then
  echo "FAIL cell models: see above"
  failed=$((failed + 1))
  finish
fi

# shift, capture and unload
simulation_start=$(date +%s)
"$simulator" --gates --top scan_tb --seed "$seed" --log "$build/sim.log" --include "$build" "+tables=$build" \
  tests/scan/scan_tb.sv "$build/cells.v" rtl/macros/fakeram7_128x64.sv "$top_netlist" "$partition_netlist"
status=$?
end=$(date +%s)
echo "scan: simulation $((end - simulation_start)) s, $((end - start)) s in all, exit status $status"

# add the testbench's count to this script's
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$count" ]; then
  echo "FAIL simulation: it ended without a count, see $build/sim.log"
  failed=$((failed + 1))
  finish
fi
passed=$((passed + $(echo "$count" | cut -d' ' -f1)))
failed=$((failed + $(echo "$count" | cut -d' ' -f3)))
if [ $status -ne 0 ]; then
  echo "FAIL simulation: exit status $status"
  failed=$((failed + 1))
fi
finish
