#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL
set -euo pipefail

work=$1
netlist=$2
file_list=$3
stages=$4
threads=${THREADS:-8}
libs=${PLATFORM_DIR}/lib/NLDM
root=$(pwd)

# Start from an empty folder, with the inputs one folder below it
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the
# real folder and every input is copied under in/.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
sources=$(sed -e 's|//.*||' "$file_list" | xargs -n1 | sed -e "s|^|$root/|")

# Collect the libraries of every cell the layout may use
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
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    cp "$libs/$macro.lib" "$work/in/"
    liberty+=("in/$macro.lib")
done

# Write the reference without the scan outputs
echo "equiv: reference of $file_list"
cd "$work"
box_libs=()
for lib in in/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib in/SIMPLE_RVT_SS_nldm_211120.lib \
           in/fakeram_256x128.lib in/fakeram_256x64.lib \
           in/fakeram7_256x32.lib; do
    box_libs+=(--lib "$lib")
done
gatesyn ref --top ldl "${box_libs[@]}" --remove-port scan_out --findings in/ref.findings \
    -o in/ref.v $sources > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# Copy the netlist with scan_out turned into a wire
echo "equiv: netlist $netlist"
python3 - "$root/$netlist" in/net.v <<'PYTHON'
import itertools, re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body, count = re.subn(r"^\s*output\s+\[7:0\]\s+scan_out\s*;", " wire [7:0] scan_out;", body, count=1, flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit("equiv: could not take scan_out off the netlist")

# Fold each layout copy of a clock gate back into its gate
# Layout splits a gate whose flops spread and names each copy NAME_splitN. The hints know only
# the gate, so the copy's flops are moved to it once the copy is shown to take its enable, test
# pin and clock from the same nets as the gate, through buffers and inverter pairs alone.
def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token

cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
    cells[name_of(match.group(2))] = (match.group(1), pins, match.start(), match.end())
driver = {}
for name, (cell, pins, _, _) in cells.items():
    for pin in ("Y", "GCLK", "QN", "Q"):
        if pin in pins:
            driver[pins[pin]] = (name, cell, pins)

def source(net):
    flips = 0
    for _ in range(64):
        found = driver.get(net)
        if found is None or not re.match(r"(BUF|INV|HB|CKINV)", found[1]):
            return net, flips % 2
        flips += found[1].startswith(("INV", "CKINV"))
        net = found[2]["A"]
    sys.exit(f"equiv: buffer chain too long at {net}")

# Repair copies the logic in front of a copy's enable too, so two nets count as alike where
# their sources, past buffers and inverter pairs, are one net, or cells of one function whose
# inputs are alike in turn, a few levels deep.
def function(cell):
    return re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", cell)

def alike(first, second, depth):
    (first, first_flips), (second, second_flips) = source(first), source(second)
    if first_flips != second_flips:
        return False
    if first == second:
        return True
    a, b = driver.get(first), driver.get(second)
    if depth == 0 or a is None or b is None or function(a[1]) != function(b[1]) or function(a[1]).startswith(("DFF", "SDF", "ICG")):
        return False
    inputs = sorted(pin for pin in a[2] if pin not in ("Y", "QN", "Q", "GCLK"))
    if inputs != sorted(pin for pin in b[2] if pin not in ("Y", "QN", "Q", "GCLK")):
        return False
    # The inputs of a symmetric gate may be swapped
    orders = itertools.permutations(inputs) if re.fullmatch(r"(N?AND|N?OR|XN?OR)\d", function(a[1])) else [inputs]
    return any(all(alike(a[2][pin], b[2][other], depth - 1) for pin, other in zip(inputs, order)) for order in orders)

folds = []
for name, (cell, pins, start, end) in cells.items():
    found = re.fullmatch(r"(.*)_split\d+", name)
    if not found or not cell.startswith("ICG"):
        continue
    gate = cells.get(found.group(1))
    if gate is None:
        sys.exit(f"equiv: clock gate copy {name} has no gate {found.group(1)}")
    for pin in ("ENA", "SE", "CLK"):
        if not alike(pins[pin], gate[1][pin], 4):
            sys.exit(f"equiv: {name}/{pin} is not driven as {found.group(1)}/{pin}")
    folds.append((start, end, pins["GCLK"], gate[1]["GCLK"]))
for start, end, _, _ in sorted(folds, reverse=True):
    body = body[:start] + body[end:]
renamed = {copy_net: gate_net for _, _, copy_net, gate_net in folds}

def rename(match):
    net = name_of(match.group(1))
    if net not in renamed:
        return match.group(0)
    target = renamed[net]
    return "(" + (target if re.fullmatch(r"[A-Za-z_]\w*", target) else "\\" + target + " ") + ")"

body = re.sub(r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", rename, body)
print(f"equiv: {len(folds)} layout copies of clock gates folded into their gates")
open(sys.argv[2], "w").write(header + body)
PYTHON
cp -r "$root/$stages" in/stages

# Write the job
# Scan is held off, and the pulse rule is off because two clocks share the design. The
# reference has x on out-of-range reads, so its x may take any value.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ldl'"
    echo "verilog_design2_top: 'ldl'"
    echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk_core, clk_cfg]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# Prove, and pass on exit 0 alone
echo "equiv: proving, log in $work/eqcheck.log"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equiv: PASS, $netlist equals the RTL" ;;
    1) echo "equiv: FAIL, not equivalent" ;;
    2) echo "equiv: FAIL, no answer" ;;
    *) echo "equiv: FAIL, eqcheck exit $status" ;;
esac
exit $status
