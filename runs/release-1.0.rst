Release 1.0
===========

Release 1.0 is commit d2f2990 (RTL hash ``00c1c84f4048``, frozen at 39ddc42,
LANES = 2). It was built and signed off from a clean clone of that commit,
with the build folder empty before the first of the two runs below. Later
commits change documents only.

Runs
----

1. ``make signoff SIGNOFF_FLAGS=--record`` on commit a90cee3, which holds the
   same RTL, constraints and flow as the release. It rebuilt synthesis, the
   layout to GDS with both ECO rounds, the views, the whole sign-off run and
   the own checks in 46 min, and wrote runs/signoff.csv::

       SIGNOFF PASS ldl: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. ``make signoff SIGNOFF_FLAGS=--release`` on commit d2f2990, in a fresh
   clone that reused the first run's build folder. The flow's stage keys follow
   the content of their inputs, and a setting of the drop estimate had changed
   between the two commits, so every stage ran again and gave the same layout.
   The run took 46 min 24 s::

       figures: bench_lanes=2 bench_update_cycles=108 synth_cells=68563 die_area_um2=31426
                core_area_um2=31426 cell_area_um2=11709 wire_length_um=8.3317e+05 power_mw=73.493
                period_ns=1.072 setup_slack_ns=0.030049 hold_slack_ns=0.010366
                timed_endpoints=76391 exceptions=5 excepted_endpoints=8 max_delays_ns=1.072
                update_fma_cycles=216
       SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults

   After the run the clone showed no change in git, so the views that ``make
   views`` wrote into views/ equal the committed ones.

Own checks of the release run
-----------------------------

==============  ======  ==================================================
Check           Result  Note
==============  ======  ==================================================
equiv_final     pass    final netlist equal to the RTL
vt_mix          pass    SLVT 2.8%, RVT 90.7%
floorplan       pass    outline, macros, pins, regions, chains, layers
scan_shift      pass    eight chains flushed
reset_rtl       pass    no control output unknown after reset
reset_netlist   pass    the same on the final netlist
pivot_loop      pass    11 cycles
clock_tree      pass    insertion and skew at TT
views           miss    ``s_axis_tvalid`` 7.8 ps at SS and 6.3 ps at FF
                        against a 3 ps tolerance, listed in signoff/pending
==============  ======  ==================================================

The own-checks step ended with ``own: missed: views; not in signoff/pending:
none``, so ``make signoff`` passed. ``make equiv-pivot``, which proves the 52
reciprocal points that the rtl check leaves on random cycles, is not part of
``make signoff`` (it takes 42 minutes) and was run on the layouts of commits
cecbd6a and 4fc94be, whose final netlists it proved (runs/equiv-pivot.rst).
The release layout is that of 4fc94be.

Figures
-------

=============================  =================================
Figure                         Release 1.0
=============================  =================================
Setup, worst of every mode     +30.0 ps (func SS)
Hold, worst of every mode      +10.4 ps (FF)
Static drop                    2.87% VDD, 1.56% VSS
Power at the workload          73.5 mW
Synthesized cells              68,563
Cells in the final layout      79,907 (fill, decap and taps aside)
Outline                        223.830 x 140.400 um, 31,426 um2
Wire length                    833,170 um
Update of a 6x6 block          108 cycles at 2 lanes (216 lane cycles)
=============================  =================================

Every figure that passes through an SRAM, the power and the drop rest on
the typical-only SRAM models and the specification's macro powers, and are
estimates.
