#!/bin/bash
# Simulator run of one testbench

set -u

log=""
top=""
seed=1
gates=0
includes=()
plusargs=()
sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --log) log=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --gates) gates=1; shift ;;
    --include) includes+=(-I "$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) sources+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "sim: give --top, --log and the sources"
  exit 2
fi

# Four states from X. A netlist runs on the cell models' functions alone,
# without their zero-delay paths and timing checks.
options=(--top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps "${includes[@]}")
if [ "$gates" = 1 ]; then
  options+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
echo "sim: poppy sim ${options[*]} ${sources[*]} ${plusargs[*]}" > "$log"
poppy sim "${options[@]}" "${sources[@]}" "${plusargs[@]}" 2>&1 | tee -a "$log"
exit "${PIPESTATUS[0]}"
