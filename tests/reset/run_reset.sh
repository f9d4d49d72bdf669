#!/usr/bin/env bash
# Four-state reset runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source tools/sim_hooks.sh

mode=${1:-rtl}
# A patched copy of the bench can stand in, for a metal ECO that changes what it reads
bench=${RESET_BENCH:-$root/tests/reset/reset_tb.sv}
build=${BUILD:-$root/build/checks/reset}

runs=(
  "+start=x +offset=0"
  "+start=x +offset=1"
  "+start=random +seed=1 +offset=0"
  "+start=random +seed=2 +offset=1"
  "+start=random +seed=3 +offset=0"
)

# Collect the sources
case "$mode" in
  rtl)
    source_root=$(cd "${2:-$root}" && pwd) || exit 1
    name=rtl
    [ "$source_root" != "$root" ] && name=rtl_$(basename "$source_root")
    list=$source_root/rtl/ldl_files.f
    [ -f "$list" ] || { echo "reset: no file list $list"; exit 1; }
    mkdir -p "$build/$name"
    {
      echo "$bench"
      echo "$root/tb/macros/ICGx1_ASAP7_75t_R.v"
      echo "$root/tests/models/tie_cells.v"
      ls "$root"/tb/macros/fakeram*.v
      sed -e 's|//.*||' -e '/^\s*$/d' "$list" | sed "s|^|$source_root/|"
    } > "$build/$name/files.f"
    run_sim=sim_run
    ;;
  netlist)
    netlist=${2:-}
    [ -f "$netlist" ] || { echo "reset: no netlist '$netlist'"; exit 1; }
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
    name=netlist_$(basename "$netlist" .v)
    mkdir -p "$build/$name"
    python3 tests/scan/cell_models.py --out "$build/$name/cells.v" --netlist "$netlist" || exit 1
    {
      echo "$bench"
      echo "$netlist"
      ls "$root"/tb/macros/fakeram*.v
      echo "$build/$name/cells.v"
    } > "$build/$name/files.f"
    run_sim=sim_run_gates
    ;;
  *)
    echo "usage: $0 [rtl [ROOT]] | netlist FILE.v"
    echo "  ROOT holds rtl/ldl_files.f (default this tree); FILE.v is a synthesized or routed netlist"
    exit 1
    ;;
esac

while read -r file; do
  [ -f "$file" ] || { echo "reset: missing source $file"; exit 1; }
done < "$build/$name/files.f"
echo "reset: $name, $(wc -l < "$build/$name/files.f") files, $(sim_version)"

# Run each start
failed=0
for run in "${runs[@]}"; do
  label=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name/$label.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  $run_sim "$log" reset_tb "$build/$name/files.f" $run
  code=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "RESET PASS" ] && ! grep -q 'RESET FAIL' "$log"; then
    echo "reset: $label pass ($seconds s)"
  else
    failed=$((failed + 1))
    [ $code -eq 124 ] && echo "reset: $label timed out after $SIM_TIMEOUT s"
    echo "reset: $label FAIL (exit $code, $seconds s), log $log"
    grep -m 8 'RESET FAIL\|ERROR\|Error' "$log" | sed 's/^/    /'
  fi
done

echo "reset: $name $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
