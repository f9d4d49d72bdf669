#!/usr/bin/env bash
# Scan shift flush
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source tools/sim_hooks.sh

netlist=${1:-}
if [ ! -f "$netlist" ]; then
  echo "usage: $0 NETLIST.v"
  echo "  NETLIST.v is the stitched netlist written from a placed or routed layout"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
name=$(basename "$netlist" .v)
build=${BUILD:-$root/build/checks/scan}/$name
mkdir -p "$build"
echo "scan: $netlist, $(sim_version)"

# Write the cell models and the bench
python3 tests/scan/cell_models.py --out "$build/cells.v" --netlist "$netlist" || exit 1
macros=$(ls "$root"/tb/macros/fakeram*.v)
model_args=$(for file in "$build/cells.v" $macros; do printf -- '--models %s ' "$file"; done)
# shellcheck disable=SC2086
python3 tests/scan/gen_scan_tb.py --netlist "$netlist" $model_args \
    --out "$build/scan_tb.sv" --chains-out "$build/chains.txt" || { echo "scan: FAIL, no bench"; exit 1; }
printf '%s\n' "$build/scan_tb.sv" "$netlist" "$build/cells.v" $macros > "$build/files.f"

# Shift
start=$(date +%s)
sim_run_gates "$build/scan.log" scan_tb "$build/files.f"
code=$?
seconds=$(( $(date +%s) - start ))
grep '^scan_tb: chain .* length' "$build/scan.log" | sed 's/^scan_tb/scan/'
last=$(grep -v '^\s*$' "$build/scan.log" | tail -1)
if [ $code -eq 0 ] && [ "$last" = "SCAN PASS" ] && ! grep -q 'SCAN FAIL' "$build/scan.log"; then
  echo "scan: pass ($seconds s), log $build/scan.log"
  exit 0
fi
[ $code -eq 124 ] && echo "scan: timed out after $SIM_TIMEOUT s"
echo "scan: FAIL (exit $code, $seconds s), log $build/scan.log"
grep -m 10 'SCAN FAIL\|ERROR\|Error' "$build/scan.log" | sed 's/^/    /'
exit 1
