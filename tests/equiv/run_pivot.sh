#!/usr/bin/env bash
# Reciprocal multiplier cones against the RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-}
build=${2:-build/equiv-pivot/proof}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
unit_check=${UNIT_CHECK:-}
only=${PIVOT_GROUPS:-}
plant=${PLANT:-}

# Each group is proved on its own: a name and the register patterns of ldl_recip
groups=(
  "seed:seed_1*"
  "correction:correction_3*"
  "error:error_2*"
)

if [ ! -f "$netlist" ]; then
  echo "usage: $0 NETLIST.v [OUT_DIR]"
  echo "  NETLIST.v is a flat netlist of ldl that keeps the RTL's register names"
  exit 2
fi
for tool in yosys python3 cc; do
  command -v "$tool" > /dev/null || { echo "equiv-pivot: FAIL, $tool is not on the PATH"; exit 2; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "equiv-pivot: $netlist into $build, $(yosys -V | cut -d' ' -f1-2)"

# Collect the libraries of every cell that the layout may use
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  liberty+=("$platform/lib/NLDM/$macro.lib")
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || { echo "equiv-pivot: FAIL, missing library $file"; exit 2; }
done

# Map the RTL unit to single-bit gates, flip-flops named as synthesis names them
# The seed tables are read through muxes whose inputs past the last entry are x. Such an x
# is taken as either value, as the sign-off compare takes it, so those inputs are removed.
cat > "$build/rtl_unit.ys" <<EOF
read_slang $root/rtl/ldl_recip.sv --top ldl_recip
proc
flatten
opt_clean
techmap
opt_expr -mux_undef
opt_clean
splitnets
rename -wire t:\$_DFF_P_
write_json $build/rtl_unit.json
EOF
if ! yosys -q -l "$build/rtl_unit.log" -s "$build/rtl_unit.ys" > /dev/null 2>&1; then
  tail -5 "$build/rtl_unit.log"
  echo "equiv-pivot: FAIL, the RTL unit could not be read"
  exit 2
fi

# Plant a fault in a copy of the netlist, for a run that must find it
if [ -n "$plant" ]; then
  if ! python3 tests/equiv/plant_fault.py --netlist "$netlist" --liberty "${liberty[@]}" --register "$plant" \
      --hold scan_en=0 --out "$build/planted.v" | tee "$build/plant.log"; then
    echo "equiv-pivot: FAIL, no fault planted"
    exit 2
  fi
  netlist=$build/planted.v
fi

# Record a group's result: NAME ROUTE CODE TEXT
status=0
equal=0
summary=()
record() {
  summary+=("$1, $2: $4")
  case $3 in
    0) equal=$((equal + 1)) ;;
    1) [ $status = 0 ] && status=1 ;;
    *) status=2 ;;
  esac
}

for entry in "${groups[@]}"; do
  name=${entry%%:*}
  patterns=${entry#*:}
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    continue
  fi
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  echo "equiv-pivot: $name, registers $patterns"

  # Cut the cones out of both designs
  # shellcheck disable=SC2086
  if ! python3 tests/equiv/cones.py --netlist "$netlist" --liberty "${liberty[@]}" \
      --rtl-json "$build/rtl_unit.json" --unit ldl_recip --scope u_pivot.u_recip. \
      --registers $patterns --hold scan_en=0 --gold "$work/gold.v" --gate "$work/gate.v" \
      --gate-cells "$work/gate_cells.v" --points "$work/points.txt" > "$work/cones.log" 2>&1; then
    cat "$work/cones.log"
    record "$name" cones 2 "no cones"
    continue
  fi
  grep -E "cone|registers of" "$work/cones.log" | grep -v "^cones: wrote [^0-9]"
  points=$(wc -l < "$work/points.txt")

  # Prove the cones with the equivalence hook, where one is given
  if [ -n "$unit_check" ]; then
    start=$(date +%s)
    if yosys -q -l "$work/gold_cells.log" -p "read_verilog $work/gold.v; hierarchy -top gold; techmap; opt_clean; \
        write_verilog -noattr $work/gold_cells.v" > /dev/null 2>&1; then
      $unit_check "$work/unit" "$work/gold_cells.v" "$work/gate_cells.v" | tee "$work/unit.log"
      code=${PIPESTATUS[0]}
    else
      code=2
    fi
    seconds=$(( $(date +%s) - start ))
    case $code in
      0) record "$name" "unit proof" 0 "$points registers equal in $seconds s" ;;
      1) record "$name" "unit proof" 1 "not equal, after $seconds s" ;;
      *) record "$name" "unit proof" 2 "no answer (exit $code) after $seconds s" ;;
    esac
  fi

  # Write each side as an AIG and both as one C program
  start=$(date +%s)
  ok=1
  for side in gold gate; do
    yosys -q -l "$work/$side.aig.log" -p "read_verilog $work/$side.v; hierarchy -top $side; techmap; opt_clean; \
        aigmap; write_aiger -ascii -symbols $work/$side.aag" > /dev/null 2>&1 || ok=0
  done
  [ $ok = 1 ] && { python3 tests/equiv/aig_to_c.py "$work/gold.aag" "$work/gate.aag" -o "$work/cones.h" || ok=0; }
  [ $ok = 1 ] && { cc -O2 -Wno-psabi -pthread -DCONES="\"$work/cones.h\"" -o "$work/exhaust" \
      tests/equiv/exhaust.c > "$work/cc.log" 2>&1 || ok=0; }
  if [ $ok = 0 ]; then
    record "$name" "every pattern" 2 "not built, logs in $work"
    continue
  fi

  # Run every input pattern
  "$work/exhaust" "$threads" | tee "$work/exhaust.log"
  code=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  if [ "$code" -eq 0 ] && grep -q "^exhaust: PASS" "$work/exhaust.log"; then
    record "$name" "every pattern" 0 "$points registers equal in $seconds s"
  elif [ "$code" -eq 1 ]; then
    record "$name" "every pattern" 1 "$(grep -o '[^ ]* differs' "$work/exhaust.log" | head -1), after $seconds s"
  else
    record "$name" "every pattern" 2 "exit $code after $seconds s"
  fi
done

[ ${#summary[@]} -gt 0 ] || { echo "equiv-pivot: FAIL, no group ran"; exit 2; }
for line in "${summary[@]}"; do
  echo "equiv-pivot: $line"
done
# A planted fault passes only where every route finds it
if [ -n "$plant" ]; then
  [ $status = 1 ] && [ $equal -gt 0 ] && status=0
  case $status in
    1) echo "equiv-pivot: PASS, every route found the planted fault"; exit 0 ;;
    0) echo "equiv-pivot: FAIL, the planted fault was not found by every route"; exit 1 ;;
    *) echo "equiv-pivot: FAIL, not every route ran"; exit 2 ;;
  esac
fi
case $status in
  0) echo "equiv-pivot: PASS" ;;
  1) echo "equiv-pivot: FAIL, the netlist differs from the RTL" ;;
  *) echo "equiv-pivot: FAIL, not every route ran" ;;
esac
exit $status
