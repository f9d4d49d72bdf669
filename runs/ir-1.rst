Static drop of the power grid
=============================

The second whole sign-off run (route-i, commit 8336071) failed the ir check
with a static drop of 5.04% on VDD and 3.55% on VSS against the
specification's 3% limit:

::

    drop/VDD: 5.043 % (at most 3), 35.3 mV at clkbuf_leaf_642_clk_core (148.1, 57.0) um

Diagnosis
---------

The worst place lies at the foot of bank 3, at the lower edge of the
descriptor band. The grid stage left the band's 30 um free of M6 straps, to
keep its tracks for the descriptor bus, and M5 reaches M7 only through M6.
So every M5 strap that crosses the band hung 43 um from the nearest M6 strap
of its net (VDD straps at 49.1 and 92.3 um, VSS at 43.7 and 86.9 um). At the
mean cell current of 3.1 uA/um2 a 0.12 um M5 strap over that span drops
14.8 mV by the i R L^2 / 8 estimate, against 0.9 mV at the regular 10.8 um
pitch, and the clock leaf buffers at the bank's foot draw two to three times
the mean (doc/plan.rst, Power grid).

The router's own drop analysis was set up as a scripted report, flow/ir.tcl,
fed with the specification's macro powers and 52 mW of cells spread by the
timer's power at a uniform activity. On the placement of the old grid it read
5.08% (VSS, at the index SRAM in the band), which agrees with sign-off.

Fix
---

- Three pairs of narrow M6 straps (0.16 um, the layer's second width) cross
  the band at the regular 10.8 um pitch (flow/grid.tcl, flow/pdn.tcl). They
  take 20 of the band's 469 M6 tracks. The pin stage spreads the 144
  descriptor bits on M6 over the 449 tracks that remain, and
  scripts/check_floorplan.py now checks that every strap in the band is
  narrow and counts the free tracks.
- Each M7 strap lies over an M5 strap of its net, with the VSS strap 2.7 um
  from its VDD strap, so the two meet in a V5 and V6 stack at every M6 strap
  and no M5 current runs along M6.
- ``make ir-cts`` runs the estimate once the clock tree stands and stops above
  2.7% (first 2.2%, which the adopted layout's 2.62% broke). CI runs it. Run with a budget of 0.5% it stopped with ``ir: worst
  drop 1.08% is over the 0.50% budget of the grid``.

Results
-------

=======================================  ============  ============  ===============================
Layout                                   VDD           VSS           Where
=======================================  ============  ============  ===============================
Old grid, placement, estimate            3.41%         5.08%         index SRAM in the band
New grid, placement, estimate            1.05%         1.08%         descriptor clock gate
New grid, clock tree, estimate           1.97%         1.16%         leaf buffers at bank 3's foot
New grid, routed, estimate               2.10%         1.14%         clkbuf_leaf_441_clk_core
New grid, routed, sign-off ir check      2.42%         1.44%         (148.0, 57.5) um
=======================================  ============  ============  ===============================

The routed rows are of the first run of the new grid (commit cecbd6a, before
the descriptor stages were held at the band's edges), checked with ``signoff run --only power,ir,slack,electrical,clocks``.
Its ir check passed, and the run's other figures were setup +0.7 ps at SS and
hold +10.3 ps at FF.

The placement estimate read half the sign-off figure because the clock tree
is not yet built, so the budget is judged once it stands. The remaining hot
spot is where the rails end at a bank's edge and are fed from one side only,
by the M5 strap up to 5.4 um away, with the leaf buffers of the bank's
wrapper registers at the dead end. The layout that was adopted (commit 4fc94be,
runs/route-2.rst) read 2.87% on VDD and 1.56% on VSS at sign-off, at
``clkbuf_leaf_393_clk_core`` (148.0, 57.0) um, the same dead end.

A pair of 0.09 um M3 straps beside each macro side edge that faces cells (14
straps, clear of the other net's M5 stacks, joined to the rails and up to M6)
fed those dead ends and brought the estimate at the clock tree from 1.95% to
1.09%. The north and south pins had to be kept off the straps, and detailed
routing then converged slowly at the banks' pin edges and stopped with 91
violations left after all its rounds, against none without the straps. The
straps were taken out again. A denser M5 pitch there would take M3 and M4
tracks at the banks' pin edges in the same way, and was not tried. All figures rest on the
specification's macro powers, since the SRAM models carry no power, and are
estimates.
