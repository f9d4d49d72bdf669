#!/usr/bin/env bash
# Equivalence of two combinational cones
set -euo pipefail

work=$1
gold=$2
gate=$3
threads=${THREADS:-4}
libs=${PLATFORM_DIR}/lib/NLDM

# Start from an empty folder, with the inputs one folder below it
# eqcheck refuses inputs in its working folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$gold" "$work/in/gold.v"
cp "$gate" "$work/in/gate.v"

# Copy the standard cell libraries
liberty=()
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                 SIMPLE_${vt}_SS_nldm_211120; do
        zcat "$libs/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
        liberty+=("in/$group.lib")
    done
    cp "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/"
    liberty+=("in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# Write the job
# The golden cone holds single-bit gates of Yosys and the candidate the layout's cells. The job
# names no mode, so the outputs are compared one to one, and it gets no synthesis hints.
{
    echo "input_paths: ['in/gold.v', 'in/gate.v']"
    echo "verilog_design1_top: 'gold'"
    echo "verilog_design2_top: 'gate'"
    echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
    echo "fine_cells: golden"
    echo "threads: $threads"
    echo "budget_wall_s: ${EQUIV_WALL:-900}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove, and pass on exit 0 alone
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -o "Verdict: .*" run.log | cut -c1-160 || tail -3 run.log
case $status in
    0) echo "equiv-unit: PASS in $(python3 -c 'import json; print(round(json.load(open("report.json"))["resources"]["wall_s"], 1))') s" ;;
    1) echo "equiv-unit: FAIL, not equivalent" ;;
    2) echo "equiv-unit: FAIL, no answer" ;;
    *) echo "equiv-unit: FAIL, eqcheck exit $status" ;;
esac
exit $status
