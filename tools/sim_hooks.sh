# Simulator command lines
# Sourced by the drivers in tests/. Poppy runs in four states unless told otherwise.

SIM_THREADS=${SIM_THREADS:-3}
SIM_TIMEOUT=${SIM_TIMEOUT:-900}

# Run a testbench: sim_run LOG TOP FILE_LIST [PLUSARGS...]
sim_run() {
    local log=$1 top=$2 list=$3
    shift 3
    timeout "$SIM_TIMEOUT" poppy sim --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" \
        --top "$top" -f "$list" "$@" > "$log" 2>&1
}

# Run a testbench on a gate netlist, with the cells' delays and timing checks left out
sim_run_gates() {
    local log=$1 top=$2 list=$3
    shift 3
    sim_run "$log" "$top" "$list" -nospecify "$@"
}

# The simulator's one-line version, for the run logs
sim_version() {
    poppy --version 2>&1 | head -1
}
