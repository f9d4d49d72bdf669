#!/usr/bin/env bash
# Build and run the top testbench in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
threads=${THREADS:-3}
period=1.072
cd "$root"

runs=(
  "+test=workload"
  "+test=random +seed=11"
  "+test=stall +seed=12"
  "+test=cases +seed=13"
  "+test=errors +seed=14"
  "+test=abort +seed=15"
  "+test=csr +seed=16"
  "+test=resets +seed=17 +cfg_phase=1"
  "+test=minreset +seed=18 +sweep=start"
  "+test=minreset +seed=19 +sweep=done +cfg_phase=1"
  "+test=desc +seed=20"
)

# check that the bench catches each fault of the shell, with --faults
if [ "${1:-}" = "--faults" ]; then
  faults=(
    "1 +test=desc +seed=20"
    "2 +test=desc +seed=20"
    "3 +test=random +seed=11"
    "4 +test=stall +seed=12"
    "5 +test=resets +seed=17"
    "6 +test=csr +seed=16"
    "7 +test=errors +seed=14"
    "8 +test=csr +seed=16"
    "9 +test=resets +seed=17"
    "10 +test=stall +seed=12"
    "11 +test=abort +seed=15"
    "12 +test=desc +seed=20"
    "13 +test=workload"
  )
  mkdir -p "$build/faults"
  sed 's/^module ldl\b/module ldl_real/' rtl/ldl.sv > "$build/faults/ldl_real.sv"
  others=$(sed 's/#.*//' rtl/ldl_files.f | grep -v '^rtl/ldl\.sv$')
  echo "building the fault shell in $build/faults"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module ldl_tb -j "$threads" \
      --Mdir "$build/faults/obj" -o ldl_tb \
      tb/ldl_tb.sv tb/macros/*.v $others "$build/faults/ldl_real.sv" tb/ldl_fault_shell.sv \
      > "$build/faults/build.log" 2>&1; then
    tail -30 "$build/faults/build.log"
    echo "BUILD FAILED"
    exit 1
  fi
  missed=0
  for entry in "${faults[@]}"; do
    fault=${entry%% *}
    run=${entry#* }
    log="$build/faults/fault$fault.log"
    # shellcheck disable=SC2086
    timeout 120 "$build/faults/obj/ldl_tb" $run +fault=$fault +period_ns=$period > "$log" 2>&1
    first=$(grep -m 1 'BENCH FAIL' "$log")
    if [ -n "$first" ]; then
      echo "fault $fault caught by $run: ${first#BENCH FAIL: }" | cut -c 1-160
    else
      echo "fault $fault NOT caught by $run"
      missed=$((missed + 1))
    fi
  done
  echo "$(( ${#faults[@]} - missed )) passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

# pick runs by name, e.g. ./tb/run_bench.sh csr resets
if [ $# -gt 0 ]; then
  picked=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      case "$run" in *"+test=$name "*|*"+test=$name") picked+=("$run") ;; esac
    done
  done
  runs=("${picked[@]}")
fi

# build
mkdir -p "$build"
echo "building ldl_tb in $build"
sources=$(sed 's/#.*//' rtl/ldl_files.f)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ldl_tb -j "$threads" \
    --Mdir "$build/obj" -o ldl_tb \
    tb/ldl_tb.sv tb/macros/*.v $sources > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# run
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/ldl_tb" $run +period_ns=$period > "$log" 2>&1
  rc=$?
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %s %6.2f s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)"
  grep -h '^FIGURE' "$log" | sed 's/^/    /'
  if [ $verdict = FAIL ]; then
    grep -m 5 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/    /'
  fi
done
end=$(date +%s.%N)
printf 'all runs: %.1f s wall time\n' "$(echo "$end - $start" | bc)"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
