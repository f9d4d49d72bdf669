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

![Final layout](runs/ldl_final.png)

The picture is the layout of release 1.4 at 937 ps, drawn by scripts/picture.py
from the final DEF (`make picture`) of the record run at commit 23493be, whose
flow files are those of 0a0a1bc: standard cells coloured by unit, the seven
SRAM macros outlined and named, the 30 um descriptor band dotted and the pins
outside the die. runs/ldl_congestion.png maps the congestion of a trial global
route from scratch of the same layout (`make congestion-compare`).
Release 1.3's layout is that of commit fc50560 (runs/release-1.3.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes for the chip team are in
doc/integration.rst, and the review table is doc/design_review.rst.

## Targets and results

The figures below come from the release run of release 1.4
(runs/release-1.4.rst): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 4ee5241 with an empty build folder, which ran synthesis,
the whole flow at 937 ps, the views, the whole sign-off and the project's own
checks, and rebuilt the layout of the record run (runs/speed-1.4.rst). The
SRAM macros have typical timing views and no power model, so every timing
figure that touches them, the power and the drop are estimates.
runs/speed-1.4.rst sets each target of release 1.4 against release 1.3.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact with the model | 34 cases, 11 bench runs pass on the RTL and on both netlists, at 937 ps | sign-off bench, gatesim |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells; 70,000 in the layout | 48,576 synthesized, 57,939 in the final layout (1.3: 48,507 and 58,188) | sign-off size, `make repair-cells` |
| Outline | 223.830 x 140.400 um (31,426 um2) | 223.830 x 140.400 um | sign-off goals |
| Period | 1,072 ps at most; 937 ps for release 1.4 | closed at 937 ps (`period_ns` 0.937) | sign-off slack, runs/signoff.csv |
| Setup, every mode and corner | slack >= 0, +20 ps in func SS | +26.9 ps (func SS) | sign-off slack |
| Hold, every mode and corner | slack >= 0, 5 ps for a top | +8.7 ps (FF, both modes) | sign-off slack |
| Slew, load, port skew | Liberty, 0.32 ns; clock pins 60 ps at TT | no pin over a limit; register clock pins 28.3 ps at TT, every register, gate and macro clock pin 49.6 ps | sign-off electrical, clocks; own check clock_tree |
| Static drop | 3% a rail, 2.70% for this release | 0.53% on VDD, 0.57% on VSS | sign-off ir |
| Power at the workload | 50.0 mW at 1,066.5 MHz for release 1.4 | 45.88 mW (1.3: 43.40 mW at 933 MHz) | sign-off power, `make power-breakdown` |
| Clock gating | 80% of the flops behind a gate | 12,232 of 14,827 (82.5%) | `make clock-gating` |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 3.9%, RVT 86.5% | views/ldl_vt_mix.rst |
| Routing, DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Equivalence | proved | proved; the 52 reciprocal points that the rtl check leaves on random cycles are proved by `make equiv-pivot` | sign-off equiv, rtl; runs/equiv-pivot.rst |
| Port wires | no signal port over 5 fF | at most 3.94 fF (s_axis_tvalid), every other port under 0.6 fF | `make port-wires` |
| Liberty models | within 3 ps of the block | 28 ports within 2.07 ps driven by a BUFx2 and 1.03 ps from an ideal edge, at SS and FF | `make views-check` |
| Scan shift hold buffers | at most 400 | 143 (1.3: 164) | `make repair-cells` |

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | d2f2990 | the layout closed in the frozen outline; SIGNOFF PASS, one own check missed (Liberty models on `s_axis_tvalid`) (runs/release-1.0.rst) |
| 1.1 | 122ce65 | 1.0 with the port ECO: a buffer at each far port's pin, 264 surplus hold buffers off port paths, no pin or abstract change (runs/eco-1.1.rst, runs/release-1.1.rst) |
| 1.2 | 3529b03 | the layout rebuilt from placement: scan chains ordered on the clock tree, hold repaired only where it misses, surplus hold buffers and threshold voltages recovered, clock buffers off the rails' dead ends; same RTL, outline, pins and abstract (runs/recovery-1.2.rst, runs/release-1.2.rst) |
| 1.3 | fc50560 | clock gating: every enable group of four bits or more and each SRAM macro behind an ICG, gates copied beside their flops, synthesis and layout run again; power 43.40 mW (1.2: 73.17); same outline, pins and abstract (runs/power-1.3.rst, runs/release-1.3.rst) |
| 1.4 | 4ee5241 | the 1,066.5 MHz speed grade: closed at 937 ps (also meets 1,072 ps), same RTL, function, outline, pins and abstract; anchored placement, descriptor output registers at their pins, SLVT gates and later taps for the stream ports' enables, gate clock pins within 60 ps at TT, SRAM lead 20 ps; setup +26.9 ps, hold +8.7 ps, 45.88 mW (runs/speed-1.4.rst, runs/release-1.4.rst) |

## Status

Release 1.4 (commit 4ee5241) is the last release signed off in full, at
937 ps: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it
with an empty build folder ended in SIGNOFF PASS with every own check passing,
and signoff/pending is empty. The figures in the table above are that run's.
Main builds this grade; releases 1.0 to 1.3, closed at 1,072 ps, stay
buildable from their commits. Later commits on main change records and
documents only. The CI path (`bash .ci/run`, which runs `make ci`) passed in
17 min 59 s in a fresh clone of commit 07869a6 with an empty build folder and
`HOME` (runs/ci.rst).

Open, none of them a failed sign-off check:
- A trial global route from scratch of the released layout overflows 3,862
  gcells by 4,206 tracks (release 1.3: 2,547 gcells, 2,711 tracks), most of
  them over banks 1 to 3 and in the channel between banks 2 and 3; its
  detailed route is clean. `make congestion-compare` also ends in a miss of
  its own route check: the nets that the later ECO rounds routed again lay
  98.8 um (0.17%) more wire east of bank 3 than before the port ECO.
- The clock tree was not rebuilt as a whole: the mean insertion is 428.4 ps
  at SS and its sinks spread over 163.7 ps, the SRAMs' lead included, in the
  project's report; sign-off's
  clock skew 135.6 ps (1.3: 77.7 ps), with 1,250 hold buffers on port paths
  (design review G17).
- The tree stage's rule for late output-port registers follows buffers and
  inverters only (design review G19).
- The rtl check leaves the 52 reciprocal points on random cycles, which
  `make equiv-pivot` proves (runs/equiv-pivot.rst).
- tb/run_bench.sh, a locked script of the bench that make and sign-off do not
  use, still starts its runs at 1.072 ns; design.json's bench runs pass the
  937 ps period.
- The SRAM macros have typical timing views and no power model, so the
  figures that rest on them are estimates.

## Views

`make views` builds the hand-off views from the final database, and `make
signoff` builds them too. views/README.rst says what each holds and how it
was made.

| View | File |
|---|---|
| GDS, netlist, SPEF at SS (max RC) and FF (min RC) | build/views/ |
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
