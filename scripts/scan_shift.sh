#!/bin/bash
# Scan shift simulation of one level's netlist: scan_shift.sh LEVEL WORK_DIR
set -euo pipefail

level=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?the simulator hook is not set}"
: "${NETLIST:?no netlist given}"
: "${CHAINS:?no chain report given}"

for file in "$NETLIST" "$CHAINS" ${PARTITION_NETLIST:-} ${PARTITION_CHAINS:-}; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, $file is missing"
    exit 1
  fi
done

mkdir -p "$work"
python3 "$root/scripts/sim_cells.py" "$PLATFORM_DIR/verilog/stdcell" "$work/cells.v"

generator=(python3 "$root/scripts/scan_chains.py" --level "$level" --netlist "$NETLIST" --chains "$CHAINS"
  --output "$work")
if [ "$level" = re_encoder ]; then
  generator+=(--partition-chains "$PARTITION_CHAINS" --partitions "$PARTITIONS")
fi
"${generator[@]}"

{
  for model in $MEMORY_MODELS; do
    echo "$model"
  done
  echo "$work/cells.v"
  if [ "$level" = re_encoder ]; then
    echo "$PARTITION_NETLIST"
  fi
  echo "$NETLIST"
  echo "$work/scan_shift_dut.sv"
  echo "$root/tb/scan_shift_tb.sv"
} > "$work/files.f"

# A run that ends without the verdict line, or times out, fails too.
status=0
timeout "${SIM_TIMEOUT:-1800}" "$SIMULATE" "$work/files.f" scan_shift_tb "+chain_table=$work/scan_chains.mem" \
  > "$work/simulation.log" 2>&1 || status=$?
grep '^scan_shift:' "$work/simulation.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: PASS' "$work/simulation.log"; then
  echo "scan_shift: FAIL on $level (exit $status), see $work/simulation.log"
  exit 1
fi
