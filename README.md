# Pirapora-LDL

Pirapora-LDL is the sparse block LDL-transpose (supernodal Cholesky) engine of
a robotics SLAM processor. It factors a symmetric matrix of 6x6 pose and 3x3
landmark blocks into unit lower L and diagonal D, streamed in by supernode on
a 64-bit AXI4-Stream and streamed out by column, with binary32 fused
multiply-add lanes, a pivot unit with a faithful reciprocal, and seven SRAM
macros. It is one flat block, `ldl`, on ASAP7 at 933 MHz (`clk_core`), with
AXI4-Lite configuration on `clk_cfg` at half that rate.

![Placed layout](runs/ldl_placed.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review table is doc/design_review.rst.

## Targets and results

FIGURES

## Status

STATUS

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
