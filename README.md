# Pirapora-LDL

Pirapora-LDL is the sparse block LDL-transpose (supernodal Cholesky) engine of
a robotics SLAM processor. It factors a symmetric matrix of 6x6 pose and 3x3
landmark blocks into unit lower L and diagonal D, streamed in by supernode on
a 64-bit AXI4-Stream and streamed out by column, with binary32 fused
multiply-add lanes, a pivot unit with a faithful reciprocal, and seven SRAM
macros. It is one flat block, `ldl`, on ASAP7 at 933 MHz (`clk_core`), with
AXI4-Lite configuration on `clk_cfg` at half that rate.

![Routed layout](runs/ldl_routed.png)

The picture is the routed LANES = 2 layout of run route-h, with
signal wires on M2 to M6 shown.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review table is doc/design_review.rst.

## Targets and results

The figures below come from the sign-off command's whole run on the routed
layout of flow commit be907e9 (RTL commit 39ddc42, LANES = 2; runs/signoff.rst),
unless the source column says otherwise. The SRAM macros have typical timing
views only, so every timing figure that touches them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact with the model | 34 cases, 11 bench runs pass on the RTL | sign-off bench |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells | 68,563 synthesized, about 80,500 placed | sign-off size, runs/route-1.rst |
| Setup, every mode and corner | slack >= 0 at 1,072 ps | +77.6 ps | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +4.1 ps | sign-off slack |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 1.9%, RVT 92.6% at placement | scripts/vt_mix.py |
| Outline | 1.6:1, 54% | 223.83 x 140.40 um, 54.0% | scripts/check_floorplan.py |
| Routing, DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Gate simulation, equivalence | pass | fail: two banks clocked from a gated branch | runs/signoff.rst |
| Port skew, slew | 53.6 ps, 0.32 ns | 69 ps, 0.393 ns (9 pins) | sign-off clocks, electrical |
| Power, IR drop | 3% a rail | not measured (workload fails on the netlist) | sign-off power, ir |

## Status

The design is not signed off. The whole sign-off run ended SIGNOFF FAIL, and
every miss stands in signoff/pending with its figure.

Closed: the specification, the model, the full RTL at LANES = 2 (frozen at
39ddc42), the bench with coverage and mutants, the constraints for both
modes, and the layout to a routed, filled GDS with no router violation, DRC
and LVS clean, meeting setup and hold in every mode and corner. CI runs the
bench, coverage, mutants, the flow through placement and scan stitch, the
equivalence check, the early sign-off run and the floorplan and Vt checks in
about 13 minutes (runs/ci.rst).

Open, in order: the clock tree stage clocks two factor banks from a gated
branch of the tree, which breaks gate simulation, equivalence, power and IR
drop (runs/signoff.rst gives the fix, which has not been run yet); the port
register skew and nine slew misses; the own checks on the final layout; the
record of the sign-off figures; and the cell count, well over the planned
50,000 (doc/plan.rst, Lane count).

## Using the repository

| Command | What it does |
|---|---|
| `make model` | self-tests of the fma, reciprocal and job-level models |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the bench on the RTL under the sign-off command |
| `make ci` | what CI runs (`bash .ci/run` calls it): the bench with coverage and mutants, the flow through global placement, equivalence of that netlist with the RTL, the early sign-off run on the placed layout, and the floorplan and Vt checks |
| `make place` | synthesis through detailed placement |
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own checks |

The test command is `make ci`.

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result; only its SIGNOFF PASS is signed off), the team's
synthesis, place-and-route, simulation and equivalence tools, which tools/
names with their versions and the step each one runs (tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator, KLayout and Python 3 with
NumPy. Build products go to build/, which is best made a link to a folder
outside the checkout.
