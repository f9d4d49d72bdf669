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

Since release 1.5 the base layers hold 49 clusters of spare cells and
metal-programmable revision bits in the ID register, so that a change of
function after tape-out costs the metal masks alone. Release 1.5.1 is such a
change, made in M1 to M4 and V1 to V3 on release 1.5's layout: `irq` also
follows START_ERR, and the ID reads 0x4C444C02.

![Final layout](runs/ldl_final.png)

The picture is the layout of release 1.5.1, the one that ships, drawn by
scripts/picture.py from the ECO's final DEF (`make picture
HANDOFF_DEF=build/eco/final.def`) of the record run, whose layout is that of
commit c05ef40 with the ECO file of a131582: standard cells coloured by unit,
the spare cells in magenta with each of the 49 clusters framed, the seven
SRAM macros outlined and named, the 30 um descriptor band dotted and the pins
outside the die. runs/ldl_congestion.png maps the congestion of a trial global
route from scratch of the same layout (`make congestion-compare`), and
runs/ldl_spare_map.png each site's distance to the nearest spare of each kind
(scripts/spare_map.py). Release 1.4's layout is that of commit 4ee5241
(runs/release-1.4.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes for the chip team are in
doc/integration.rst, and the review table is doc/design_review.rst.

## Targets and results

The figures below come from the record run of releases 1.5 and 1.5.1
(runs/eco-1.5.rst): `signoff run --record` of the base (signoff/ldl.toml) and
of the ECO (signoff/ldl_eco.toml) on the layouts of commit a131582, with the
project's own checks. The release run from a clean checkout of commit
c1d25f7 (runs/release-1.5.rst, runs/release-1.5.1.rst) rebuilt the same
layouts. The SRAM macros have typical timing views and no power model, so
every timing figure that touches them, the power and the drop are estimates.

| Target | Specification | Release 1.5 (base) | Release 1.5.1 (ECO) | Source |
|---|---|---|---|---|
| Function | bit-exact with the model | 34 cases, 11 bench runs pass on the RTL and on both netlists, at 937 ps | the patched bench's 11 runs pass on the patched RTL and on both netlists; a planted loss of the new term fails it | sign-off bench, gatesim, faults |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | 216 | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | unchanged RTL | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches | 99.2%, 97.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells; 70,000 in the layout | 48,596 synthesized, 58,652 in the layout with 882 spare and tie cells | the same 58,652 | sign-off size, placement; `make repair-cells` |
| Spare cells | every site within 25 um of each kind; 1% to 2% | 735 spares and 147 ties in 49 clusters, 1.50% of the cells; worst site 23.1 um | 1 spare used | own check spares |
| Outline, pins, layers | 223.830 x 140.400 um; unchanged since 1.4 | unchanged; views/ldl.lef byte-equal to 1.4's, the pin order differs only in its header | base layers, pins, outline and V4 to M7 unchanged | sign-off goals, frozen; `make pin-order` |
| ECO cells and nets | no cell added, moved, removed or resized | \- | 0, 0, 0, 0; 6 nets routed again | sign-off goals |
| Period | 1,072 ps at most; 937 ps since 1.4 | closed at 937 ps (`period_ns` 0.937) | 0.937 | sign-off slack, runs/signoff.csv |
| Setup, every mode and corner | slack >= 0, +20 ps in func SS | +30.0 ps (func SS) | +30.0 ps | sign-off slack |
| Hold, every mode and corner | slack >= 0, 5 ps for a top | +7.8 ps (FF, both modes) | +7.8 ps | sign-off slack |
| Slew, load, port skew | Liberty, 0.32 ns; clock pins 60 ps at TT | no pin over a limit; register clock pins 37.2 ps at TT, every register, gate and macro clock pin 46.4 ps | the same | sign-off electrical, clocks; own check clock_tree |
| Static drop | 3% a rail, 2.70% for this release | 0.64% on VDD, 0.63% on VSS | the same | sign-off ir |
| Power at the workload | 50.0 mW at 1,066.5 MHz | 45.78 mW (1.4: 45.88 mW) | 45.78 mW | sign-off power, `make power-breakdown` |
| Clock gating | 80% of the flops behind a gate | 12,232 of 14,925 (82.0%) with the 98 spare flops as ungated | the same | own check clock_gating |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 3.0%, RVT 88.3%, spares counted | the same | views/ldl_vt_mix.rst |
| Routing, DRC, LVS | clean | clean | clean | sign-off routing, drc, lvs |
| Equivalence | proved | proved against the synthesized netlist; against the RTL all but 53 points, which rest on random runs, the 52 reciprocal ones proved by `make equiv-pivot` | proved against the patched RTL, resynthesized | sign-off equiv, rtl |
| Port wires | no signal port over 5 fF | at most 3.89 fF (s_axis_tvalid) | 3.89 fF | own check port_wires |
| Liberty models | within 3 ps of the block | 28 ports within 1.98 ps at SS and FF | views/eco/ within 1.98 ps | own check views |
| Scan shift hold buffers | at most 400 | 136 (1.4: 143) | the same | `make repair-cells` |

Reported against release 1.4, from the same runs: sign-off clock skew 88.1 ps
(1.4: 135.6 ps), mean insertion of `clk_core` at SS 427.1 ps in the project's
report (428.4 ps), 1,048 hold buffers on port paths (1,250), and a trial
global route that overflows 2,815 gcells by 3,136 tracks (3,862 and 4,206).
The power by class is in runs/eco-1.5.rst; the spare cells draw leakage only,
under 0.001 mW.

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

Releases 1.5 and 1.5.1 come from one commit: its `make signoff` builds the
base layout, the ECO on it, and runs both sign-offs. Releases 1.0 to 1.4 stay
buildable from their commits.

## Status

Releases 1.5 and 1.5.1 are signed off at 937 ps: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit c1d25f7 with an
empty build folder ended in SIGNOFF PASS for `ldl` and for `ldl_eco`, with
every own check of both layouts passing, and signoff/pending is empty
(runs/release-1.5.rst, runs/release-1.5.1.rst). The run took 70 min 5 s, rebuilt both final DEFs of the record run byte for byte
and changed no file of the clone. The CI path
(`bash .ci/run`, which runs `make ci`) passed in 12 min 21 s in a fresh clone
of commit 4f20154 with an empty build folder and `HOME` (runs/ci.rst); an
earlier CI run of that commit failed after 652 s on a full disk, which
removing old build folders cured.

Open, none of them a failed sign-off check:
- The clock tree is release 1.4's: the mean insertion is 427.1 ps at SS and
  its sinks spread over 111.2 ps, the SRAMs' lead included, in the project's
  report (design review G17). Sign-off's clock skew fell to 88.1 ps.
- The tree stage's rule for late output-port registers follows buffers and
  inverters only (design review G19).
- The descriptor inputs keep 742 hold buffers; an earlier tap for their
  western gate copies would free about 238 for 18 ps of setup at SS, and is
  left to the next recovery job (design review G22).
- The placement anchors are typed numbers, four of them floorplan decisions
  and the rest release 1.3's mean positions; anchors found by query lost 13
  ps (design review G20).
- The rtl check leaves 53 points on random cycles: the 52 reciprocal
  points, which `make equiv-pivot` proves on release 1.5's netlist, and
  `u_pivot.issue_valid`, which rests on the 64 random runs while sign-off's
  equiv check proves it against the synthesized netlist
  (runs/equiv-pivot.rst).
- tb/run_bench.sh, a locked script of the bench that make and sign-off do not
  use, still starts its runs at 1.072 ns; design.json's bench runs pass the
  937 ps period.
- The SRAM macros have typical timing views and no power model, so the
  figures that rest on them are estimates.

The route check of `make congestion-compare`, which missed in release 1.4 by
98.8 um east of bank 3, passes on release 1.5 (55,107.8 um before the port
ECO, 55,004.0 um after).

## Views

`make views` builds the hand-off views from the final database and `make
eco-views` those of the ECO's layout; `make signoff` builds both. views/README.rst says what each holds and how it
was made.

| View | File |
|---|---|
| GDS, netlist, SPEF at SS and FF (the kit has one RC model, so both carry the same wires and every corner, sign-off included, is timed at that RC) | build/views/ (release 1.5), build/eco/views/ (release 1.5.1) |
| LEF abstract | views/ldl.lef |
| Liberty models at SS and FF | views/ldl_ss.lib, views/ldl_ff.lib (release 1.5); views/eco/ldl_ss.lib, views/eco/ldl_ff.lib (release 1.5.1) |
| Hand-off SDC of each mode | views/ldl_func.sdc, views/ldl_shift.sdc; views/eco/ for release 1.5.1 |
| Pin order | views/ldl_pins.rst |
| Vt mix by unit | views/ldl_vt_mix.rst |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | self-tests of the fma, reciprocal and job-level models |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the bench on the RTL under the sign-off command |
| `make ci` | what CI runs (`bash .ci/run` calls it): the bench with coverage and mutants, the flow through the scan stitch, equivalence of that netlist with the RTL, the early sign-off run on the placed layout, the drop estimate once the clock tree stands, the floorplan and Vt checks, and the ECO's patched bench |
| `make place` | synthesis through detailed placement |
| `make final` | the whole flow to the final DEF and GDS: scan order on the clock tree, two timing ECO rounds, the port ECO, the recovery stage and a third round |
| `make views` | the hand-off views of the final database; `make views-check` compares the Liberty models with the block, `make port-wires` judges every signal port's wire |
| `make picture`, `make pin-order`, `make vt-report` | the layout and congestion pictures, the pin order and the Vt-mix report of the final layout (the congestion picture after `make congestion-compare`) |
| `make congestion-compare`, `make repair-cells`, `make hold-without` | trial routes of the layout before the port ECO and the final one and the ECO's wire east of bank 3; the repair cells by kind and unit; hold into one endpoint with and without its hold buffers |
| `make power-breakdown`, `make scan-diagnosis` | the sign-off power by cell class, clock gates and macros apart; the clock leaf, gate, skew and shift hold of each pair of chain neighbours |
| `make clock-gating`, `make gating-plan`, `make pins-table` | the flops behind clock gates in the final netlist, with every ungated group and its reason; the plan's table of gates by unit with the saving estimated from the release 1.2 run; the frozen pin table written from the release 1.2 abstract |
| `make equiv-pivot` | proves the reciprocal's seed, error and correction registers in the final netlist cone by cone, in about 42 minutes; `make equiv-pivot-fault` does the same on a copy with one gate changed, which must fail |
| `make eco-source`, `make eco-bench` | the patched copy of the RTL, bench and reset test in build/eco/src (eco/*.patch); the bench, coverage and mutants on it |
| `make eco-final`, `make eco-views`, `make eco-own-checks` | the metal-only ECO (eco/ldl_1.5.1.eco) on the final layout, with the patched RTL synthesized for the equivalence; its views; its own checks |
| `make signoff` | the whole flow to GDS, the ECO on it, the views of both, both whole sign-off runs side by side and the project's own checks of both layouts; `SIGNOFF_FLAGS=--record` or `--release` is passed to the runs |

The test command is `make ci`.

The project needs these tools on the PATH, first of all `signoff` (the
sign-off command, which judges every result; only its SIGNOFF PASS is signed
off), then the team's
synthesis, place-and-route, simulation and equivalence tools, which tools/
names with their versions and the step each one runs (tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator, KLayout and Python 3 with
NumPy. Build products go to build/, which is best made a link to a folder
outside the checkout.
