# Pirapora-LDL

Pirapora-LDL is the sparse block LDL-transpose (supernodal Cholesky) engine of
a robotics SLAM processor. It factors a symmetric matrix of 6x6 pose and 3x3
landmark blocks into unit lower L and diagonal D, streamed in by supernode on
a 64-bit AXI4-Stream and streamed out by column, with binary32 fused
multiply-add lanes, a pivot unit with a faithful reciprocal, and seven SRAM
macros. It is one flat block, `ldl`, on ASAP7 at 933 MHz (`clk_core`), with
AXI4-Lite configuration on `clk_cfg` at half that rate.

![Final layout](runs/ldl_final.png)

The picture is the layout of release 1.3, drawn by scripts/picture.py from the
final DEF (`make picture`) of commit fc50560, whose flow files are those of
8599f79: standard cells coloured by unit, the seven SRAM macros outlined and
named, the 30 um descriptor band dotted and the pins outside the die.
runs/ldl_congestion.png maps the congestion of a trial global route from
scratch of the same layout (`make congestion-compare`, drawn at commit
7512676). Release 1.2's layout is that of commit 8180657
(runs/release-1.2.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes for the chip team are in
doc/integration.rst, and the review table is doc/design_review.rst.

## Targets and results

The figures below come from the release run of release 1.3
(runs/release-1.3.rst): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit fc50560, which ran the whole sign-off and the project's own
checks on the layout that the flow rebuilt there, the same layout as the
record run's. The SRAM macros have typical timing views and no power model,
so every timing figure that touches them, the power and the drop are
estimates. runs/power-1.3.rst sets each target of release 1.3 against
release 1.2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact with the model | 34 cases, 11 bench runs pass on the RTL and on both netlists | sign-off bench, gatesim |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells; 70,000 in the layout for release 1.3 | 48,507 synthesized, 58,188 in the final layout (1.2: 68,563 and 76,851) | sign-off size, runs/power-1.3.rst |
| Outline | 223.830 x 140.400 um (31,426 um2) | 223.830 x 140.400 um | sign-off goals |
| Setup, every mode and corner | slack >= 0 at 1,072 ps, +20 ps in func SS | +34.4 ps (func SS) | sign-off slack |
| Hold, every mode and corner | slack >= 0, 5 ps for a top | +8.3 ps (FF, both modes) | sign-off slack |
| Slew, load, port skew | Liberty, 0.32 ns; clock pins 60 ps at TT | no pin over a limit; clock pins 44.7 ps at TT | sign-off electrical, clocks |
| Static drop | 3% a rail, 2.70% for release 1.3 | 1.73% on VDD, 1.30% on VSS | sign-off ir |
| Power at the workload | 52.0 mW for release 1.3 | 43.40 mW (1.2: 73.17 mW) | sign-off power, `make power-breakdown` |
| Clock gating | 80% of the flops behind a gate for release 1.3 | 12,232 of 14,827 (82.5%) | `make clock-gating` |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 1.8%, RVT 91.1% | views/ldl_vt_mix.rst |
| Routing, DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Equivalence | proved | proved; the 52 reciprocal points that the rtl check leaves on random cycles are proved by `make equiv-pivot` | sign-off equiv, rtl; runs/equiv-pivot.rst |
| Port wires | no signal port over 5 fF | at most 3.89 fF (s_axis_tvalid), every other port under 0.6 fF | `make port-wires` |
| Liberty models | within 3 ps of the block | 28 ports within 2.35 ps driven by a BUFx2 and 1.15 ps from an ideal edge, at SS and FF | `make views-check` |
| Scan shift hold buffers | at most 400 | 164 (1.2: 36) | `make repair-cells` |

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | d2f2990 | the layout closed in the frozen outline; SIGNOFF PASS, one own check missed (Liberty models on `s_axis_tvalid`) (runs/release-1.0.rst) |
| 1.1 | 122ce65 | 1.0 with the port ECO: a buffer at each far port's pin, 264 surplus hold buffers off port paths, no pin or abstract change (runs/eco-1.1.rst, runs/release-1.1.rst) |
| 1.2 | 3529b03 | the layout rebuilt from placement: scan chains ordered on the clock tree, hold repaired only where it misses, surplus hold buffers and threshold voltages recovered, clock buffers off the rails' dead ends; same RTL, outline, pins and abstract (runs/recovery-1.2.rst, runs/release-1.2.rst) |
| 1.3 | fc50560 | clock gating: every enable group of four bits or more and each SRAM macro behind an ICG, gates copied beside their flops, synthesis and layout run again; power 43.40 mW (1.2: 73.17); same outline, pins and abstract (runs/power-1.3.rst, runs/release-1.3.rst) |

## Status

Release 1.3 (commit fc50560) is the last release signed off in full:
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it ended in
SIGNOFF PASS with every own check passing, and signoff/pending is empty. The
figures in the table above are that run's. Later commits on main change
records and documents only.

Open, none of them a failed check:
- The lane gates' own clock pins see up to 154 ps at TT, behind a leaf buffer
  of the main tree that stands outside the lane strip. Sign-off holds only
  register and macro clock pins to 60 ps, and the Liberty limit passes
  (design review G15).
- A trial global route from scratch of the released layout overflows 2,547
  gcells by 2,711 tracks (release 1.2: 1,822 gcells, 2,551 tracks), most of
  them beside bank 3; its detailed route is clean.
- The rtl check leaves the 52 reciprocal points on random cycles, which
  `make equiv-pivot` proves (runs/equiv-pivot.rst).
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
