# Pirapora-LDL

Pirapora-LDL is the sparse block LDL-transpose (supernodal Cholesky) engine of
a robotics SLAM processor. It factors a symmetric matrix of 6x6 pose and 3x3
landmark blocks into unit lower L and diagonal D, streamed in by supernode on
a 64-bit AXI4-Stream and streamed out by column, with binary32 fused
multiply-add lanes, a pivot unit with a faithful reciprocal, and seven SRAM
macros. It is one flat block, `ldl`, on ASAP7, closed at 937 ps on `clk_core`
(1,066.5 MHz, a quarter of the LPDDR4X-4266 data rate), so that it serves the
specification's 933 MHz as well, with AXI4-Lite configuration on `clk_cfg` at
half that rate.

Release 1.6 is a new layout with the function of release 1.5.1 (`irq` also
follows START_ERR) and three repairs. The ingress takes a start beat only at a
packet boundary and keeps its place in the stream through every stop, so no
beat of a stopped job's stream passes for a later job's start beat. START is
refused with code 6 for every tag stopped since the ingress last took a start
beat, besides the last stopped one. Each clock pin feeds one BUFx4 beside it,
so both pins carry the same load and clocks delivered in phase at the pins
stay in phase. The ID reads 0x4C444C03. The base layers keep 49 clusters of
spare cells and the metal-programmable revision bits.

![Final layout](runs/ldl_final.png)

The picture is the layout of release 1.6, drawn by scripts/picture.py
(`make picture`) from the final DEF of commit 7893dd9, which the record run
from a clean checkout rebuilt byte for byte: standard cells coloured by unit, the spare cells in magenta
with each of the 49 clusters framed, the seven SRAM macros outlined and named,
the 30 um descriptor band dotted and the pins outside the die.
runs/ldl_congestion.png maps the congestion of a trial global route from
scratch of the same layout (`make congestion-compare`), and
runs/ldl_spare_map.png each site's distance to the nearest spare of each kind
(scripts/spare_map.py).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes for the chip team are in
doc/integration.rst, and the review table is doc/design_review.rst.

## Targets and results

The figures below come from the record run of release 1.6
(runs/release-1.6.rst): `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 7893dd9 with an empty build folder, which wrote
runs/signoff.csv, with the project's own checks. The SRAM macros have typical
timing views and no power model, so every timing figure that touches them,
the power and the drop are estimates.

| Target | Specification | Release 1.6 | Source |
|---|---|---|---|
| Function | bit-exact with the model | 36 cases, 12 bench runs pass on the RTL and on the synthesized and final netlists, at 937 ps; the stopped-stream run's parts 1 to 6 fail on release 1.5.1's RTL | sign-off bench, gatesim; tb/README.rst |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells; limit 100,000 | 49,789 synthesized (49,642 logic cells), 62,085 in the layout with 882 spare and tie cells; 10,836 um2 | sign-off size, placement; `make repair-cells` |
| Spare cells | every site within 25 um of each kind; 1% to 2% | 735 spares and 147 ties in 49 clusters, 1.18% of the cells (1.42% with the ties); worst site 23.1 um | own check spares |
| Outline, pins, layers | 223.830 x 140.400 um; unchanged since 1.4 | unchanged; views/ldl.lef byte-equal to 1.5's, the pin order differs only in its header | sign-off goals; `make pin-order` |
| Period | 1,072 ps at most; 937 ps since 1.4 | closed at 937 ps (`period_ns` 0.937) | sign-off slack, runs/signoff.csv |
| Setup, every mode and corner | slack >= 0, +20 ps in func SS | +25.1 ps (func SS, `s_axis_tdata[45]` into the ingress state) | sign-off slack |
| Hold, every mode and corner | slack >= 0, 5 ps for a top | +8.7 ps (FF, both modes) | sign-off slack |
| Clocks in phase at the pins | both clock ports in phase | both pins 0.6 fF; in phase at the drivers' inputs they reach the port buffers together; the paths between the clocks keep their slacks within 1.4 ps when the clocks rise together at the pins (setup 232.1 ps at SS, hold 18.1 ps at FF) | `make clock-crossing` (runs/clocks-1.6.rst) |
| Slew, load, port skew | Liberty, 0.32 ns; clock pins 60 ps at TT; port registers within 5% of the period | no pin over a limit; register clock pins 28.8 ps at TT, every register, gate and macro clock pin 53.7 ps; port skew 37.2 ps at SS (limit 46.9 ps) | sign-off electrical, clocks; own check clock_tree |
| Static drop | 3% a rail, 2.70% for this release | 0.64% on VDD, 0.56% on VSS | sign-off ir |
| Power at the workload | 50.0 mW at 1,066.5 MHz | 46.48 mW (1.5: 45.78 mW) | sign-off power |
| Clock gating | 80% of the flops behind a gate | 12,232 of 15,184 (80.6%) with the 98 spare flops as ungated | own check clock_gating |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 4.3%, RVT 86.0%, spares counted | views/ldl_vt_mix.rst |
| Routing, DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Equivalence | proved | proved against the synthesized netlist, and the final netlist against the RTL (own check); sign-off's rtl check leaves 53 points on random runs, the 52 reciprocal ones proved by `make equiv-pivot` on release 1.5 | sign-off equiv, rtl; own check equiv_final |
| Port wires | no signal port over 5 fF | at most 3.80 fF (s_axis_tvalid) | own check port_wires |
| Liberty models | within 3 ps of the block | 28 ports within 1.85 ps at SS and FF | own check views |
| Scan shift hold buffers | at most 400 | 103 (1.5: 136) | `make repair-cells` |

Reported against release 1.5, from the same run: sign-off clock skew 115.8 ps
(1.5: 88.1 ps), sign-off's mean arrival of `clk_core` at SS 371.1 ps (401.7
ps) and of `clk_cfg` 377.6 ps (409.9 ps), 2,032 hold buffers on port paths
(1,048), of which 1,689 on the descriptor inputs, and a trial global route
that overflows 4,233 gcells by 4,818 tracks (2,815 and 3,136).

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | d2f2990 | the layout closed in the frozen outline; SIGNOFF PASS, one own check missed (Liberty models on `s_axis_tvalid`) (runs/release-1.0.rst) |
| 1.1 | 122ce65 | 1.0 with the port ECO: a buffer at each far port's pin, 264 surplus hold buffers off port paths, no pin or abstract change (runs/eco-1.1.rst, runs/release-1.1.rst) |
| 1.2 | 3529b03 | the layout rebuilt from placement: scan chains ordered on the clock tree, hold repaired only where it misses, surplus hold buffers and threshold voltages recovered, clock buffers off the rails' dead ends; same RTL, outline, pins and abstract (runs/recovery-1.2.rst, runs/release-1.2.rst) |
| 1.3 | fc50560 | clock gating: every enable group of four bits or more and each SRAM macro behind an ICG, gates copied beside their flops, synthesis and layout run again; power 43.40 mW (1.2: 73.17); same outline, pins and abstract (runs/power-1.3.rst, runs/release-1.3.rst) |
| 1.4 | 4ee5241 | the 1,066.5 MHz speed grade: closed at 937 ps (also meets 1,072 ps), same RTL, function, outline, pins and abstract; setup +26.9 ps, hold +8.7 ps, 45.88 mW (runs/speed-1.4.rst, runs/release-1.4.rst) |
| 1.5 | c1d25f7 | spare cells (49 clusters, 882 cells) and revision cells in the base layers, ID still 0x4C444C01; layout closed again at 937 ps; setup +30.0 ps, hold +7.8 ps, 45.78 mW (runs/eco-1.5.rst, runs/release-1.5.rst) |
| 1.5.1 | c1d25f7 | a metal-only ECO on release 1.5 (eco/): `irq` follows START_ERR and the ID reads 0x4C444C02; one spare used, masks M1 to M4 and V1 to V3 changed (runs/eco-1.5.rst, runs/release-1.5.1.rst) |
| 1.6 | 9611410 | a new layout with 1.5.1's function in the RTL: start beats taken only at packet boundaries, every tag stopped since the last start beat refused, one BUFx4 at each clock pin, the lane strip opened while the clock trees are built; ID 0x4C444C03; same outline, pins and abstract; setup +25.1 ps, hold +8.7 ps, 46.48 mW (runs/release-1.6.rst, runs/clocks-1.6.rst) |

Releases 1.0 to 1.5.1 stay buildable from their commits. The metal-only ECO
of release 1.5.1 (eco/: its patches, the ECO file eco/ldl_1.5.1.eco and
eco/eco.mk; flow/eco_metal.tcl; signoff/ldl_eco.toml) runs at commit 4f20154,
where `make signoff` builds it on release 1.5. The 1.6 layout does not need
it, and neither `make signoff` nor CI runs it any longer; its views are at
that commit in views/eco/.

## Status

Release 1.6 is signed off at 937 ps: `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 7893dd9 with an empty build folder and `HOME`
ended in SIGNOFF PASS for `ldl` (29 passed), with every own check passing,
and signoff/pending is empty (runs/release-1.6.rst). It took 68 min 20 s,
wrote runs/signoff.csv, left the committed views unchanged, and its final DEF
equals that of the working build (SHA-256 begins 71fb2847d65e8e124ff3).
The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 9611410 (the record committed), ended in SIGNOFF PASS for
`ldl` (30 passed, the record check among them) with every own check passing
in 72 min 31 s, rebuilt the same final DEF and changed no file of the clone.
The CI path (`bash .ci/run`, which runs `make ci`) passed in
17 min 25 s in a fresh clone of commit 6e16017 with an empty build folder and
`HOME` (runs/ci.rst).

Open, none of them a failed sign-off check:
- The clock tree spreads its sinks over 136 ps at SS in the project's report
  (sign-off's clock skew 115.8 ps, 1.5: 88.1 ps), and the SRAMs' lead at FF
  ranges from 5 to 33 ps against the 20 ps aimed at (design review G17).
- The port hold buffers doubled to 2,032 with the new tree, 1,689 of them on
  the descriptor inputs, whose registers now sit later against the mean
  arrival; an earlier tap for their gate copies is the trade of design
  review G22, not taken.
- The tree stage's rule for late output-port registers follows buffers and
  inverters only (design review G19).
- The placement anchors are typed numbers, four of them floorplan decisions
  and the rest release 1.3's mean positions (design review G20).
- The rtl check leaves 53 points on random cycles: the 52 reciprocal
  points, which `make equiv-pivot` proved on release 1.5's netlist and was
  not run on 1.6's, and `u_pivot.issue_valid`, which rests on the 64 random
  runs while sign-off's equiv check proves it against the synthesized
  netlist (runs/equiv-pivot.rst).
- tb/run_bench.sh is locked: it runs at 1.072 ns, lists no stopped run and
  no cell models for the revision ties, and so does not build the RTL; the
  bench runs are design.json's, run by `make bench` and sign-off. The bench's
  fault self-check ran on a copy of the script with the cell models added
  (13 of 13 faults caught on the release 1.6 RTL).
- `make repair-cells` counts the two clock port buffers as cells of no known
  kind.
- The SRAM macros have typical timing views and no power model, so the
  figures that rest on them are estimates.

## Views

`make views` builds the hand-off views from the final database, and `make
signoff` builds them too. views/README.rst says what each holds and how it was
made.

| View | File |
|---|---|
| GDS, netlist, SPEF at SS and FF (the kit has one RC model, so both carry the same wires and every corner, sign-off included, is timed at that RC) | build/views/ |
| LEF abstract | views/ldl.lef |
| Liberty models at SS and FF | views/ldl_ss.lib, views/ldl_ff.lib |
| Hand-off SDC of each mode | views/ldl_func.sdc, views/ldl_shift.sdc |
| Pin order | views/ldl_pins.rst |
| Vt mix by unit | views/ldl_vt_mix.rst |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | self-tests of the fma, reciprocal and job-level models |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the bench on the RTL under the sign-off command |
| `make ci` | what CI runs (`bash .ci/run` calls it): the bench with coverage and mutants, the flow through the scan stitch, equivalence of that netlist with the RTL, the early sign-off run on the placed layout, the drop estimate once the clock tree stands, and the floorplan and Vt checks |
| `make place` | synthesis through detailed placement |
| `make final` | the whole flow to the final DEF and GDS: scan order on the clock tree, two timing ECO rounds, the port ECO, the recovery stage and a third round |
| `make views` | the hand-off views of the final database; `make views-check` compares the Liberty models with the block, `make port-wires` judges every signal port's wire |
| `make picture`, `make pin-order`, `make vt-report` | the layout and congestion pictures, the pin order and the Vt-mix report of the final layout (the congestion picture after `make congestion-compare`) |
| `make clock-crossing` | the worst paths between the two clocks at SS and FF, with the clocks in phase at the drivers' inputs and at the pins (runs/clocks-1.6.rst) |
| `make congestion-compare`, `make repair-cells`, `make hold-without` | trial routes of the layout before the port ECO and the final one and the ECO's wire east of bank 3; the repair cells by kind and unit; hold into one endpoint with and without its hold buffers |
| `make power-breakdown`, `make scan-diagnosis` | the sign-off power by cell class, clock gates and macros apart; the clock leaf, gate, skew and shift hold of each pair of chain neighbours |
| `make clock-gating`, `make gating-plan`, `make pins-table` | the flops behind clock gates in the final netlist, with every ungated group and its reason; the plan's table of gates by unit with the saving estimated from the release 1.2 run; the frozen pin table written from the release 1.2 abstract |
| `make equiv-pivot` | proves the reciprocal's seed, error and correction registers in the final netlist cone by cone, in about 42 minutes; `make equiv-pivot-fault` does the same on a copy with one gate changed, which must fail |
| `make signoff` | the whole flow to GDS, the views, the whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to the run |

The test command is `make ci`.

The project needs these tools on the PATH, first of all `signoff` (the
sign-off command, which judges every result; only its SIGNOFF PASS is signed
off), then the team's
synthesis, place-and-route, simulation and equivalence tools, which tools/
names with their versions and the step each one runs (tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator, KLayout and Python 3 with
NumPy. Build products go to build/, which is best made a link to a folder
outside the checkout.
