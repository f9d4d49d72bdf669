# Pirapora-LDL

Pirapora-LDL is the sparse block LDL-transpose (supernodal Cholesky) engine of
a robotics SLAM processor. It factors a symmetric matrix of 6x6 pose and 3x3
landmark blocks into unit lower L and diagonal D, streamed in by supernode on
a 64-bit AXI4-Stream and streamed out by column, with binary32 fused
multiply-add lanes, a pivot unit with a faithful reciprocal, and seven SRAM
macros. It is one flat block, `ldl`, on ASAP7 at 933 MHz (`clk_core`), with
AXI4-Lite configuration on `clk_cfg` at half that rate.

![Routed trial layout](runs/ldl_routed.png)

The picture is a routed trial of the LANES = 2 design (flow variant e4), with
signal wires on M2 to M6 shown.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review table is doc/design_review.rst.

## Targets and results

Figures come from the commits named in the last column; "bench" is the
sign-off command's bench run, "placed" the LANES = 2 layout at detailed
placement with ideal clocks, both on the RTL of commit 39ddc42. The SRAM
macros have typical timing views only, so every timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact with the model | 34 cases pass, 11 bench runs | bench, 500ad49 |
| Throughput | 216 lane cycles a 6x6 update | 108 cycles at 2 lanes (216) | bench workload |
| Pivot loop | at most 13 cycles | 11 cycles | tests/unit/pivot |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| Size | about 50,000 cells | 68,570 synthesized | runs/size.rst, CI run of 103ce0c |
| Setup at SS, func | 1,072 ps, WNS >= -54 ps placed | +36 ps placed, -82 ps at global route | build stages 11 and 13 |
| Hold | >= 0 | +17 ps placed, +2.7 ps at global route | same |
| Vt mix | SLVT <= 28%, RVT >= 30% | SLVT 1.9%, RVT 92.6% at placement | scripts/vt_mix.py |
| Outline | 1.6:1, 54% | 223.83 x 140.40 um, 54.0% | scripts/check_floorplan.py |
| Scan | 8 chains | 7 x 2,100 and 120 flops, flush passes | tests/scan |
| Equivalence | netlist equals RTL | equivalent at placement | CI run of 103ce0c |
| Routing, DRC, LVS, IR drop, power | clean, 3% drop | not finished | see Status |

## Status

Closed: the specification, the model, the full RTL at LANES = 2, the bench
with coverage and mutants, the constraints for both modes, and the flow
through detailed placement, where timing meets at the slow corner. CI runs
the bench, coverage, mutants, the flow through placement, the equivalence
check, the early sign-off run and the floorplan and Vt checks in about 11
minutes (runs/ci.rst).

Open: the clock tree, routing and GDS stages exist, but the routed design is
not clean yet. After the clock tree the slow corner misses by about 80 ps at
global route, and detailed routing still ends with about a hundred router
violations, so the whole sign-off run has not been made and the design is
not signed off. signoff/pending is still to be written from that run. The
cell count is well over the planned 50,000 (doc/plan.rst, Lane count).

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
